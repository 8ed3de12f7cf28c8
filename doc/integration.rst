==========================
Bhaktapur-SAR integration
==========================

Bhaktapur-SAR is delivered as one hard block (``bsar_top``) that contains two hardened partitions, the
ingress (``u_ingress``) and four instances of the slice (``u_slice0`` to ``u_slice3``). It is a 5:1 strip
placed between the NPU's packet memory to the north and the FlexE shim to the south, and the NPU carries
four of them, one for each 400G FlexE group. The ports, formats and registers are specified in the
Bhaktapur-SAR interface specification, the structure is derived in the Bhaktapur-SAR plan, and the
budgets of each partition's ports are listed in the Bhaktapur-SAR partition budgets.

These notes describe release 2.0, which lays every level out again from RTL that holds release 1.1's
BIST result per macro (section "BIST result by macro") and mends five faults: the 66b sync header,
a started packet that could run dry, a stale block at a re-initialization cut, and two reset edges
that reached ordinary flops. Of these, a neighbour sees the sync header (data blocks 2'b10, control
blocks 2'b01), the ring handshake during a ring reset (``ring_in_ready`` and ``ring_out_valid`` are 0
from the third ring edge after ``ring_rst_n`` falls, see the reset table below) and the credit port, which is now 0 in
every cycle in which ``credit_init`` is 1. The outlines, pin orders, port budgets and the floorplan
are those of releases 1.0 and 1.1, so figures of the floorplan and the pins that name R25 or R30 hold
for release 2.0 as well. Timing figures are release 2.0's, from its release run R37 (commit 556090a),
whose layouts equal those of the recording runs R35, unless a row names another run. Releases 1.1 (an ECO of
1.0) and 1.2 (spare cells added to 1.1) are built only at commit 8c8d4b2.

Views
=====

``make handoff`` (after ``make final``, which ``make signoff`` runs) reads the routed levels and
writes every view into ``build/handoff/``, one folder for each level, and then reads every file back
with the open OpenROAD,
as a neighbour's tools will: the abstracts and models, each netlist linked with its SPEF at each
corner and each mode's constraints, and the pin orders placed by a stand-in neighbour. Nothing is
rebuilt on the way. ``HANDOFF_RUN`` names the layout run, which the manifest records.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - files
     - made from
   * - GDS
     - ``bsar_top.gds``, ``bsar_slice.gds``, ``bsar_ingress.gds``
     - the top's final GDS with the partitions' layouts merged into it, and each partition's own final
       GDS
   * - LEF abstract
     - ``bsar_top.lef``, ``bsar_slice.lef``, ``bsar_ingress.lef``
     - the routed top, its pin shapes completed from its GDS, and each partition's views from
       ``make final``
   * - Liberty SS, TT and FF
     - ``<level>_slow.lib``, ``<level>_typical.lib``, ``<level>_fast.lib``
     - the routed top, one corner a session with the partitions timed by their own models of that
       corner, from the functional constraints without the input driving cells; each partition's
       from ``make final``
   * - Verilog netlist
     - ``<level>.v``
     - each level's routed netlist
   * - SPEF
     - ``<level>_slow.spef``, ``<level>_typical.spef``, ``<level>_fast.spef``
     - each level's extraction of its routed layout
   * - SDC
     - ``<level>_func.sdc``, ``<level>_bist.sdc``, ``<level>_shift.sdc``
     - ``constraints/<level>/``, one file for each mode of each level
   * - scan chains
     - ``<level>_scan_chains.txt``
     - each level's chain list as stitched: every chain's ports, clock and length, then its flops from
       scan-in to scan-out
   * - pin orders
     - ``pins/npu_north_pins.csv`` and ``.tcl``, ``pins/shim_south_pins.csv`` and ``.tcl``
     - the routed top's DEF. They must equal the committed ones in ``handoff/``, which the NPU and the
       shim place their own pins from
   * - manifest
     - ``MANIFEST.csv``
     - every file with its level, view, corner or mode, source, layout run, commit and checksum, and
       whether its figures are estimates

The pin orders give each pin's name, direction, layer, centre and size in the block's own frame. The
``.tcl`` form places the partner pins on the neighbour's facing edge, on the same track, layer and
width, once the neighbour sets the x of the block's west edge in its own frame.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - layout
     - outline (um)
     - rows
   * - top
     - R25
     - 775.71 x 157.14
     - 582
   * - slice
     - R25
     - 165.132 x 139.86
     - 518
   * - ingress
     - R25
     - 63.18 x 139.86
     - 518

