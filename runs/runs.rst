Runs
====

One row for each run of the layout flow that was kept or that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps setup uncertainty, in ``func`` mode, with ideal
clocks until the clock tree exists. Area is the placed standard-cell area without macros. The commit is
the one whose RTL and scripts the run used.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - P1
     - slice, 8 clients, 163 x 139.86 um
     - first slice RTL, before 68c8b28
     - placement
     - -105.0
     - -60,412
     - +17.0
     - n/a
     - n/a
     - 36,167
     - n/a
     - :doc:`p1_slice_first_placement`
   * - S1
     - slice, synthesis at 6, 8 and 12 clients
     - 68c8b28
     - synthesis
     - -52.6 (6 clients)
     - n/a
     - n/a
     - n/a
     - n/a
     - 28,525 / 32,100 / 39,795
     - n/a
     - :doc:`s1_client_count`
   * - P2
     - slice, 6 clients, 163 x 139.86 um
     - 39253f4
     - placement
     - +23.3
     - 0
     - +17.1
     - n/a
     - n/a
     - 32,053
     - 5,983
     - :doc:`p2_placed_levels`
   * - P3
     - ingress, 60 x 139.86 um
     - 39253f4
     - placement
     - +99.0
     - 0
     - +21.2
     - n/a
     - n/a
     - 13,073
     - 2,176
     - :doc:`p2_placed_levels`
   * - P4
     - top, 764.1 x 151.74 um, partitions as placed abstracts
     - 39253f4
     - placement
     - -44.0
     - -301
     - +19.3
     - n/a
     - n/a
     - 7,569
     - 999
     - :doc:`p2_placed_levels`
   * - B10 / R1
     - slice, routed, first full sign-off
     - 5268c9b, f229a64
     - final, sign-off
     - +73.9 (func), -926.1 (bist)
     - n/a
     - +12.4
     - 16 edges over the reserve, 0 over the tracks
     - 0
     - 36,257
     - 6,412
     - :doc:`r1_slice_first_signoff`
   * - B12 / R2
     - slice, routed, whole sign-off
     - d0e3a02, f44a06b
     - final, sign-off
     - +20.6 (func and bist)
     - 0
     - +14.8
     - 0 over the tracks
     - 0
     - 35,950
     - 6,393
     - :doc:`r2_slice_signoff`
   * - I5 / R3
     - ingress, routed, whole sign-off
     - 9da237f, 751a177
     - final, sign-off
     - +129.7 (func and bist)
     - 0
     - +16.1
     - 0 over the tracks
     - 0
     - 15,279
     - 2,372
     - :doc:`r3_ingress_signoff`
   * - I6 / R4
     - ingress, rebuilt, whole sign-off
     - 3301d9d
     - final, sign-off (PASS)
     - +136.8 (func and bist)
     - 0
     - +16.0
     - 0 over the tracks
     - 0
     - 15,217
     - 2,375
     - :doc:`r4_ingress_signoff`
   * - B13 / R5, B14 / R6
     - slice, rebuilt, whole sign-off
     - c7952dd, 9434a60
     - final, sign-off (IR drop, then electrical)
     - n/a
     - n/a
     - n/a
     - 0 over the tracks
     - 0
     - n/a
     - n/a
     - :doc:`r5_r7_slice_signoff`
   * - B15 / R7
     - slice, with port buffers and rail reach, whole sign-off
     - 1bef3b3
     - final, sign-off (PASS)
     - +82.7 (func and bist)
     - 0
     - +6.8
     - 0 over the tracks
     - 0
     - 36,246
     - 6,431
     - :doc:`r5_r7_slice_signoff`
   * - I7 / R8
     - ingress, with port buffers, whole sign-off
     - 1bef3b3
     - final, sign-off (PASS)
     - +116.4 (func and bist)
     - 0
     - +12.2
     - 0 over the tracks
     - 0
     - 15,380
     - 2,385
     - :doc:`r8_ingress_signoff`
   * - T1 to T18
     - top, routing series
     - 3301d9d to 14ef0dc
     - clock tree to GDS
     - see the record
     - n/a
     - n/a
     - 0 from T2 on
     - 0 from T6 on (T4: 3, T11: 45)
     - n/a
     - n/a
     - :doc:`t_top_routing`
   * - T19 / R12
     - top, routed, whole sign-off
     - 5540e06
     - final, sign-off (drc fails)
     - +10.6 (sign-off), +7.4 (flat)
     - 0
     - +11.0
     - 0
     - 0 router, 694 sign-off drc
     - 11,214
     - 1,277
     - :doc:`r12_top_signoff`
   * - I8 / R13
     - ingress, register-file vias trimmed, whole sign-off
     - d5bb335
     - final, sign-off (PASS)
     - +131.5 (func and bist)
     - 0
     - +13.8
     - 0 over the tracks
     - 0
     - 15,599
     - 2,401
     - :doc:`r13_r18_top_closure`
   * - T20 / R14, R15
     - top on I8, abstracts with edge cuts; drc alone (R14), release run (R15)
     - d5bb335, 588bd06
     - final, sign-off (drc clean; flat timing fails)
     - +12.4 (own), -21.8 (flat)
     - 0 (own), -445.5 (flat)
     - +12.2 (own), -12.2 (flat)
     - 0
     - 0 router, 0 sign-off drc
     - n/a
     - n/a
     - :doc:`r13_r18_top_closure`
   * - T21
     - top, hold repaired after routing only
     - working tree before 375036e
     - final
     - +15.5 (own), -22.7 (flat)
     - 0 (own), -275.7 (flat)
     - +5.7 (own), -5.5 (flat)
     - 0
     - 0 router
     - n/a
     - n/a
     - :doc:`r13_r18_top_closure`
   * - T22 / R17, R18
     - top, slices aimed at the top's mean; whole sign-off (R17) and release run (R18)
     - 375036e
     - final, sign-off
     - +7.4 (sign-off), +12.9 (own), +3.1 (flat)
     - 0
     - +10.8 (sign-off), +5.3 (own), +1.1 (flat)
     - 0
     - 0 router, 0 sign-off drc
     - 12,406
     - 1,349
     - :doc:`r13_r18_top_closure`
   * - B16
     - slice at the frozen outline, 165.132 x 139.86 um
     - f6df0cd
     - final
     - +34.4
     - 0
     - +13.0
     - 0
     - 0 router
     - n/a
     - n/a
     - :doc:`r19_frozen_outline`
   * - I9
     - ingress at the frozen outline, 63.18 x 139.86 um, straps centred
     - f6df0cd
     - final
     - +77.0
     - 0
     - +16.8
     - 0
     - 0 router
     - 18,856
     - n/a
     - :doc:`r19_frozen_outline`
   * - T23
     - top on B16 and I9
     - f6df0cd
     - final (global-route limit lifted)
     - -4.9 (own), -22.7 (flat)
     - -15.6 (own)
     - +6.7 (own), -5.2 (flat)
     - 0
     - 0 router
     - n/a
     - n/a
     - :doc:`r19_frozen_outline`
   * - B17
     - slice, grants 70 ps tighter in its layout
     - 383cb05
     - final
     - +57.7
     - 0
     - +10.5
     - 0
     - 0 router
     - 39,570
     - n/a
     - :doc:`r19_frozen_outline`
   * - T24
     - top, T23's lateness taken off the aim
     - working tree
     - final
     - +15.4 (own), -7.6 (flat)
     - 0 (own)
     - +1.0 (own), -13.1 (flat, SS)
     - 0
     - 0 router
     - n/a
     - n/a
     - :doc:`r19_frozen_outline`
   * - T25, T26
     - top, aim by the pin's slew; T26 with the global-route estimate by the extraction rules (G1)
     - 383cb05
     - final, sign-off (R19)
     - +33.3 (sign-off), +3.3 (own), +10.2 (flat)
     - 0
     - +8.4 (sign-off), +11.8 (own), +3.8 (flat)
     - 0
     - 0 router, 0 sign-off drc
     - 18,233
     - n/a
     - :doc:`r19_frozen_outline`
   * - R19
     - release run of 383cb05
     - 383cb05
     - sign-off
     - as T26
     - n/a
     - n/a
     - n/a
     - lvs: 320 slice wells without a tap
     - n/a
     - n/a
     - :doc:`r19_frozen_outline`
   * - B18, T27
     - slice with fillers in every row end; top on it
     - working tree
     - final
     - +13.3 (own), -11.9 (flat)
     - 0 (own)
     - +4.2 (own), -5.1 (flat)
     - 0
     - 0 router
     - n/a
     - n/a
     - :doc:`r19_frozen_outline`
   * - T28
     - top, aim from the estimate by the extraction rules
     - 9a1dd95
     - final
     - +12.6 (own), +14.3 (flat)
     - 0
     - +10.9 (own), +2.4 (flat)
     - 0
     - 0 router
     - 17,453
     - n/a
     - :doc:`r19_frozen_outline`
   * - D1
     - drc draws on B18 (seeds 1, 2) and T28 (seed 1)
     - 56380e5
     - drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 sign-off drc
     - n/a
     - n/a
     - :doc:`r19_frozen_outline`
   * - R20
     - release run, --release (refused; layouts and checks)
     - 56380e5
     - final, checks
     - +12.6 (own), +14.3 (flat)
     - 0
     - +10.9 (own), +2.4 (flat)
     - 0
     - n/a
     - 17,453
     - n/a
     - :doc:`r19_frozen_outline`
   * - R21
     - whole sign-off of B18 and I9 in the working tree
     - working tree of 56380e5
     - sign-off
     - slice +57.9, ingress +85.3
     - 0
     - slice +9.2, ingress +16.3
     - 0
     - 0 sign-off drc
     - 39,570 and 18,856
     - n/a
     - :doc:`r19_frozen_outline`
   * - W1
     - every level with six write-buffer cells, in a separate worktree (refill order of the first
       reading)
     - 232c1fa but the refill order
     - final, checks
     - slice +22.7, ingress +126.3, top +11.7 (own); -2.8 (flat)
     - -15.5 (flat)
     - top +11.1 (own), -0.8 (flat)
     - 0
     - n/a
     - 42,173, 18,903 and 18,812
     - n/a
     - :doc:`w1_post_freeze_change`
   * - W2
     - top only, on the W1 partitions, slices aimed 12 ps later
     - f313dee (top), W1 partitions
     - final, flat timing
     - +12.3 (own), +4.7 (flat)
     - 0
     - +6.1 (own), +2.4 (flat)
     - 0
     - n/a
     - n/a
     - n/a
     - :doc:`w1_post_freeze_change`
   * - R24
     - make signoff, clean checkout, every level (--record)
     - f313dee
     - sign-off, scan, checks
     - slice +31.0, ingress +134.4, top +4.3; flat +4.7
     - 0
     - slice +12.9, ingress +13.1, top +12.1; flat +2.4
     - 0
     - 0 sign-off drc
     - 37,458, 15,623 and 11,569 (sign-off count)
     - 6,866, 2,403 and 1,295
     - :doc:`r24_whole_signoff`
   * - R25
     - make signoff --release, clean checkout, every level (release 1.0)
     - 0a7532c
     - sign-off, scan, checks
     - slice +31.0, ingress +134.4, top +4.3; flat +4.7
     - 0
     - slice +12.9, ingress +13.1, top +12.1; flat +2.4
     - 0
     - 0 sign-off drc
     - 37,458, 15,623 and 11,569 (sign-off count)
     - 6,866, 2,403 and 1,295
     - :doc:`r25_release`
   * - R26
     - make signoff --release, clean checkout, every level, bench of 5b74efa
     - c9fb7f8
     - sign-off, scan, checks
     - slice +31.0, ingress +134.4, top +4.3; flat +4.7
     - 0
     - slice +12.9, ingress +13.1, top +12.1; flat +2.4
     - 0
     - 0 sign-off drc
     - 37,458, 15,623 and 11,569 (sign-off count)
     - 6,866, 2,403 and 1,295
     - :doc:`r25_release`
   * - D2
     - drc draws on R25's layouts: slice seeds 1 and 2, top seeds 1 and 2
     - 0a7532c
     - drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 sign-off drc
     - n/a
     - n/a
     - :doc:`r25_release`
   * - E1
     - the ECO of release 1.1 on the routed release 1.0 partitions and top (development runs)
     - 0c6cea0 to 60e19f5
     - ECO stage, partial sign-off
     - ingress +115.4 (stage's own timing)
     - 0
     - n/a
     - 0
     - 0 router violations
     - slice +103/-51, ingress +115/-43
     - n/a
     - :doc:`e1_eco_release_1_1`
   * - R27
     - make signoff on the ECO configurations of release 1.1 (--record)
     - 164e6c6
     - sign-off, scan, checks
     - ingress +122.6; flat +5.7
     - 0
     - flat +2.3
     - 0
     - 0 sign-off drc
     - slice +103/-51, ingress +115/-43, top 0
     - n/a
     - :doc:`e1_eco_release_1_1`
   * - R28
     - make signoff SIGNOFF_FLAGS=--release on a clean checkout (release 1.1 candidate)
     - 8ca27ac
     - release 1.0 to GDS, ECO, sign-off, scan, checks, hand-off (with d8223df's check)
     - ingress +122.6; flat +5.7
     - 0
     - flat +2.3
     - 0
     - 0 sign-off drc
     - slice +103/-51, ingress +115/-43, top 0
     - n/a
     - :doc:`e1_eco_release_1_1`
   * - R29
     - make signoff (--record) with load isolation in the ECO stage; taken out again (c310ffb)
     - 68af40f
     - sign-off, scan, checks
     - ingress +136.3; flat +1.4
     - 0
     - flat -3.6 (FAIL)
     - 0
     - 0 sign-off drc
     - slice +103/-51, ingress +129/-43, top 0
     - n/a
     - :doc:`e1_eco_release_1_1`
   * - R30
     - release run of release 1.1: make signoff SIGNOFF_FLAGS=--release on a clean checkout, then make handoff
     - c310ffb
     - release 1.0 to GDS, ECO, sign-off, scan, checks, hand-off
     - slice +29.3, ingress +122.6, top +4.7; flat +5.7
     - 0
     - flat +2.3
     - 0
     - 0 sign-off drc
     - slice +103/-51, ingress +115/-43, top 0
     - n/a
     - :doc:`r30_release_1_1`
   * - SP1
     - spare stage trials on the routed release 1.1 levels (held wiring, legalization, fill, edge band)
     - 5472f8e to 9161b7e
     - spare stage to GDS, project's own timing
     - slice 33.0 (own timing, reference moved)
     - 0
     - unchanged
     - n/a
     - 0 (drt::check_drc on the ties)
     - +693, +330, +407
     - n/a
     - :doc:`sp1_spare_stage`
   * - R31
     - make signoff on release 1.2 (--record), then make spare-checks and make handoff
     - 9161b7e (records 4206633)
     - release 1.1 to the spare stage, sign-off, scan, checks, hand-off
     - slice +29.3, ingress +122.6, top +4.7; flat +5.9
     - 0
     - flat +12.0
     - 0
     - 0 sign-off drc
     - +693, +330, +407 (spares and ties)
     - n/a
     - :doc:`r31_release_1_2`
   * - D3
     - drc draws on R31's layouts, seeds 1 and 2 at every level
     - 4206633
     - drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the slice and the ingress; top see record
     - n/a
     - n/a
     - :doc:`r31_release_1_2`
   * - R32
     - release run of release 1.2: make signoff SIGNOFF_FLAGS=--release on a clean checkout
     - 4206633
     - layouts byte-equal to R31's, partitions signed off; the top's sign-off did not end in its session
     - slice +29.3, ingress +122.6
     - 0
     - slice +12.9, ingress +15.7
     - 0
     - 0 sign-off drc (partitions)
     - +693, +330 (spares and ties)
     - n/a
     - :doc:`r31_release_1_2`
   * - R33
     - release run of release 1.2: make signoff SIGNOFF_FLAGS=--release on a clean checkout, empty build
     - 8c8d4b2
     - releases 1.0 and 1.1 to GDS, spare stage, sign-off, scan, checks
     - slice +29.3, ingress +122.6, top +4.7; flat +5.9
     - 0
     - slice +12.9, ingress +15.7, top +12.1; flat +12.0
     - 0
     - 0 sign-off drc
     - +693, +330, +407 (spares and ties)
     - n/a
     - :doc:`r31_release_1_2`
   * - P5
     - probe of the full testbench (not kept): start latency of a packet from its eop cell at the pins, credit_init and bist_done timing at windows
     - 19b1313
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - interface specification, Grants and blocks (earliest start n+16 to n+26 by slice and length); 321, 79, 4 and 2 cycles as stated there
   * - R34
     - make signoff with --release and --record on a clean checkout, release 2.0 from the mended RTL
     - 19b1313
     - layouts; sign-off refused the two flags together; BIST netlist and flat timing checks failed
     - flat -4.5 (credit outputs)
     - -6.9 (flat)
     - n/a
     - 0
     - n/a
     - 29,847, 10,867 and 4,487 (synthesis)
     - n/a
     - :doc:`r34_r36_release_2_0`
   * - R35
     - recording runs (--only design, bench, size, placement, routing, power, slack, exceptions, constrained --record), make scan, make checks, make handoff
     - a189b88 (partitions as built at 19b1313)
     - sign-off figures, scan, checks, hand-off
     - slice +41.4, ingress +91.0, top +41.5; flat +19.8
     - 0
     - slice +9.5, ingress +13.7, top +10.6; flat +9.6
     - 0
     - n/a
     - 29,843, 10,867 and 4,487 (sign-off count)
     - n/a
     - :doc:`r34_r36_release_2_0`
   * - R36
     - release sign-off (--release) of every level on R35's layouts, partitions side by side, then the top
     - 8c98add (partitions), 9e0ae62 (top)
     - sign-off
     - slice +41.4, ingress +91.0, top +41.5
     - 0
     - slice +9.5, ingress +13.7, top +10.6
     - 0
     - 0 sign-off drc
     - 29,843, 10,867 and 4,487 (sign-off count)
     - n/a
     - :doc:`r34_r36_release_2_0`
   * - D4
     - drc draw --seed 1 on R35's layouts of the slice and the ingress, after R36
     - 9e0ae62
     - drc
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the slice (48 of 238 windows) and the ingress (36 of 98)
     - n/a
     - n/a
     - :doc:`r34_r36_release_2_0`
   * - R37
     - release run of 2.0: make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7 on a clean checkout with an empty build folder; every level laid out, signed off, scan and checks
     - 556090a
     - sign-off, scan, checks
     - slice +41.4, ingress +91.0, top +41.5; flat +19.8
     - 0
     - slice +9.5, ingress +13.7, top +10.6; flat +9.6
     - 0
     - 0 sign-off drc
     - 29,843, 10,867 and 4,487 (sign-off count)
     - n/a
     - :doc:`r37_release_2_0`
   * - D5
     - drc draws --seed 1 and --seed 2 at the top on R37's layouts, after R37; make handoff HANDOFF_RUN=R37
     - 556090a
     - drc, hand-off
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 in the top (250 of 1,248 windows a draw)
     - n/a
     - n/a
     - :doc:`r37_release_2_0`

Runs of the bench checks alone
------------------------------

M4 ran the sign-off command's lock, design, bench and mutant checks at commit 751a177 with the ten-run
bench, on the slice and on the top. The slice caught 29 of 30 mutants and 17 of 20 in control logic.
The survivors are listed as weaknesses of the bench. Mutant 4 changes only the order in which clients'
prefetches are served, which the specification leaves free. Mutant 90 lets the refill run during a
re-initialization, where every request term is already cleared. Mutant 93 hides a BIST mismatch, which
needs a faulty macro that the bench cannot make. Mutant 108 only matters with more than one message in
the register chain, which the ring controller never sends. The bench took 20.7 s in that run.

The top caught 29 of 30 and 15 of 20. Mutant 11 lets the ring half take a returning message whatever
its sequence bit. Since the access-outstanding flag of review row R2-4, no old response can be in the
chain when a new request goes out, so no run can show it. Mutants 92, 100 and 105 change the reset value
of a channel pipeline stage whose value is held or replaced before any output reads it. Mutant 101
changes only the order of prefetch lookups, and 107 writes one elastic-buffer bank during every BIST
cycle, which the engine's own writes hide. These are weaknesses of the bench, kept in view.

M5 ran the lock, design, bench, coverage and mutant checks on every level with the twelve-run bench of
commit d965a4c (outputs outside the build folder, SIGNOFF PARTIAL with those checks passing). The
bench adds ``random_queues``, in which the NPU model takes cells from the 256 queues in a random order,
and ``bist_fault``, two BIST runs with faults in the memory models. The mutants drawn were those of
R18. The slice caught 29 of 30 and 18 of 20 (17 before), the ingress 28 of 30 (27) and 18 of 20 (17),
and the top 29 of 30 and 15 of 20, as before. Line and branch coverage are 99.30 / 97.46% on the
slice, 100 / 100% on the ingress and 98.95 / 97.63% on the top.

``bist_fault`` catches slice mutant 93 (a BIST mismatch hidden), ingress mutant 16 (an element of the
bank engine starting at word 16) and ingress mutant 110 (the map engine never comparing). Equivalent at
the pins: slice 90 and 108, ingress 1, 2, 99 and 108, top 11, 92, 100, 105 and 107; each is argued from
the RTL in the bench's notes to this record (an order of addresses that is still March C-, values that
a clear or a reset window overwrites before use, a header that never follows a data beat). Slice 4 and
top 101 change only the order of prefetch picks and lookups, which moves the cycle of an S block but not
any client's block sequence; the specification gives no latency from eop to S, so the bench cannot
judge them, and they stay listed as weaknesses.

In random queue order the egress is 338.33 Gb/s (seeds 21, 31 and 41: 342.26, 330.08 and
326.64 Gb/s), below the 392 Gb/s target, against 400.08 Gb/s in the slice-interleaved order. The
elastic buffer stays nearly full (57.9 of 64 entries on average), and its head waits for a write-buffer
credit in 32% of cycles, because each slice's four credits take 10.8 to 12.8 cycles to return. With
eight write-buffer cells a slice, in a copy of the RTL only, the same run reaches 398.96 Gb/s. The RTL
is unchanged; the miss stands in the pending list (review row B-01).

The whole sign-off run R24 (commit f313dee, six write-buffer cells and the new refill order) drew the
mutants again from the changed RTL. The slice caught 28 of 30 (one proved equivalent) and 18 of 20, the
ingress 27 of 30 (one set aside) and 18 of 20 (one proved equivalent). Line and branch coverage are
99.54 / 97.82% on the slice and 100 / 100% on the ingress. The survivors, with the argument read from
the RTL and no better test written yet:

* Slice 5 (M5's mutant 4) sets a bit of the refill arbiter's mask at reset, and slice 19 changes the write buffer's
  wrap of the search order. Both change only the order of refill picks or of bank writes inside the
  write buffer, while every cell is still written before it retires in order, so the blocks at the
  ports are the same and only their timing moves.
* Slice 90 keeps the refill's lookups going through the initialization window, and slice 108 holds a
  register-chain flag of the slice's node. They are the mutants of the same numbers that M5 argued
  equivalent at the pins.
* Ingress 1, 2, 99 and 108 are the mutants that M5 argued equivalent at the pins.
* Ingress 3 holds the write enable of elastic-buffer bank 7 on. The bank then writes the entry at the
  tail every cycle, which is harmless until the buffer is full and the tail is the head. M5 caught it;
  with six write-buffer cells no run fills the 64 entries while a cell waits at the head, so the bench
  needs a run that does.

The top's run in R24 caught 29 of 30 (two proved equivalent) and 14 of 20, with line and branch
coverage of 99.11 / 97.86%. Mutants 11, 92, 100, 101, 105 and 107 are those that M5 argued
equivalent at the pins or left as weaknesses. Mutant 109 is new: it keeps row 146 of slice 1's
descriptor slots from ever closing, so a packet of slice 1 that ends in slot 146 would lose its end.
No run of the bench ended a packet of slice 1 in that slot, so the bench needs a run that ends a
packet in every slot of every slice. The
control draw stands exactly at its bar (14 of 20, at least 70%).


R25, the release run of commit 0a7532c, drew the same mutants from the same RTL and gave the same
counts at every level.

M6 ran the sign-off command's bench, coverage and mutant checks alone at commit 5b74efa (four jobs,
outputs outside the build folder, SIGNOFF PARTIAL with those checks passing) with three additions to
the bench. Every FIGURE line and the coverage are as in R24.

.. list-table::
   :header-rows: 1

   * - survivor of R24
     - now caught by
     - what the bench does
   * - top 109
     - ``errors``
     - ``close_every_slot``: the last client of each slice takes the four slots that no default region
       holds, and every client sends a start cell without an end into each slot of its region, so the
       next start closes it. All 1,024 slots end an errored packet once, against the reference model.
       The mutant fails at cycle 12,517 (slice 1, client 9, a data block where a terminate belongs).
   * - ingress 3
     - ``registers``
     - ``flood`` sends whole 64-byte cells, so the cells that waited at the head of the full elastic
       buffer are compared byte for byte. The mutant fails at cycle 14,199 (slice 0, a data block with
       the wrong payload).
   * - slice 19
     - ``burst``
     - ``held_bank_writes``: tiny packets on both lanes keep every refill read on bank 0, so the write
       buffer stalls, while a client with a three-slot region discards a packet and starts the next in
       the discarded packet's first slot. Two waiting entries then hold one slot and must reach every
       bank in order. The mutant fails at cycle 22,959 (a data block with the wrong payload).

The top now catches 29 of 30 and 15 of 20 in control logic, the slice 29 of 30 and 18 of 20, and the
ingress 28 of 30 and 18 of 20. Each new check was also seen to fail on a copy of the RTL with the
mutant made by hand, and to pass on the real RTL. The reading of slice 19 in R24 was wrong: by delaying
the writes of entries past the wrap, the mutant lets a newer entry of the same slot reach a bank before
an older one, and the older payload wins.

The survivors, with the argument read from the RTL and the interface specification:

* Top 11 drops the ring controller's sequence-bit check. A stale message can only come from a reset,
  and after a core reset every chain link has been in reset for at least 16 cycles while the ring half
  starts no request until four ring edges (over 30 core cycles) after the release.
* Top 92 and 100 reset the write-buffer credit pipes of slices 0 and 3 to 1. The stray pulses reach the
  ingress only in its first cycles out of reset, while ``cfg_clear`` holds its credits at six.
* Top 105 resets chain link 5 to all ones. Its value returns only while slice 3 is in reset, when no
  ring request is outstanding.
* Top 101 and slice 5 change only which client is looked up or refilled first after an idle cycle.
  Requests that stay are still served in turn, and no idle block inside a packet was seen.
* Top 107 writes elastic-buffer bank 6 in every BIST cycle. In every read cycle, and before and after
  the run, March C- drives the value that the word already holds, and a read and a write of one word at
  one edge return the old word, so a good memory still passes and a faulty one still fails.
* Slice 90 and 108, ingress 1, 2, 99 and 108 are the mutants that M5 argued equivalent at the pins:
  a lookup cleared by the 320-cycle window, a second message that the chain never carries, an address
  bit flipped for every operation alike (still March C-), a forward pulse that the slice drops under
  ``cfg_clear``, a reset value seen only while the slices' idle flags are still 0, and a register that
  samples an input held at 0.
