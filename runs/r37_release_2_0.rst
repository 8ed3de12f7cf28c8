R37: release 2.0, one make signoff from a clean checkout
=========================================================

R37 is the release sign-off of release 2.0 as the requirements define it (Verification and sign-off):
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` in a fresh clone of commit 556090a, without
local changes, whose ``build/`` pointed to an empty folder. The one command synthesized, placed and
routed every level to GDS, ran the sign-off command on the two partitions side by side and then on
the top, all under the release bars, then the scan shift simulation and the project's checks. It
started at 15:13 and ended at 16:42 UTC on 2026-12-25 (1 h 29 min), with exit status 0.

Commit 556090a holds the RTL, constraints, flow and ``runs/signoff.csv`` of release 2.0 and the
current documents; its layout inputs are those of the recording runs R35 (commit a189b88, whose
sources it keeps). The layouts came out as R35's: each level's final DEF is the same line for line,
and each level's final timing summary the same figure for figure. The GDS files differ only in their
time stamps.

Result
------

Excerpts of the run's log::

    SIGNOFF PASS bsar_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bsar_ingress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bsar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s                          (each level)
    PASS  record       28 of 28 items passed, 0 s                        (slice and top; 27 of 27 ingress)
    PASS scan shift of bsar_slice: 40 chains, 324 cycles a pass, 1 passes
    PASS scan shift of bsar_ingress: 16 chains, 298 cycles a pass, 1 passes
    PASS scan shift of bsar_top: 72 chains, 324 cycles a pass, 4 passes
    PASS reset_loads bsar_top: 4 synchronizers, each asynchronous stage into its next stage only (9 loads, credit_init included)
    PASS read_path bsar_top: 25 macros, 2592 read-data pins, each into one flop (2592 direct)
    PASS bist netlist: 25 macros, none failing at its compare flop or over the ring
    FLAT func slow 19.8 0.0 5.7 0.0 | -2.7 +0.0 -12.7 +0.0 PASS
    FLAT func fast 233.5 0.0 9.6 0.0 | +6.5 +0.0 -1.1 +0.0 PASS
    checks: 0 failed
    make signoff: every level and every check passed

Each level passed one check more than in R36, the lock check, which compares the project with the
locked limits and found them there (R36 ran in a folder where they were not, and read N/A).

Figures
-------

From the sign-off reports of R37 (setup at SS, hold at FF, power at TT with the bench's workload) and
from its project checks. They equal those of R35 and R36.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - slice
     - ingress
     - top
   * - setup slack
     - +41.4 ps
     - +91.0 ps
     - +41.5 ps
   * - hold slack
     - +9.5 ps
     - +13.7 ps
     - +10.6 ps
   * - static IR drop, worse rail
     - 0.266% (VSS)
     - 0.349% (VDD)
     - 1.579% (VDD)
   * - power
     - 35.999 mW
     - 67.931 mW
     - 216.513 mW
   * - synthesized logic cells (sign-off count)
     - 29,843
     - 10,867
     - 4,487
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 29 of 30, 15 of 20
   * - utilization, SLVT share
     - 55.1%, 2.8%
     - 53.8%, 1.0%
     - 84.2%, 4.6%
   * - setup into the macro inputs
     - 119.4 ps
     - 175.2 ps
     - n/a
   * - drc windows read
     - 48 of 238
     - 36 of 98
     - 250 of 1,248

Flat timing across the levels: setup +19.8 ps (SS), hold +9.6 ps (FF). Bench: egress 400.08 Gb/s,
397.97 with the queues in a random order, BIST 2,989 cycles; BIST on the routed netlists 3,023 cycles.

Not run or not read
-------------------

* No run read every drc window (the table above gives what R37 read).

After the release run
---------------------

In the same checkout and on R37's layouts, after ``make signoff`` had ended:

* ``make handoff HANDOFF_RUN=R37`` wrote the hand-off views and read them back: 74 checks passed,
  none failed (``handoff_manifest: 43 files, 6 estimates, run R37, commit 556090a32336 (clean)``).
* D5, two more drc draws at the top (``signoff run ... --only drc --seed 1`` and ``--seed 2``, at
  12 and 10 jobs), each on 250 of the 1,248 windows: both passed (``PASS drc 3 of 3 items passed``).
  The draws are random and may share windows with each other and with R37's.
