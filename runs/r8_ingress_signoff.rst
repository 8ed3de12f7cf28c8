R8: sign-off of the ingress with port buffers
=============================================

Layout I7 is the ingress rebuilt at commit 1bef3b3, which puts a buffer at every switching port (two
more than the flow's own, in the ingress) and joins the abstract's obstructions over a pin to the
pin. The whole sign-off command passed at that commit: SIGNOFF PASS, 27 checks passed, the rest
not applicable. It replaces I6 (run R4) as the ingress that the top uses.

====================  ================  ================
figure                I6 (R4)           I7 (R8)
====================  ================  ================
setup, func, SS       +136.8 ps         +116.4 ps
hold, FF              +16.0 ps          +12.2 ps
clock-pin slew, TT    34.6 ps           31.1 ps
port-register skew    11.8 ps           9.4 ps (SS)
IR drop               0.301%            0.331%
power, TT, workload   67.8 mW           67.8 mW
placed cells          15,217            15,380
utilization           55.9%             56.1%
mutants, all          27 of 30          27 of 30
mutants, control      17 of 20          17 of 20
lines / branches      99.4 / 99.2%      99.4 / 99.2%
====================  ================  ================
