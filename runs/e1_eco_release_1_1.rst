E1: the ECO of release 1.1 on the routed release 1.0 levels
===========================================================

Release 1.1 adds a BIST fail flag per macro to each partition's register node (plan, "Changes after
release 1.0"). The change was made as an ECO on the routed release 1.0 databases, which ``make`` rebuilt
from the unchanged RTL on a clean build folder (commit 2187464's layouts; every DEF and netlist equal
to R26's by checksum). These are the development runs of the ECO stage, before the recorded run R27.

Finding the changed cones
-------------------------

The patched RTL was synthesized with the release's own script. A first comparison of the two netlists
by the structure of each end point's fan-in cone marked 6,253 end points of the slice as changed, with
17,133 gates to copy: synthesis had restructured shared logic all over the partition, although only
the BIST engine and the read decoder changed in the RTL. Structure is the wrong measure, so
``scripts/eco_cones.py`` now compares function. Both netlists are flattened with the layout's instance
names and simulated on 65,536 random patterns of the register, macro and port outputs (which keep their
names through synthesis), twice with different seeds, using the cells' Liberty functions. An end point
whose function differs, or which is new, gets its cone copied::

   slice:   end points changed: 8, new registers: 4, gates copied: 99
   ingress: end points changed: 18, new registers: 9, gates copied: 106

The changed end points are exactly the new fail flags and the low bits of each node's hold register
(``u_cfg_node.hold_data_q[3:0]`` in the slice, ``u_node.hold_data_q[8:0]`` in the ingress), as the RTL
change predicts. A random comparison could miss a change that needs a rare input; the sign-off's
equivalence checks (equiv against the patched synthesis, rtl against the patched RTL) prove the ECO'd
netlists in full, and both passed at both partitions.

The ECO stage
-------------

``flow/eco/eco_level.tcl`` runs in the flow's own session on a copy of the routed database. It removes
the fillers, starts an incremental global route, creates the copied gates and the new registers (the
scan twins of their synthesized flops, on the clock leaf and scan enable of a register of their own
cone, inserted into that register's chain just ahead of it), rewires the changed end points and sweeps
the gates that fed only the old cones. The new cells are legalized with every other cell locked, the
touched nets lose their wires and are routed again, and the fillers go back::

   slice:   ECO: 103 cells added, 4 of them registers; 51 dead gates swept; 251 nets to route again
   ingress: ECO: 115 cells added, 9 of them registers; 43 dead gates swept; 261 nets to route again

Detailed routing ended with no violation at both partitions in under a minute. The stage's own timing
(extracted, six scenes) stayed at or above the frozen figures except the ingress's setup at SS, 115.4
against 132.2 ps: the new read decoder loads the outputs of ingress counter 2, whose 32-bit increment
is that partition's worst path after the ECO (``u_regs.counter[2][0]`` to ``counter[2][31]``). No
timing repair was needed. The scan shift simulation of all three ECO'd levels passed with the new chain
lists (slice 40 chains, 325 cycles a pass; ingress 16, 301; top 72, 325).

Failures on the way
-------------------

* The first top ECO stopped on its own check that each partition's new abstract equals the frozen one:
  the abstracts' obstructions follow the partitions' own wires, which the ECO routed again. The check
  now compares pins, outline and site only, and the top's drc and lvs on the merged GDS judge the rest.
  It then stopped again on the ingress: a copied cone read ``core_rst_n`` from the port's own net, whose
  wire was routed again, and the pin shape in the abstract grew by 0.036 um. A cone now reads an input
  port behind the port's buffer, as the frozen logic does, and the port's net is not touched.
* The first partition sign-off runs failed parasitics (17 nets of the slice and 30 of the ingress with
  no wires in the DEF) and power (a parasitics net not found). The new registers had been created with
  unescaped brackets in their names, which DEF and SPEF read as bus indexes, so the nets on their pins
  lost their wires in the DEF. Their names are now escaped as the netlist's are, and the ingress then
  passed every check but the bench figure that the test patch adds.
* The first run of the project's checks on the ECO'd layouts failed the top's targets and flat timing,
  whose scripts read partition views from ``build/`` relative to the project root: the checks run from
  the patched copy, whose ``build`` is now a link to the ECO's build folder.

* The first whole ``make signoff`` on the ECO (its partitions and top recorded as the first run of
  R27, stopped after the top) failed three checks. The gate-level runs of ``bist`` and ``bist_fault``
  failed at both partitions: the sign-off flattens a partition's netlist and puts ``u_`` in front of
  each flattened instance name (``u_g_bank[0].u_sram.u_macro``), so the memory models' path match took
  no planted fault. The models now also accept a component with ``u_`` in front, and gatesim passed
  24 of 24 at each partition with that fix. The top's lvs found a short, and its routing check a short
  and a V4 cut-spacing fault, between the top's ``net2578`` and a wire that the slice ECO had routed
  0.8 um inside slice 2's north edge on M5, where the frozen abstract had left the layer free for the
  top. The top's frozen check stopped as well, because the top's DEF was the frozen DEF byte for byte.
  The top now routes again the nets that touch an obstruction that the new abstracts add
  (``scripts/eco_top_conflicts.py`` places the 23 new slice shapes and 9 new ingress shapes at every
  instance and finds ``net2578`` and ``_02381_``), around temporary copies of those shapes, with no
  cell placed or sized (``flow/eco/eco_top.tcl``). Its routing had no violation, and its own timing
  at SS stayed at +12.7 ps of setup (flow's view, release 1.0: +12.3 ps).

Flat timing on the ECO'd levels
-------------------------------

Flat setup at SS is +4.7 ps as in release 1.0. Flat hold at FF reads +2.3 ps against 1.0's +2.4 ps, on
the same path: ``u_credit_mgr.credit_client[5]`` to the ``credit_client[5]`` port, whose budget counts
from the latest register clock of the design, in slice 3. That clock now arrives 0.2 ps later
(``u_slice3/u_wbuf.g_entry[0].data_q[371]``, 523.5 against 523.3 ps), and the slice's views give a mean
register arrival 0.13 ps later at FF and 0.26 ps later at SS. Only four clock nets of the slice changed
their wires (the three leaves that took the new flops and one neighbour that the router moved), and the
latest register is on none of them, so the shift comes from the extraction of unchanged clock wires
beside the rerouted nets rather than from the tree's own wires. We did not trace it further. A fix would
have to change the slice's frozen clock tree or the top's own credit outputs, which the frozen tables
of the ECO keep, so it stands as a loss of 0.1 ps.

R27: make signoff on the ECO
----------------------------

R27 is ``make signoff`` (with ``--record``) on commit 164e6c6, on the build folder of these runs. Every
ECO configuration passed, and every check on the ECO'd layouts::

   SIGNOFF PASS bsar_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsar_ingress_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsar_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS scan shift of bsar_slice: 40 chains, 325 cycles a pass, 1 passes
   PASS scan shift of bsar_ingress: 16 chains, 301 cycles a pass, 1 passes
   PASS scan shift of bsar_top: 72 chains, 325 cycles a pass, 4 passes
   FLAT func slow 5.7 0.0 29.0 0.0 | -7.0 +0.0 +0.0 +0.0 PASS
   FLAT func fast 216.8 0.0 2.3 0.0 | -4.9 +0.0 -3.8 +0.0 PASS
   checks: 0 failed

The ingress's sign-off setup at SS fell from +134.4 to +122.6 ps: its worst path is now the increment of
counter 2, whose first bit also drives the copied read decoder. A buffer ahead of the new loads would
take this back; it was not added, and the figure stays a loss of 11.8 ps with 122.6 ps to spare. The
frozen tables held (slice and ingress: 6 of 6 with the swept cells listed; top: 8 of 8, two nets routed
again). Not run: the release bars from a clean checkout (R28 was started on commit ad05447 and had not
finished when this record was written), and drc reads only the command's sample of windows.

R28: the release run of the ECO
-------------------------------

R28 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6`` on a clean checkout of commit 8ca27ac
with an empty build folder (15:14 to 17:10). It rebuilt release 1.0's levels, applied the ECO, and
passed at every level under the release bars, with every figure equal to R27's record::

   SIGNOFF PASS bsar_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_ingress_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bsar_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS scan shift of bsar_slice: 40 chains, 325 cycles a pass, 1 passes
   PASS scan shift of bsar_ingress: 16 chains, 301 cycles a pass, 1 passes
   PASS scan shift of bsar_top: 72 chains, 325 cycles a pass, 4 passes
   FLAT func slow 5.7 0.0 29.0 0.0 | -7.0 +0.0 +0.0 +0.0 PASS
   FLAT func fast 216.8 0.0 2.3 0.0 | -4.9 +0.0 -3.8 +0.0 PASS
   checks: 0 failed
   make signoff: every level and every check passed

``make handoff`` on R28's layouts then stopped on its own check that the top's database holds the
partitions' abstracts as handed over: the ECO'd top keeps the frozen abstracts (slice: 49,817
obstructions) while the ECO'd slice's LEF has 49,814. The check now holds outline and pins to the
handed-over LEF, and adds each handed-over obstruction that the database lacks before the top's
abstract is written (commit d8223df); with it, the hand-off of R28's layouts passed, pin orders
included (slice: 31 obstructions added, 34 frozen ones kept; ingress: 47 and 29).

R29: load isolation, tried and taken out
----------------------------------------

R27's ingress lost 11.8 ps of setup to one new load on the first bit of counter 2 (QN: 4 loads and
3.1 fF in release 1.0, 5 loads and 5.0 fF after the ECO, 112.7 against 125.4 ps). Commit 68af40f made
the ECO stage read the setup slack of every driver of the frozen layout before the edits, and give
the new loads of each frozen net within 50 ps of the level's worst setup slack a buffer (``BUFx2``) of
their own, beside the driver. The ingress got 14 such buffers for 26 loads, the slice none, so its ECO
was R27's byte for byte. A first version placed each buffer among its loads, which left the frozen
net a longer wire.

R29, ``make signoff`` (recording) on commit 68af40f in the development build, passed every sign-off
configuration: the ingress's setup at SS rose to +136.3 ps (release 1.0: +134.4) and its hold at FF to
+16.0 ps. The project's flat timing check failed, though::

   FLAT func slow 1.4 0.0 29.0 0.0 | -10.2 +0.0 +0.0 +0.0 PASS
   FLAT func fast 215.4 0.0 -3.6 -6.6 | -6.3 +0.0 -9.6 -6.6 FAIL
   checks: 1 failed

The failing path is the one that held flat hold at +2.3 ps, from ``u_credit_mgr.credit_client[5]`` to
the ``credit_client[5]`` port, with the same data arrival (510.0 ps). The port's budget counts from the
one register clock pin of the whole design that lies nearest to the mean arrival at every corner. The
register means per level stayed within 0.1 ps, but the pick moved from
``u_slice3/u_wbuf.g_entry[0].data_q[371]`` (523.5 ps, 23.8 ps of clock path shared with the credit
flop) to ``u_slice1/u_prefetch.g_client[5].g_word[2].word_q[68]`` (524.9 ps, 19.3 ps shared), so the
required time rose by 5.9 ps. Flat setup fell from +5.7 to +1.4 ps with it. A release run on commit
406abbf, started before the checks had finished, was stopped after ten minutes, and commit c310ffb takes the isolation and R29's
figures out again: the ECO stage is R27's and R28's.

The ingress's setup loss therefore stays. A fix that keeps flat timing would have to hold the flat
check's reference register, or give the credit outputs more than the 2.4 ps of flat hold that release
1.0 left them, and both change the frozen top.

Losses against release 1.0 and their causes
-------------------------------------------

These figures of R28 (the release run of these layouts) are worse than release 1.0's (R25):

* Ingress setup at SS, +122.6 ps against +134.4: counter 2's increment, loaded by the copied read
  decoder (above).
* Flat hold at FF, +2.3 ps against +2.4: slice 3's register that the credit outputs' budget counts
  from arrives 0.2 ps later (above).
* Slice setup at SS, +29.3 ps against +31.0, on the same path from ``fwd_data[267]`` to
  ``u_input.fwdo_data[267]``, whose cells and delays are unchanged. The port's budget counts from the
  register clock pin that the sign-off command's SDC helper picks as the one nearest to the slice's
  mean clock arrival at every corner. The mean moved by 0.13 ps at FF and 0.26 ps at SS, and the pick
  moved from ``u_prefetch.g_client[5].g_word[2].word_q[51]`` (0.3409 ns at SS) to
  ``u_prefetch.g_client[0].g_word[2].word_q[107]`` (0.3427 ns), so the budget starts 1.8 ps later at
  SS. The mean moved because the extracted load of 105 unchanged clock nets changed by up to 0.5 fF
  (the root net ``net6090`` by 0.1 fF), through the rerouted signal nets beside them: the ECO changed
  the wires of only four clock leaves.
* Setup into the slice's macro inputs, +58.9 ps against +59.7, on the same path from
  ``u_wbuf.select[2]`` to ``g_bank[0].u_sram/u_macro/wd_in[14]``: the unchanged OR gate ``_30003_`` is
  0.7 ps slower and the clock root 0.2 ps, through the extracted load of unchanged nets beside rerouted
  ones.
* Setup into the ingress's macro inputs, +193.8 ps against +196.3, on the same path from
  ``u_map.sweep_pending`` to ``u_map.u_map/u_macro/addr_in[1]``: a copied cone loads the flop's output
  (by hand on R29's layout, whose cone is the same: the flop is 3.9 ps slower than in release 1.0).
* Top IR drop, 1.576% against 1.575%, and power on the workload, 215.17 against 215.12 mW, from the
  partitions' added cells.

We tried to keep the rerouted nets off the clock wires with a non-default rule of twice the layers'
spacing on the 248 rerouted signal nets of the slice. The router then moved 1,626 nets instead of
192, among them nine root and trunk nets of the clock tree, whose loads rose by up to 3.5 fF. That is
worse, and the rule was taken out again before any recorded run. Holding the frozen wires (as special
nets, in a session of their own) would be the next step; it was not tried.
