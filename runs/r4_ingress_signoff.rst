R4: sign-off of the rebuilt ingress
===================================

Layout run I6 rebuilt the ingress from a clean build folder at commit 3301d9d (RTL of f44a06b), on
a new machine, and the whole sign-off command ran on it at that commit: SIGNOFF PASS, 27 checks
passed, the rest not applicable (frozen, antenna, rebuilt, levels, goals, faults, record).

The change from R3 is in the power grid. In R3 the memory clock buffers beside the register files
dropped 0.80%, because the rows there ended 5.4 um from the nearest VDD strap on M5: the
elastic-buffer columns stood 8 um from their forward-bus edge, which put the core straps where the
macro grids pushed them aside. At 9.6 um every row end lies within 2.2 um of a VDD and a VSS strap,
and a new step after the grid checks that reach at every level (``Rails:`` in the floorplan log).
The drop fell to 0.301%, and the pending row of the ingress's IR drop was removed.

=====================  ================  ================
figure                 I5 (R3)           I6 (R4)
=====================  ================  ================
setup, func, SS        +129.7 ps         +136.8 ps
hold, FF               +16.1 ps          +16.0 ps
clock-pin slew, TT     33.9 ps           34.6 ps
port-register skew     n/a               11.8 ps (SS)
IR drop, VDD           0.785%            0.301%
IR drop, VSS           0.800%            0.295%
power, TT, workload    67.7 mW           67.8 mW
placed cells           15,279            15,217
utilization            55.9%             55.9%
mutants, all           26 of 30          27 of 30
mutants, control       17 of 20          17 of 20
lines / branches       99.4 / 99.2%      99.4 / 99.2%
=====================  ================  ================

Report lines::

  slack setup/func/SS 0.13679 ns (at least 0), u_regs.counter[2][0]$_SDFFE_PP0P_/QN to u_regs.counter[2][31]$_SDFFE_PP0P_/D
  slack hold/func/FF 0.015964 ns (at least 0), u_ebuf.g_head[35].row[5]$_DFF_P_/QN to u_ebuf.g_head[34].row[12]$_DFF_P_/SI
  ir drop/VDD 0.30086 % (at most 0.5), 2.11 mV at clkbuf_3_1__f_core_clk (14.796, 108.81)
  ir drop/VSS 0.295 % (at most 0.5), 2.06 mV at hold4002 (23.301, 137.16)
  clocks slew/func/TT 34.625 ps (at most 60), u_input.input_valid$_SDFF_PP0_/CLK; 0 of 4111 pins over
  mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
  coverage lines 99.353 % (at least 90), 307 of 309 covered; not rtl/bsar_bist_engine.sv:171, rtl/bsar_bist_engine.sv:172

The scan shift simulation of this routed ingress (``make scan-bsar_ingress``, run here as the script
on the same netlist) shifted a pattern through all 16 chains and passed.
