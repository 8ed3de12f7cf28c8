R24: whole sign-off with six write-buffer cells
===============================================

R24 is ``make signoff`` on a clean checkout of commit f313dee with an empty build folder (RTL of
232c1fa, the slices aimed 12 ps after the top's registers). It rebuilt every level to GDS, ran the
sign-off command on the slice and the ingress side by side (six jobs each) and then on the top, and
then the scan shift simulation and the project's checks, with ``--record``. Every level gave SIGNOFF
PASS and every check passed::

   SIGNOFF PASS bsar_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsar_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS scan shift of bsar_slice: 40 chains, 323 cycles a pass, 1 passes
   PASS scan shift of bsar_ingress: 16 chains, 297 cycles a pass, 1 passes
   PASS scan shift of bsar_top: 72 chains, 323 cycles a pass, 4 passes
   FLAT func slow 4.7 0.0 29.0 0.0 | -7.6 +0.0 +0.0 +0.0 PASS
   FLAT func fast 216.8 0.0 2.4 0.0 | -4.7 +0.0 -3.7 +0.0 PASS
   make signoff: every level and every check passed

The figures were written to ``runs/signoff.csv``. As a ``--record`` run it compared no figure with
an earlier record and did not apply the release bars; a run with ``--release`` has not been made on
these layouts.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slice
     - ingress
     - top
     - before the change (R22, R23)
   * - setup at SS (ps)
     - +31.0
     - +134.4
     - +4.3
     - +57.9, +85.3, +3.8
   * - hold at FF (ps)
     - +12.9
     - +13.1
     - +12.1
     - +9.2, +16.3, +10.8
   * - static IR drop (%)
     - 0.203
     - 0.342
     - 1.575
     - 0.412, 0.346, 1.57
   * - clock-pin slew at TT (ps)
     - 31.4
     - 32.0
     - 26.3
     - 31.2, 32.0, 25.5
   * - placed utilization (%)
     - 54.6
     - 53.4
     - n/a
     - 52.3, 53.4
   * - mutants caught (all, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
     - 29 of 30, 14 of 20
     - M5: 29/18, 28/18, 29/15
   * - lines / branches covered (%)
     - 99.54 / 97.82
     - 100 / 100
     - 99.11 / 97.86
     - M5
   * - power on the workload, TT (mW)
     - 35.7
     - 67.8
     - 215.1 with the partitions
     - 212.95 (top)

BIST on the routed netlists read done after 3,023 cycles at the ring's STATUS (2,911 at the done pin),
with every partition in BIST mode for 2,582 cycles. The bench figures are those of commit 232c1fa:
400.08 Gb/s in the workload, 397.92 Gb/s in random queue order, 100.02 Gb/s for a single client, and no
idle block inside a packet through 8,781 blocks of two lanes on one client in ``burst``.

What stays thin or unchecked: the top's setup (+4.3 ps) and the flat hold at FF (+2.4 ps); the top's
control mutants stand exactly at the bar (14 of 20, at least 70%); drc ran on the command's sample of
windows; the hand-off views and pin orders were not built from these layouts.
