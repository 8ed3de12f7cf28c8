R31 and R33: release 1.2, spare cells in the base layers
========================================================

Release 1.2 adds spare clusters to the base layers of the routed release 1.1 levels (plan, "Spare
cells"). Run R31 was ``make signoff`` in the project's working tree at commit 9161b7e and the
commits up to 4206633 (scripts and records only; the stage, the checks' inputs and the sign-off
configurations are those of 9161b7e), with the layouts of the stage that SP1 describes. It recorded
the sign-off figures of the three spare configurations in ``runs/signoff.csv`` (commit 4206633) and
ran the scan shift simulation and the project's checks. The BIST netlist check failed in R31, since
the patched copy of the sources held the spare configurations as well as release 1.0's and named two
model paths for one macro; with the copy leaving them out (4206633) ``make spare-checks`` passed on
the same layouts. The release run R32, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
4206633 with an empty build folder, was started at 01:42 UTC. It rebuilt releases 1.0 and 1.1 and the
spare stage, its three spare DEFs equalled R31's byte for byte, and its sign-off under the release
bars passed at both partitions with every recorded figure equal, but the session ended before the
top's sign-off did. The release run R33 repeated it on a clean checkout of 8c8d4b2 (records and
documents only beyond 4206633) with an empty build folder on another machine, from 09:40 to 12:11
UTC, and passed at every level and in every check::

    SIGNOFF PASS bsar_slice_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bsar_ingress_spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bsar_top_spare: 30 passed; not applicable: lock, antenna, rebuilt, faults
    make signoff: every level and every check passed

The record check passed at each level (27, 26 and 27 figures within 2% of ``runs/signoff.csv``), and
the figures of R33 equal R31's in the table below (setup +29.3, +122.6 and +4.7 ps, hold +12.9, +15.7
and +12.1 ps, flat +5.9 and +12.0 ps). The lock check had nothing to compare in the clean checkout (N/A);
R31 ran it in the working tree.

Sign-off
--------

::

    SIGNOFF PASS bsar_slice_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsar_ingress_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bsar_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       7 of 7 items passed, 36 s
            note: clock_tree: frozen.except allows 30 changes        (ingress: its 30 spare flops)
    PASS  goals        7 of 7 items passed, 0 s

Every goal held: no cell of release 1.1 moved, changed size or was removed at any level, cells added
were 693, 330 and 407 (the plan's spares and ties exactly), and the bench's ring named all 25 macros.

Checks
------

Scan shift passed through every chain (slice 40 chains, 325 cycles a pass; ingress 16, 301; top 72,
325, four passes), since the spares join no chain. The four-state reset check, the memory read paths
(25 macros, 2,592 read-data pins, each into one flop), BIST on the routed netlists (3,023 cycles, the
stuck bit of ``u_slice2/g_bank[1].u_sram/u_macro`` named alone over the ring), the targets and flat
timing passed (``make spare-checks``, after 4206633). The spare reach check passed at every level and
failed on the top without cluster c029 (89.8 um against 65)::

    SPARE reach bsar_top XOR2x1 58.94 <=65 PASS worst hold7737 at (632.313, 0.135)
    SPARE count bsar_slice clusters 63 spares 567 ties 126 logic 37504 share 1.51%
    utilization bsar_slice 54.6% of 23095 um2, 55.0% with 693 spare and tie cells
    FLAT func slow 5.9 0.0 29.0 0.0 | -6.8 +0.0 +0.0 +0.0 PASS
    FLAT func fast 216.5 0.0 12.0 0.0 | -5.2 +0.0 +5.9 +0.0 PASS

drc ran two more draws (``--seed`` 1 and 2, run D3) at each partition, and both passed. With the
sign-off's own draw the slice's three draws read 104 of its 238 windows and the ingress's 64 of 98.
The top's two draws were started at 01:42 UTC beside R32; see the run table for their outcome.

Before and after
----------------

Release 1.1 is the release run R30, release 1.2 the run R31 and ``make spare-checks``. Setup is at SS,
hold at FF, both from the sign-off command; power and leakage on the bench's workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.1 (R30)
     - release 1.2 (R31)
   * - spares by type, each level
     - none
     - per cluster 2 INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, SDFHx1; slice 63 clusters, ingress 30, top 37
   * - spares, tie cells
     - none
     - slice 567, 126; ingress 270, 60; top 333, 74
   * - utilization without, with spares
     - slice 54.6%, ingress 53.5%, top 84.2%
     - slice 54.6%, 55.0%; ingress 53.5%, 54.0%; top 84.2%, 84.3%
   * - setup
     - slice +29.3, ingress +122.6, top +4.7 ps
     - slice +29.3, ingress +122.6, top +4.7 ps
   * - hold
     - slice +12.9, ingress +15.7, top +12.1 ps
     - the same
   * - flat setup, flat hold
     - +5.7, +2.3 ps
     - +5.9, +12.0 ps
   * - setup into the macro inputs
     - slice 58.9, ingress 193.8 ps
     - slice 58.8, ingress 193.8 ps
   * - static IR drop
     - slice 0.203%, ingress 0.331%, top 1.576%
     - the same
   * - SLVT share
     - slice 2.2%, ingress 1.5%, top 5.7%
     - the same
   * - power, leakage
     - slice 35.704, 0.53269 mW; ingress 67.862, 1.16500 mW; top 215.171, 0.00827 mW
     - slice 35.705, 0.53276 mW; ingress 67.862, 1.16503 mW; top 215.177, 0.00832 mW
   * - nets routed by the stage
     - ECO: slice 346, ingress 336, top 2
     - slice 126, ingress 60, top 74 (the tie nets alone)
   * - drc windows read
     - slice 48 of 238, ingress 36 of 98, top one draw
     - slice 104 of 238, ingress 64 of 98 over three draws

Figures that moved
------------------

No setup or hold figure of a level ended worse than release 1.1's at the digits of the table, but
some did below it, and the record gives each with its path and cause.

* Ingress setup, +122.639 to +122.599 ps. The worst path is the same (``u_regs.counter[2][0]`` to
  ``u_regs.counter[2][31]``). The counter's QN net gained 0.005 fF and the clock nets of launch and
  capture up to 0.005 fF each, from the tie wires that now run beside them. Not fixed: moving a tie
  off that net would take a keep-out around the near-critical nets, which the stage does not have.
* Setup into the slice's macro inputs, 58.9 to 58.8 ps, by the same kind of coupling on the bank
  address path. Not fixed.
* Power rose by the spares' leakage and the tie wires' switching of their neighbours: 1 uW in the
  slice, 0.6 uW in the ingress and 6 uW at the top, against 35.7 to 215.2 mW.
* Flat hold at FF rose from +2.3 to +12.0 ps on the same path (``u_credit_mgr.credit_client[5]`` to
  its port). The output budget's reference register, the one nearest the mean clock arrival of all
  the registers read flat, moved to another register whose arrival is 9.6 ps earlier, after the tie
  wires changed the extracted capacitance of 196 of the slice's clock nets by up to 0.03 fF. The
  figure is better, but it shows how far the reference can move on changes this small: R29 moved it
  the other way by 5.9 ps.

The stage's own timing (``final_timing.txt``) read the slice's worst input path 0.8 ps worse, since its
single reference register moved the same way; the sign-off command, which picks its reference in
its own session, read the same +29.3 ps as release 1.1.

Not run or not read
-------------------

* No run read every drc window. The top's two extra draws (D3) did not end in their session and were
  not run again.
* ``make handoff`` ran on R31's layouts, not on R33's; the layouts are the same by the byte-equal DEFs
  of R32.