The partitions stand in one row, west to east slice 0, slice 1, the ingress, slice 2 and slice 3,
5.4 um above the south edge (one pitch of the M5 and M6 straps), where the shim ports' buffers stand,
and the east slice flush with the east edge. In R25 the west channel is 12.00 um wide, the channels
between the partitions 9.97 to 10.02 um, the north channel 11.86 um and the gap at the east edge
0.01 um. Slices 2 and 3 are placed mirrored (MY), so their west edge faces the ingress.

Every bus is placed bit by bit, lowest bit first, spread evenly over a stretch of one edge, and tracks
beside supply straps that run to the edge are skipped. Buses that meet across a channel use the same
stretch and layer, so their bits face each other on the same track.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 12 8 48 32

   * - edge
     - layer
     - ports, in order
     - stretch (R25)
   * - west, south to north
     - M4
     - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``, ``ring_clk``, ``scan_in_top``, ``scan_out_top``,
       ``bist_start``, ``bist_done``, ``bist_fail``, ``scan_in_ingress``, ``scan_out_ingress``,
       ``scan_in_slice``, ``scan_out_slice``, ``scan_sel``, ``test_mode``, ``scan_en``, ``core_rst_n``,
       ``core_clk``
     - 2 um from either corner. The ring stays at the south end beside its controller, and the core
       clock, reset, scan and BIST pins at the north end, where the north channel carries them
   * - north
     - M5
     - ``cell_valid``, ``cell_header``, ``cell_data``
     - each pin straight above the ingress pin of its net, x = 362.84 to 424.86
   * - north
     - M5
     - ``credit_valid``, ``credit_client[4:0]`` west of the ingress, ``credit_client[5]``,
       ``credit_count``, ``credit_buf``, ``credit_init`` east of it
     - within 6 um of the ingress's edges, x = 356.32 to 361.79 and 426.01 to 431.48
   * - south
     - M5
     - ``grant<s>_valid``, ``grant<s>_client``, ``block<s>_valid``, ``block<s>_data``, reversed for
       slices 2 and 3
     - under slice s, leaving 10% of its width at either end: x = 28.52 to 160.57, 203.68 to 335.72,
       452.03 to 584.08 and 627.13 to 759.18

The committed pin orders in ``handoff/``, which ``make handoff`` regenerated unchanged from R25's
routed top and again from R30's, hold 558 north pins, all on M5 at x = 356.316 to
431.484 um, and 576 south pins on M5 at x = 28.524 to 759.180 um.

Slice (as placed in R0)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - edge
     - layer
     - ports, in order
     - stretch
   * - east (ingress-facing)
     - M4
     - ``fwd_valid``, ``fwd_head``, ``fwd_data``
     - 20% to 98% of the height
   * - west
     - M4
     - ``fwdo_valid``, ``fwdo_head``, ``fwdo_data``
     - 20% to 98% of the height
   * - north, west half
     - M5
     - ``scan_in``, ``cfg_in_valid``, ``cfg_in_data``, ``bist_mode``, ``bist_start``, ``cfg_clear``,
       ``core_rst_n``, ``slice_id``
     - 5% to 48% of the width
   * - north, centre
     - M5
     - ``core_clk``
     - 49% to 51%
   * - north, east half
     - M5
     - ``fwd_credit``, ``rel_valid``, ``rel_client``, ``rel_count``, ``bist_done``, ``bist_fail``,
       ``bist_idle``, ``cfg_out_valid``, ``cfg_out_data``, ``scan_en``, ``test_mode``, ``scan_out``
     - 52% to 95% of the width
   * - south
     - M5
     - ``grant_valid``, ``grant_client``, ``block_valid``, ``block_data``
     - 10% to 90% of the width

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - edge
     - layer
     - ports, in order
     - stretch
   * - west
     - M4
     - ``fwd_west_valid``, ``fwd_west_head``, ``fwd_west_data``
     - 20% to 98% of the height
   * - east
     - M4
     - ``fwd_east_valid``, ``fwd_east_head``, ``fwd_east_data``
     - 20% to 98% of the height
   * - north
     - M5
     - ``cell_valid``, ``cell_header``, ``cell_data``, ``core_clk``
     - the whole edge, 0.5 um from the corners
   * - north, west end
     - M3
     - ``scan_in``, ``cfg_in_valid``, ``cfg_in_data``, ``bist_mode``, ``bist_start``, ``cfg_clear``,
       ``core_rst_n``
     - first 12% of the width
   * - north, east end
     - M3
     - ``fwd_credit``, ``rel_valid``, ``rel_client``, ``rel_buf``, ``bist_done``, ``bist_fail``, ``bist_idle``,
       ``cfg_out_valid``, ``cfg_out_data``, ``scan_en``, ``test_mode``, ``scan_out``
     - last 12% of the width

