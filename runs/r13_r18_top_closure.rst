R13 to R18: the top's drc and flat timing closed
================================================

Run R12 (layout T19, commit 5540e06) left the top with 694 drc markers in two rules, both traced to
the partitions' layouts and abstracts (record R12). This series removed their causes, found on the
way that flat timing had fallen below zero, closed that too, and ended in a release run, ``make
signoff`` from a clean checkout. Timing figures marked "own" are the top's layout timing (one corner
a session, the partitions by their models); "flat" is the project's flat timing, each level's routed
netlist linked at the top with its own extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - I8
     - d5bb335
     - ingress rebuilt with the register-file vias trimmed: one row of cuts, M4 216 x 46 nm in place
       of 216 x 96 nm (flow/common/pdn.tcl, flow/common/post_pdn.tcl)
     - setup +128.6 ps at SS, hold +14.0 ps at FF (layout's timing); router 0 violations
   * - R13
     - d5bb335
     - whole sign-off of I8
     - SIGNOFF PASS: setup +131.5 ps, hold +13.8 ps, IR 0.321%, clock-pin slew 31.4 ps, 15,599
       placed cells, 56.3%; drc on 36 of 84 windows. Two more draws of the drc windows (``--seed``
       1 and 2) passed as well.
   * - T20
     - d5bb335
     - top rebuilt on I8 and the unchanged slice B15, whose abstracts now carry the cuts of V2 to V5
       within the 1 um edge detail (flow/common/abstract_pins.py: 14,131 cuts in the slice's, 12,059
       in the ingress's)
     - own: setup +12.4 ps, hold +12.2 ps; router 0 violations
   * - R14
     - d5bb335
     - the sign-off's drc alone on T20, on the same 247 of 1,232 windows as R12
     - no M4.W.3 and no V4.S.1-2-3 marker; the item failed only on the pending row, which then
       went (commit 8d5eae3)
   * - R15
     - 588bd06
     - release run: ``make signoff`` in a clean worktree with an empty build folder; it rebuilt
       B15, I8 and T20 exactly (same DEF files as the runs above)
     - slice and ingress SIGNOFF PASS; top 28 checks passed, drc failed on the pending row alone;
       scan shift, four-state reset and targets passed; **flat timing failed**: setup -21.8 ps at
       SS (cell_data into the ingress, grants into slice 2), hold -12.2 ps at FF (credit outputs)
   * - R16
     - 8d5eae3
     - release run with the pending row removed, stopped after the slice and the ingress had passed,
       once flat timing was known to fail on the same layout
     - slice and ingress SIGNOFF PASS
   * - T21
     - (working tree, flow/common/cts_post.tcl as in 375036e)
     - top with the tree step's hold repair left out at the top
     - own: setup +15.5 ps, hold +5.7 ps; flat: setup -22.7 ps (grants), hold -5.5 ps (credit
       outputs)
   * - T22
     - 375036e
     - T21 with the slices aimed at the top registers' mean (BSAR_PARTITION_LATE_PS 0, was 20)
     - own: setup +12.9 ps, hold +5.3 ps; flat: setup +3.1 ps, hold +1.1 ps; router 0 violations
   * - R17
     - 375036e
     - whole sign-off of T22 in the working build folder, whose partitions' own sign-off folders
       held runs of GDS files streamed again since
     - 28 checks passed; levels failed (no run of the partitions' own had judged those GDS
       files), and with it record (power counted the partitions by Liberty alone: 4.4 mW)
   * - R18
     - 375036e
     - release run: ``make signoff`` in a clean worktree with an empty build folder, which rebuilt
       B15, I8 and T22 exactly (the same DEF files as above), ran the sign-off command on each
       level with ``--record``, then the scan shift simulation and the project's checks
     - **SIGNOFF PASS at every level**, and every check of the project passed (below)

Flat timing after R15
---------------------

The port budgets count from the clock arrival at the register nearest the mean of all registers
(the sign-off command's ``at_mean_arrival``). In the top's own timing those are the top's 1,089
registers; in flat timing they are all 46,117, and so mostly the slices'. Measured in flat timing on
T21 (mid-point of early and late arrival, SS): top registers 907.1 ps, ingress 919.1 ps, slices
932.5 to 944.3 ps, all registers 936.7 ps. Flat timing's reference thus stood 30 ps later than the
top's own: inputs lost that much setup and outputs that much hold.

Two causes were found and removed:

* The tree step's hold repair read the tree views, whose clock paths are 100 ps long for the tree
  builder's sake. It padded every path into a partition for a clock 100 ps later than the real one:
  on T20, two HB2xp67 buffers on cell_data[244] (42 ps at FF, 109 ps at SS), with 59.2 ps of hold
  slack still left on the final views. The top now repairs setup there and hold after routing, on
  the real views (T21). The cell_data paths then met flat setup.
* The slices were aimed 20 ps after the top's registers (since T18), which helped the grants' setup
  in the top's own timing only, since flat timing's reference moves with the slices. It also asked
  for more hold padding on the grants at the top. At 0 ps (T22) the references stand 12 ps apart at
  SS, and flat timing meets at both corners.

The margins left are thin: +3.1 ps of setup on the grants and +1.1 ps of hold on the credit
outputs in flat timing. The slices still stand 5 to 17 ps after their models' aim in flat timing
(the mirrored slices 2 and 3 the most), which a next pass can take into the aim.

The release run R18
-------------------

Commit 375036e, ``make signoff SIGNOFF_JOBS=6`` in a worktree of its own with an empty build
folder; the log ends with "make signoff: every level and every check passed". The figures that the
command recorded are in the sign-off figures table (runs/signoff.csv, written by ``--record`` in
that run).

====================  ================  ================  ================
figure                slice B15         ingress I8        top T22
====================  ================  ================  ================
verdict               SIGNOFF PASS      SIGNOFF PASS      SIGNOFF PASS
setup, func, SS       +82.7 ps          +131.5 ps         +7.4 ps
hold, FF              +6.8 ps           +13.8 ps          +10.8 ps
clock-pin slew, TT    31.7 ps           31.4 ps           25.0 ps
IR drop, VDD / VSS    0.288 / 0.243%    0.279 / 0.321%    1.518 / 1.496%
power, TT, workload   35.5 mW           67.9 mW           214.5 mW (all levels)
placed cells          36,246            15,599            12,406 (126,153 all levels)
utilization           53.4%             56.3%             n/a
mutants, all          29 of 30          27 of 30          29 of 30
mutants, control      17 of 20          17 of 20          15 of 20
lines / branches      99.1 / 97.1%      99.4 / 99.2%      98.8 / 97.4%
drc windows           48 of 238         36 of 84          247 of 1,232
====================  ================  ================  ================

Report lines of the top::

  slack setup/func/SS 0.007374 ns (at least 0), cell_data[483] to u_ingress/cell_data[483]
  slack hold/func/FF 0.010784 ns (at least 0), cell_data[176] to u_ingress/cell_data[176]
  slack output_hold/func/FF 0.053951 ns (at least 0), u_credit_mgr.credit_client[0]$_SDFF_PP0_/QN to credit_client[0]
  ir drop/VDD 1.5181 % (at most 2.5), 10.6 mV at clkbuf_0_net3543 (361.53, 147.69)
  ir drop/VSS 1.4959 % (at most 2.5), 10.5 mV at u_ingress (388.122, 74.601)
  clocks slew/func/TT 24.967 ps (at most 60), u_ring_ctrl.u_core.response_word[4]$_SDFFE_PP0P_/CLK; 0 of 1192 pins over
  levels bsar_ingress build/signoff/bsar_ingress/report.json says PASS
  levels bsar_slice build/signoff/bsar_slice/report.json says PASS
  lvs opens 0 of 16483 nets open
  SIGNOFF PASS bsar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's checks in the same run: scan shift passed on the slice (40 chains), the ingress (16)
and the top (72, four passes); the four-state reset check passed on the RTL and on the routed
netlists; targets: SLVT 2.7% (slice), 1.3% (ingress), 5.3% (top), utilization 53.4% and 56.3%,
setup into every macro input +110.9 ps (slice) and +240.8 ps (ingress), channels west 12.00 um,
between the partitions 9.95 to 10.06 um, north 11.86 um; flat timing, setup +3.1 ps at SS and
+231.9 ps at FF, hold +13.4 ps at SS and +1.1 ps at FF, against the top's own +12.9 / +235.3 /
+22.2 / +5.3 ps.

What this does not cover: drc ran on a sample of each die's windows, as the command draws them
(the ingress also on two more draws, R13); the kit has no LVS deck, so lvs traced metal to the
cells' pins and extracted no device; the partitions' power and IR drop at the top come from their
own runs.
