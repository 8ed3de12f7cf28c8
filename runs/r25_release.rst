R25: release run of release 1.0
================================

R25 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 0a7532c with an empty
build folder, on a freshly installed machine. It rebuilt every level to GDS, ran the sign-off command
with the release bars on the slice and the ingress side by side (six jobs each) and then on the top, and
then the scan shift simulation and the project's checks. Every level gave SIGNOFF PASS and every check
passed::

   SIGNOFF PASS bsar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_ingress: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS scan shift of bsar_slice: 40 chains, 323 cycles a pass, 1 passes
   PASS scan shift of bsar_ingress: 16 chains, 297 cycles a pass, 1 passes
   PASS scan shift of bsar_top: 72 chains, 323 cycles a pass, 4 passes
   FLAT func slow 4.7 0.0 29.0 0.0 | -7.6 +0.0 +0.0 +0.0 PASS
   FLAT func fast 216.8 0.0 2.4 0.0 | -4.7 +0.0 -3.7 +0.0 PASS
   make signoff: every level and every check passed

Commit 0a7532c differs from f313dee, the commit of the sign-off run R24, in records and pictures only.
The record check compared every figure of ``runs/signoff.csv`` (25 at the ingress, 26 at the top) and
found each equal to R24's: the layouts repeat exactly at the pinned thread count.

The lock check of the two partitions found no lock folder beside the worktree and returned N/A, while
the top's lock check ran and passed. The partitions' sign-off was then run again with ``--release`` on
the same build, with the lock folder in place, each with three jobs::

   SIGNOFF PASS bsar_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure (sign-off, release bars)
     - slice
     - ingress
     - top
   * - setup at SS (ps)
     - +31.0
     - +134.4
     - +4.3 (``grant1_client`` into slice 1)
   * - hold at FF (ps)
     - +12.9
     - +13.1
     - +12.1
   * - static IR drop, VDD / VSS (%)
     - 0.203 / 0.196
     - 0.333 / 0.342
     - 1.575 / 1.413
   * - clock-pin slew at TT (ps)
     - 31.4
     - 32.0
     - 26.3
   * - placed utilization (%)
     - 54.6
     - 53.4
     - n/a
   * - drc windows of the sample
     - 48 of 238
     - 36 of 98
     - 250 of 1,248
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 14 of 20
   * - power on the workload, TT (mW)
     - 35.7
     - 67.8
     - 215.1 with the partitions

The project's checks read the same as in R24: BIST on the routed netlists done after 3,023 cycles at
the ring's STATUS with all 25 macros passing, every one of the 2,592 read-data pins into one flop, no
control output unknown after reset, SLVT shares of 2.2, 1.5 and 5.7%, and channels of 9.97 to 12.00 um.

Hand-off and further runs on these layouts
------------------------------------------

* ``make handoff HANDOFF_RUN="R25 (commit 0a7532c)"`` wrote and read back every view (40 files, six of
  them marked as estimates). The pin orders regenerated from the routed top equal the committed ones.
* The BIST run on R25's netlists with one data bit of ``u_slice2/g_bank[1].u_sram/u_macro`` stuck at
  0 (``tests/cases/bist_netlist_stuck.sh``) failed as it must: the top's STATUS names slice 2 alone
  (bit 8), the slice's STATUS sets its fail bit, and only that macro's compare flops record mismatches.
* ``scripts/budget_slack.tcl`` on R25's netlists wrote the slack table of the partition budgets.
* Two more draws of drc windows (``--seed`` 1 and 2) on each of the slice and the top passed (run table,
  D2): the slice on 48 of 238 windows each, the top on 250 of 1,248 windows each, with no marker in a
  judged rule. With the sign-off's own draw, about half of each die's windows were read at least once
  (three independent draws of a fifth each); the rest of each die was not checked.

What was not run: the kit has no LVS deck, so lvs traced the metal to the cells' pins. The top's
setup (+4.3 ps) and the flat hold at FF (+2.4 ps) stay thin, and the top's control mutants in this
run stood exactly at the bar (14 of 20). The bench of commit 5b74efa, written after this run, catches
15 of 20 on the same draw (run table, M6).

R26: the release bars with the later bench
------------------------------------------

R26 is the same command, ``make signoff SIGNOFF_FLAGS=--release``, on a clean checkout of commit
c9fb7f8, which adds the bench of 5b74efa and the records above to release 1.0, with four sign-off jobs
a level and the lock folder in place. Every level passed with the lock compared, and every check::

   SIGNOFF PASS bsar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT func slow 4.7 0.0 29.0 0.0 | -7.6 +0.0 +0.0 +0.0 PASS
   FLAT func fast 216.8 0.0 2.4 0.0 | -4.7 +0.0 -3.7 +0.0 PASS
   make signoff: every level and every check passed

The layouts and every recorded figure equal R25's. The mutant checks now catch 29 of 30 and 18 of 20
on the slice, 28 of 30 and 18 of 20 on the ingress, and 29 of 30 and 15 of 20 on the top, with line
and branch coverage unchanged (99.54 / 97.82, 100 / 100 and 99.11 / 97.86%).