The strip signals of the ingress use M3 because M5 on its north edge is full with the 546 pins of the cell
bus and the clock. The forward-bus feedthrough outputs of slices 0 and 3 lead nowhere and are left
unconnected in the top.

Timing at the pins
==================

The top's port budgets are the specification's and count from the mean clock arrival at the block's
registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load on every port. The partitions' own
budgets are listed in the Bhaktapur-SAR partition budgets, and they matter to integration only if a
partition is reused on its own.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - modes
     - budget
   * - ``cell_*`` in
     - func, bist
     - 400 ps
   * - ``credit_*`` out
     - func, bist
     - 450 ps
   * - ``grant<s>_*`` in
     - func, bist
     - 470 ps
   * - ``block<s>_*`` out
     - func, bist
     - 420 ps
   * - ``ring_in_*``, ``ring_out_*``
     - func, bist
     - 40% of the ring period (3,200 ps)
   * - ``bist_done``, ``bist_fail`` out
     - func, bist
     - 40% of the core period (376 ps)
   * - ``scan_*``
     - func, bist
     - 94 ps (the tester moves them only in shift)
   * - ``core_rst_n``, ``ring_rst_n``, ``bist_start``
     - func, bist
     - asynchronous, bounded at one core period, no hold
   * - every port
     - shift
     - 40% of 10 ns (4,000 ps)

In R37 the top's sign-off, with the partitions timed by their models, met these with +41.5 ps of
setup at SS and +10.6 ps of hold at FF. Flat timing across the levels, every level's routed netlist
with its own parasitics, gave +19.8 ps of setup at SS and +9.6 ps of hold at FF (``make checks`` in
R37). The credit outputs are gated by ``credit_init``, whose flop the top's layout places
and sizes with 100 ps of margin beyond the credit budget (constraints, layout only), because flat
timing counts that budget from another register's clock than the top's own timing does. The
neighbours' sides of the grant, cell and credit buses have no margin beyond their budgets.

Clocks and resets
=================

``core_clk`` (1.0625 GHz, 0.941 ns) and ``ring_clk`` (125 MHz) enter on the west edge and are
asynchronous to each other. In scan shift both run at 100 MHz. The block has its own clock trees, so
integration delivers each clock to its pin only. The worst clock-pin slew at TT was 26.3 ps in the top,
31.4 ps in the slice and 32.0 ps in the ingress in R30, as in R25.

Both resets are active low and may be asserted asynchronously, and each is synchronized inside into
both clock domains. ``core_rst_n`` must stay low for at least 16 core cycles and ``ring_rst_n`` for at
least 4 ring cycles. At power-up both must be asserted together for at least 8 ring cycles with both
clocks running. Either reset can be asserted alone, at any time, also in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - what it does
   * - ``core_rst_n``
     - ``credit_init`` rises at the first core edge, and the NPU must stop sending within 32 cycles and
       void its credits. The partitions see the reset seven core cycles after the pin falls, so grants in
       the first eight cycles still get blocks from the state before it. Every core flop returns to its
       reset value (registers, counters, datapath, credit manager and the core half of the ring
       controller), and a BIST run is aborted. The queue map is swept to invalid after the release, and
       ``credit_init`` falls 328 core cycles after ``core_rst_n`` rises. The ring domain runs on:
       ``ring_in_ready`` stays 1, and every request from two ring edges after the fall until four after
       the rise is answered at once with an error
   * - ``ring_rst_n``
     - the ring half of the controller is cleared. ``ring_in_ready``, ``ring_out_valid`` and a request
       taken at the first and second ring edges after the fall behave as the interface specification
       states (section "Ring reset alone"): they are 0 from the third edge until four ring edges after
       the release, a request taken at the first edge is carried out and one taken at the second is not,
       and neither is answered. A response that was offered is lost, and an access already in the core
       chain completes there and its response is dropped. Traffic,
       credits and every register of the core domain are not affected

