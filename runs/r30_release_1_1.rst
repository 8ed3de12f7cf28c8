R30: release run of release 1.1
===============================

R30 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` on a clean clone of commit c310ffb with an
empty build folder, as a new user would run it. It rebuilt release 1.0's levels to GDS from the
unchanged RTL, applied the ECO of release 1.1 (the BIST result per macro, plan "Changes after release
1.0"), signed off the three ECO configurations under the release bars, and ran the scan shift
simulation and the project's checks on the ECO'd layouts. ``make handoff`` then wrote and read back
the views of the ECO'd levels. Commit c310ffb differs from commit 8ca27ac, whose release run R28
passed, only in the hand-off's abstract check (``flow/common/handoff_views.tcl``) and in documents,
so its layouts are R28's; the record "E1" has the ECO's development, R27, R28 and the load isolation
that was tried and taken out (R29).

Verdicts
--------

R30 ran from 18:51 to 20:22 and passed at every level under the release bars, with every figure
equal to the record of R27 (the release bars compare them), and every check of ours::

   SIGNOFF PASS bsar_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_ingress_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS scan shift of bsar_slice: 40 chains, 325 cycles a pass, 1 passes
   PASS scan shift of bsar_ingress: 16 chains, 301 cycles a pass, 1 passes
   PASS scan shift of bsar_top: 72 chains, 325 cycles a pass, 4 passes
   FLAT func slow 5.7 0.0 29.0 0.0 | -7.0 +0.0 +0.0 +0.0 PASS
   FLAT func fast 216.8 0.0 2.3 0.0 | -4.9 +0.0 -3.8 +0.0 PASS
   checks: 0 failed
   RING_MACRO_FAIL u_slice2/g_bank[1].u_sram/u_macro (slice2 BIST_MACRO_FAIL bit 1)
   make signoff: every level and every check passed

Its ECO'd DEFs equal R28's, apart from the header. ``make handoff HANDOFF_RUN="release 1.1, run R30
(commit c310ffb)"`` on R30's layouts (started once the top's layout was written, beside the
sign-off) passed with no failing read-back, and its manifest names release 1.1 and R30::

   abstract bsar_slice: 165.132 x 139.860 um, 1372 pins as in its LEF; 49814 obstructions handed over, 31 of them added to the top's, 34 of the top's not among them
   abstract bsar_ingress: 63.180 x 139.860 um, 1725 pins as in its LEF; 25103 obstructions handed over, 47 of them added to the top's, 29 of the top's not among them
   pin_order: npu_north_pins: 558 pins on the north edge (M5), x 356.316 to 431.484 um
   pin_order: shim_south_pins: 576 pins on the south edge (M5), x 28.524 to 759.180 um
   make handoff: /var/cache/bsar/r30/build/handoff written and checked

The pin orders regenerated from the routed top equal those committed in ``handoff/``, which the
hand-off compares.

Before and after, per level
---------------------------

Release 1.0 is the release run R25 (commit 0a7532c); release 1.1 is R30. Cells placed count every
placed cell but fillers and decaps (the project's targets check); the cells that the ECO added,
removed, resized and moved, and the nets it routed again, are the sign-off's frozen comparison with
release 1.0's layout. Timing is the sign-off's, in ``func`` mode, setup at SS and hold at FF; power is
at TT on the bench's workload.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - slice 1.0
     - slice 1.1
     - ingress 1.0
     - ingress 1.1
     - top 1.0
     - top 1.1
   * - cells added, removed
     - n/a
     - 103, 51
     - n/a
     - 115, 43
     - n/a
     - 0, 0
   * - cells resized, moved
     - n/a
     - 0, 0
     - n/a
     - 0, 0
     - n/a
     - 0, 0
   * - nets routed again
     - n/a
     - 346
     - n/a
     - 336
     - n/a
     - 2
   * - registers
     - 11,305
     - 11,309
     - 4,111
     - 4,120
     - 1,192
     - 1,192
   * - cells placed
     - 41,858
     - 41,910
     - 18,903
     - 18,975
     - 17,811
     - 17,811
   * - utilization (sign-off)
     - 54.61%
     - 54.63%
     - 53.45%
     - 53.54%
     - 84.25%
     - 84.25%
   * - setup at SS
     - +31.0 ps
     - +29.3 ps
     - +134.4 ps
     - +122.6 ps
     - +4.3 ps
     - +4.7 ps
   * - hold at FF
     - +12.9 ps
     - +12.9 ps
     - +13.1 ps
     - +15.7 ps
     - +12.1 ps
     - +12.1 ps
   * - setup into macro inputs
     - +59.7 ps
     - +58.9 ps
     - +196.3 ps
     - +193.8 ps
     - n/a
     - n/a
   * - static IR drop (worst rail)
     - 0.203%
     - 0.203%
     - 0.342%
     - 0.331%
     - 1.575%
     - 1.576%
   * - SLVT share
     - 2.2%
     - 2.2%
     - 1.5%
     - 1.5%
     - 5.7%
     - 5.7%
   * - power on the workload
     - 35.69 mW
     - 35.70 mW
     - 67.84 mW
     - 67.86 mW
     - 215.12 mW
     - 215.17 mW
   * - clock-pin slew at TT
     - 31.4 ps
     - 31.4 ps
     - 32.0 ps
     - 32.0 ps
     - 26.3 ps
     - 26.3 ps
   * - scan chains, longest
     - 40, 283
     - 40, 285
     - 16, 257
     - 16, 261
     - 16, 78
     - 16, 78
   * - scan shift, cycles a pass
     - 323
     - 325
     - 297
     - 301
     - 323 (72 chains)
     - 325 (72 chains)

Flat timing across the levels: setup at SS +4.7 ps (1.0) and +5.7 ps (1.1), hold at FF +2.4 ps and
+2.3 ps. BIST from the ring: 2,989 cycles on the RTL bench and 3,023 on the routed netlists in both
releases; release 1.0 names the failing partition only, release 1.1 each of the 25 macros on the
bench and the planted macro in the stuck-bit case on the routed netlists. The top's power and IR drop
include the partitions' added cells; the top's own cells are unchanged.

Where 1.1 is worse
------------------

Ingress setup (-11.8 ps, counter 2's increment, loaded by the copied read decoder), slice setup (-1.7
ps, the port budget's reference register), flat hold (-0.1 ps, slice 3's reference register 0.2 ps
later), setup into the macro inputs (slice -0.8 ps, ingress -2.5 ps) and the top's IR drop (+0.001
points) and power (+0.05 mW). The record "E1" gives each path and cause, and why the one fix that was
tried (load isolation, R29) was taken out: it made the ingress's setup +136.3 ps but flat hold
-3.6 ps.

Not run
-------

drc ran on the command's sample of windows only (slice 48 of 238, ingress 36 of 98, top 250 of
1,248); release 1.0's two further draws on the slice and the top were not repeated. The release 1.0
configurations were not signed off again in this run (``make signoff-1.0`` does that).
