R5 to R7: sign-off of the rebuilt slice
=======================================

The slice was rebuilt three times on the new machine, each time from the committed scripts, and the
whole sign-off command ran on each layout at the commit named.

==========  ======  ========  =============================================================
run         layout  commit    outcome
==========  ======  ========  =============================================================
R5          B13     c7952dd   every check but IR drop: 0.82% on VSS at a leaf clock buffer
                              0.9 um from a row end, 5 um from the nearest VSS strap
R6          B14     9434a60   every check but electrical: bist_mode, held by case analysis,
                              met logic with no buffer
R7          B15     1bef3b3   SIGNOFF PASS, 27 checks passed
==========  ======  ========  =============================================================

Between R5 and R6 the rail step after the grid put hard placement blockages over every row end
farther than 2.5 um from the first strap of either supply (981 row ends, 635 um2). Between R6 and
R7 every switching port got a buffer before the clock tree (24 in the slice). Since run T2 of the
top the slice also keeps 30 ps of hold in hand at its grant inputs (commit 56be32c).

====================  ================  ================
figure                B12 (R2)          B15 (R7)
====================  ================  ================
setup, func, SS       +20.6 ps          +82.7 ps
hold, FF              +14.8 ps          +6.8 ps
clock-pin slew, TT    34.1 ps           31.7 ps
port-register skew    10.9 ps           15.8 ps (SS)
IR drop, VDD / VSS    0.294%            0.288% / 0.243%
power, TT, workload   35.3 mW           35.5 mW
placed cells          35,950            36,246
utilization           53.2%             53.4%
mutants, all          25 of 30          29 of 30
mutants, control      n/a               17 of 20
lines / branches      98.8 / 96.8%      99.1 / 97.1%
====================  ================  ================

Report lines (R7)::

  slack setup/func/SS 0.082691 ns (at least 0), fwd_data[209] to u_input.fwdo_data[209]$_DFF_P_/D
  slack hold/func/FF 0.006789 ns (at least 0), fwd_data[269] to u_input.fwdo_data[269]$_DFF_P_/D
  ir drop/VDD 0.28843 % (at most 0.5), 2.02 mV at clkbuf_0_net6054 (50.49, 65.61)
  ir drop/VSS 0.243 % (at most 0.5), 1.7 mV at clkbuf_0_net6054 (50.49, 65.34)
  clocks slew/func/TT 31.731 ps (at most 60), 0 of 10223 pins over
  mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
  coverage lines 99.065 % (at least 90), 848 of 856 covered

R5's failing line::

  ir drop/VSS 0.82071 % (at most 0.5), 5.75 mV at clkbuf_leaf_0_core_clk (98.604, 100.98)

R6's failing line::

  electrical port_buffers: 1 ports meet logic with no buffer or pad between: bist_mode

The scan shift simulation passed on the routed slice B13 (all chains), and failed, as it must, on
a copy of that netlist with chain 3 cut (tests/cases/scan_shift_broken.sh).