``bist_start`` is synchronized inside and acts on a rising edge, so a pin held high through a core
reset starts nothing. It is a static pin, and its path is bounded at one core period. ``bist_done``
and ``bist_fail`` are levels.

Modes and test access
=====================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - mode
     - pins
   * - ``func``
     - ``scan_en``, ``test_mode`` and ``scan_sel`` at 0, scan inputs at 0, ``bist_start`` at 0 or
       static
   * - ``bist``
     - as func. A run is started from the ring (CONTROL bit 0 of the top node) or by a rising edge on
       ``bist_start``, and the block switches the collars itself
   * - ``shift``
     - ``scan_en`` and ``test_mode`` at 1, both clocks at 100 MHz from the tester

The block has full scan with clock gating, and ``scan_en`` is also the test enable of every clock gate.
Outside test mode the top holds the partitions' scan inputs and the ``scan_out_slice`` and
``scan_out_ingress`` pins at 0. Each level
has its own chains, stitched by location after placement, and no chain mixes the two clocks. The chain
figures below come from the chain lists of R30's layouts, whose scan shift R30 simulated on the routed
netlists. The ECO put each new flop into the chain of a register of its own cone, just ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - level
     - chains
     - flops a chain
     - connection
   * - slice
     - 40
     - 282 to 285 (11,309 flops)
     - ``scan_in_slice`` feeds all four slices, so one pattern set serves them; ``scan_sel`` (0 to 3)
       picks the slice that drives ``scan_out_slice``
   * - ingress
     - 16
     - 256 to 261 (4,120)
     - ``scan_in_ingress``, ``scan_out_ingress``
   * - top
     - 16
     - 77 or 78 on the 14 ``core_clk`` chains, 49 and 50 on the 2 ``ring_clk`` chains (1,184)
     - ``scan_in_top``, ``scan_out_top``

The tester sees 72 chains at the block's pins, the longest of 285 flops (283 in release 1.0), so a
load takes 285 shift cycles. It observes one slice at a time through ``scan_sel``, which selects along a mux chain beside
the slices in the north channel. The asynchronous stages of the reset synchronizers are not on any
chain, because the kit's flop with an asynchronous clear has no scan twin. Each level's chain list,
in shift order, is handed over as ``<level>_scan_chains.txt``. Every scan flop passes its inverted
output (QN) to the next, so the data inverts at each stage of a chain.

Memory BIST needs only the ring or the BIST pins, and runs only while traffic is stopped and the bridge
is empty: a start that finds a partition busy is refused and sets STATUS bit 3. An accepted run goes
through these steps:

#. ``credit_init`` rises and stays 1 for the whole run. Cells that arrive are dropped, and every grant
   gets an idle block.
#. Every partition switches its collars to its BIST engine, and five cycles later the engines start
   together.
#. Every engine runs March C- over all its macros in parallel, 10N + 4 cycles for N words: 2,564 cycles
   for the slices' 256-word banks and the queue map, 644 for the ingress's 64-word register files,
   which run beside the map.
#. When every partition is done, the collars switch back, the fail results are latched by partition,
   and the initialization window closes 320 cycles later as after a reset. The queue map is swept again.
#. ``bist_done``, ``bist_fail`` and the top's STATUS show the result until the next accepted run or
   core reset. After a run the queue map is invalid and must be written again.

The top's STATUS bits 9:5 (``fail_by_partition``) name the failing partition, bit 5 for the ingress
and bits 6 to 9 for slices 0 to 3; in release 1.1 each partition's node also names the macro (next
section). A run takes about
3,000 core cycles from the CONTROL write on the ring to the STATUS read that shows done. The RTL bench
measured 2,989 cycles in R25 and in R30, and the routed netlists took 3,023 cycles in both, with
``bist_done`` rising 2,911 cycles after the write and all 25 macros passing. With one data bit of
bank 1 of slice 2 stuck at 0 in its model, the same run on R30's netlists ends with ``bist_fail`` at
1, the top's STATUS names that slice alone (bit 8), slice 2's BIST_MACRO_FAIL reads 0x2 over the ring
and every other partition's 0x0, and only that macro's compare flops record mismatches.

BIST result by macro
====================

