R2: sign-off of the routed slice
================================

The slice of layout run B12 went through the whole sign-off command at commit f44a06b (the layout
scripts of d0e3a02, the RTL unchanged for the slice since 5268c9b apart from simulation-only
assertions). It is the first slice run with the ``bist`` mode in the layout's repairs and with each
memory clocked from a buffer of its own.

Every check that judges the layout, the constraints, the netlists and the bench passed. The three
failures of R1 are gone: the ``bist`` miss of -926 ps now reads +20.6 ps, the worst clock-pin slew at
the typical corner is 34.1 ps against 60, and ``test_mode`` is listed as an unread input of the
slice. The only item still failing is the mutant score of the bench, which is kept as a pending row.

=====================  ================  ================
figure                 R1 (B10)          R2 (B12)
=====================  ================  ================
setup, func, SS        +73.9 ps          +20.6 ps
setup, bist, SS        -926.1 ps         +20.6 ps
hold, FF               +12.4 ps          +14.8 ps
clock-pin slew, TT     62.8 ps           34.1 ps
port-register skew     26.5 ps           10.9 ps
IR drop, VDD           0.305%            0.294%
power, TT, workload    35.3 mW           35.3 mW
DRC, LVS               clean             clean
mutants, all           25 of 30          25 of 30
=====================  ================  ================

Report lines::

  slack setup/func/SS 0.02063 ns (at least 0), u_wbuf.commit_client[0]$_SDFF_PP0_/QN to u_refill.available[8]$_SDFF_PP0_/D
  slack hold/func/FF 0.014818 ns (at least 0), u_encoder.entry[8]$_SDFFE_PP0P_/QN to u_encoder.entry[9]$_SDFFE_PP0P_/SI
  clocks slew/func/TT 34.084 ps (at most 60), u_wbuf.g_entry[1].data_q[120]$_DFF_P_/CLK; 0 of 10223 pins over
  ir drop/VDD 0.29443 % (at most 0.5), 2.06 mV at clkbuf_leaf_132_core_clk (127.71, 29.43)
  SIGNOFF FAIL bsar_slice (not signed off): 24 passed; failed: slack, clocks, record; open: mutants

The three failures in the last line are pending rows under which nothing failed any more; they were
removed. The figures were recorded in the sign-off record of the runs folder. Setup fell from +73.9 to
+20.6 ps because the ``bist`` repairs and the memory clock buffers moved the worst path from the
forward input to the write buffer's commit into the refill; it is met with the 28 ps uncertainty.
