R12: sign-off of the routed top
===============================

The top of layout run T19 (commit 5540e06), with the slice B15 and the ingress I7 as hardened blocks
(their own runs R7 and R8 passed), went through the whole sign-off command at that commit: 28 checks
passed, drc failed, and SIGNOFF FAIL is the verdict. Not applicable: frozen, antenna, rebuilt, faults
and record.

====================  ===========================================================
figure                T19 (R12)
====================  ===========================================================
setup, func, SS       +10.6 ps (the partitions by their models)
hold, FF              +11.0 ps
clock-pin slew, TT    25.4 ps
port-register skew    11.4 ps (SS), top registers' latency 868.6 ps
IR drop               1.60% (VDD), 1.49% (VSS); with the ingress's own 0.331%, 1.93%
power, TT, workload   214.4 mW, the four slices and the ingress by their own runs
placed cells          11,214 at the top, 126,153 counted over all levels by the command
die                   764.1 x 157.14 um, 120,071 um2
mutants, all          29 of 30
mutants, control      15 of 20
lines / branches      98.8 / 97.4%
egress, BIST          400.08 Gb/s, 2,989 cycles
drc                   694 markers (below)
====================  ===========================================================

Report lines::

  slack setup/func/SS 0.010593 ns (at least 0), gen_release[0].u_release_pipe.stage_q[1][5]$_SDFF_PP0_/QN to u_credit_mgr.counter[17]$_SDFF_PP0_/D
  slack hold/func/FF 0.011014 ns (at least 0), u_ring_ctrl.u_core.response_word[13]$_SDFFE_PP0P_/QN to u_top_regs.u_node.out_data_q[22]$_SDFF_PP0_/SI
  ir drop/VDD 1.6 % (at most 2.5), 11.2 mV at clkbuf_0_net3712 (385.884, 147.69)
  ir drop/VSS 1.4937 % (at most 2.5), 10.5 mV at u_ingress (388.122, 74.601)
  clocks slew/func/TT 25.39 ps (at most 60), u_credit_mgr.drop_count[1]$_DFF_P_/CLK; 0 of 1192 pins over
  levels bsar_ingress: build/signoff/bsar_ingress/report.json says PASS
  levels bsar_slice: build/signoff/bsar_slice/report.json says PASS
  drc rule/M4.W.3 556 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (368.22, 141.12) in bsar_top, (368.44, 141.12) in bsar_top, (370.02, 141.12) in bsar_top and 553 more
  drc rule/V4.S.1-2-3 138 of 'Min. spacing between V4 : 33nm' at (348.04, 139.60) in bsar_top, (348.04, 142.04) in bsar_top, (348.04, 140.41) in bsar_top and 135 more

The drc markers
---------------

The markers were traced in the merged GDS after the run (KLayout, by the cell that draws each shape
under a marker):

* M4.W.3 (556): the M4 landings of the ingress's own 2x1 via4_5 arrays, which join the register
  files' M5 straps to their M4 bars (x 368 to 375 and 401 to 408 um, y 82 to 145 um). They are the
  ingress's, not the top's; the ingress's own drc (R8) ran on 48 of its 238 windows and did not
  sample them.
* V4.S.1-2-3 (138): a VIA45 of the top on a partition pin at the partition's edge, 24 nm from the
  partition's own VIA45 just behind the pin (first at x 348.04 um, slice 1's east edge). Since the
  abstract's pins take their own wire (flow/common/abstract_pins.py), the router may put a via
  anywhere on that wire, and the abstract does not show the partition's via.

Both need a layout change (the register-file grid's via arrays, and pins that end before the
partition's own vias) and new runs of the ingress and the top; the item stays open in the pending
list with these figures.

The top's own checks on the same layouts (F1)
---------------------------------------------

Flat timing, each level's routed netlist linked at the top with each level's parasitics read with
-path, in func, bist and shift at both corners: setup +7.4 ps at SS and +230.0 ps at FF, hold +30.3
ps at SS and +11.1 ps at FF, against the top's own +19.1 / +31.5 / +243.2 / +11.1 ps (layout's timing).
Targets: SLVT 2.7% (slice), 1.0% (ingress), 5.2% (top); setup into every macro input +110.9 ps
(slice) and +195.5 ps (ingress); channels at most 12.00 um. The four-state reset check passed on the
RTL and on the routed netlists. The scan shift simulation shifted a pattern through the top's 72
chains, with the partitions' chains through its pins, at 100 MHz in shift mode, and passed.

Surviving mutants are listed in the command's mutants.csv of the run; with 15 of 20 control mutants
caught at the top against 17 of 20 in the partitions' runs, the top's control logic has the weaker
bench.