Release 1.1 names the failing macro. After a run, ``bist_fail`` or top STATUS bit 2 says that some
macro failed, and top STATUS bits 9:5 say which partition (bit 5 the ingress, bit 6 + s slice s). The
partition's BIST_MACRO_FAIL register then names the macro, one bit for each:

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - partition
     - node
     - offset
     - bits
   * - ingress
     - 1
     - 0x105
     - 0 to 7: elastic-buffer register files ``u_ingress/u_ebuf.g_bank[b].u_bank.u_macro``, 8: the
       queue map ``u_ingress/u_map.u_map.u_macro``
   * - slice s
     - 2 + s
     - 0x061
     - 0 to 3: banks ``u_slice<s>/g_bank[b].u_sram.u_macro``

For example, a top STATUS of 0x086 after a run (done, fail, slice 1) followed by 0x4 from node 3 at
offset 0x061 names bank 2 of slice 1, ``u_slice1/g_bank[2].u_sram.u_macro``. The bits hold until the
next accepted run or a core reset, and a read during a run returns the macros that have failed so far.
The first failing address is not recorded. The interface specification gives the full rules (BIST,
result per macro).

Power
=====

The partitions route M1 to M6, and their power grid ends in M6 straps at a 5.4 um pitch, which are their
power pins (VDD and VSS, 78 M6 pin shapes each in the slice and the ingress). The top routes signals up to M7,
joins the partitions' M6 straps through M7 straps at a 5.4 um pitch, and carries its mesh on M8 (1.6 um
straps at 8.75 um) and M9 (1.6 um straps at 35 um, one rail every 17.5 um). The block is fed from
flip-chip bumps on M9: 20 um pads on a 35 um checkerboard in four rows at y = 23.5 + 35j um, each bump
halfway between a VDD and a VSS strap of M9 and fed at up to three points, 6 um apart, on its own
rail's strap under its pad. On the 775.71 um die this gives 84 bumps, 42 on each rail, every one fed at
three points, so 126 VDD and 126 VSS feed points.
``scripts/bump_map.py`` writes the points from the routed top's DEF into the ``[power]`` sources of
``signoff/bsar_top.toml``, and must run again whenever the outline or the M9 straps move.

The static IR-drop limit is 3% per rail, and the drops of the levels add, so each partition gets 0.5%
inside and the top 2.5%. The drops below are R30's.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - level
     - share
     - VDD
     - VSS
     - worst point
   * - slice
     - 0.5%
     - 0.203%
     - 0.196%
     - clock buffers at (101.3, 102.3) and (80.7, 118.8)
   * - ingress
     - 0.5%
     - 0.308%
     - 0.331%
     - a clock buffer at (58.6, 75.9) on VDD, the input buffer at (25.1, 137.7) on VSS
   * - top
     - 2.5%
     - 1.576%
     - 1.413%
     - the ingress at (393.9, 74.6), both rails
   * - top and ingress, summed
     - 3%
     - 1.88%
     - 1.74%
     -
   * - top and slice, summed
     - 3%
     - 1.78%
     - 1.61%
     -

The block drew 215.2 mW at TT on the bench's workload in R30 (R25: 215.1 mW): 35.7 mW for each slice,
67.9 mW for the ingress and 4.5 mW for the top's own cells.

Estimates
=========

The following figures rest on assumptions and are estimates:

* The kit gives the three SRAM macros a typical view only. Their delays carry 10% each way in the
  constraints, and the SS and FF Liberty models of the partitions and of the top time them from that
  view. The manifest marks these models.
* Memory power is assumed at 3 mW for each 256x128 macro and 1 mW for each 64x64 and 256x32 macro
  wherever the Liberty views give none, so the power figures and every IR-drop figure above are
  estimates. Switching activity comes from a simulation without cell delays, which leaves out glitch
  power.
* Each level is extracted once, and the same SPEF is handed over under the names of all three corners.
* The top's IR drop counts each partition by the power of its own run, and the partitions' drops come
  from their own runs with ideal supplies at their M6 pins.
* The drc check runs on a sample of each die's windows (in R30, 48 of 238 windows in the slice, 36 of
  98 in the ingress and 250 of 1,248 in the top; in R25 the slice and the top passed two more draws
  each, which were not repeated on the ECO'd layouts),
  and the kit has no LVS deck, so lvs traces the metal to the cells' pins and extracts no devices.