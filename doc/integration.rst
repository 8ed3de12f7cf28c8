==========================
Bhaktapur-SAR integration
==========================

Bhaktapur-SAR is delivered as one hard block (``bsar_top``) that contains two hardened partitions, the
ingress (``u_ingress``) and four instances of the slice (``u_slice0`` to ``u_slice3``). It is a 5:1 strip
placed between the NPU's packet memory to the north and the FlexE shim to the south, and the NPU carries
four of them, one for each 400G FlexE group. The ports, formats and registers are specified in the
Bhaktapur-SAR interface specification, and the structure and budgets are derived in the Bhaktapur-SAR
plan.

Views
=====

Every level is handed over with the views below. Figures that rest on the kit's typical-only SRAM models
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - levels
     - state
   * - GDS
     - top (merged), ingress, slice
     - not yet built
   * - LEF abstract
     - top, ingress, slice
     - early partition abstracts from the placed partitions; routed abstracts and the top's not yet built
   * - Liberty, slow corner (SS, 0.63 V, 100 C)
     - top, ingress, slice
     - early partition models from the placed partitions; top not yet built
   * - Liberty, typical and fast corners
     - top, ingress, slice
     - not yet built
   * - Verilog netlist
     - top, ingress, slice
     - synthesized netlists built; routed netlists not yet built
   * - SPEF
     - top, ingress, slice
     - not yet built
   * - SDC
     - top, ingress, slice
     - one set for each mode (``func``, ``bist``, ``shift``) under ``constraints/<level>/``

The views are built from a clean checkout by the repository's make targets into ``build/<level>/``. The
flow currently runs through placement and writes the early partition views, and the later stages are
still to come.

Outline and pins
================

The outline derived from the first synthesis is about 764 x 152 um for the top, 163.0 x 139.86 um for the
slice and 60.0 x 139.86 um for the ingress. It will be fixed at RTL freeze, so integration should plan for
small changes until then. The partitions stand flush with the top's south and east edges. Slices 2 and 3
are placed mirrored (MY), so their west edge faces the ingress.

Every bus is placed bit by bit, lowest bit first, spread evenly over a stretch of one edge, and tracks
beside supply straps that run to the edge are skipped. Buses that meet across a channel use the same
stretch and layer, so their bits face each other on the same track.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 30

   * - edge
     - layer
     - ports, in order
     - stretch
   * - west
     - M4
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_en``,
       ``test_mode``, ``scan_sel``, ``scan_in_slice``, ``scan_out_slice``, ``scan_in_ingress``,
       ``scan_out_ingress``, ``scan_in_top``, ``scan_out_top``, ``bist_start``, ``bist_done``, ``bist_fail``
     - 2 um from either corner
   * - north
     - M5
     - ``cell_valid``, ``cell_header``, ``cell_data``, ``credit_valid``, ``credit_client``, ``credit_count``,
       ``credit_buf``, ``credit_init``
     - over the ingress, 6 um beyond either side
   * - south
     - M5
     - ``grant<s>_valid``, ``grant<s>_client``, ``block<s>_valid``, ``block<s>_data`` (reversed for slices 2
       and 3)
     - under slice s, leaving 10% of its width at either end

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
bus and the clock.

Budgets
=======

The top's port budgets are the specification's and count from the mean clock arrival at the block's
pins, with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load on every port.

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
   * - every port
     - shift
     - 40% of 10 ns (4,000 ps)

The partition budgets used inside the block are derived in the Bhaktapur-SAR plan (section "Port
budgets"). They matter to integration only if a partition is reused on its own.

Clocks and resets
=================

``core_clk`` (1.0625 GHz) and ``ring_clk`` (125 MHz) enter on the west edge and are asynchronous to each
other. In scan shift both run at 100 MHz. The block has its own clock trees, so integration delivers each
clock to its pin only. Both resets are active low and may be asserted asynchronously, and each is
synchronized inside. ``core_rst_n`` must stay low for at least 16 core cycles and ``ring_rst_n`` for at
least 4 ring cycles, and at power-up both must be asserted together for at least 8 ring cycles with both
clocks running. Either reset can be asserted alone, at any time, also in mid-traffic. The
interface specification says what each does. ``credit_init`` is 1 from the first core edge of a core
reset and tells the NPU to stop sending and void its credits.

``bist_start`` is synchronized inside and acts on a rising edge. It is a static pin, and its path is
bounded at one core period.
``bist_done`` and ``bist_fail`` are levels.

Scan and BIST
=============

The block has full scan with clock gating. In shift mode ``scan_en`` and ``test_mode`` are 1, and both
clocks run at 100 MHz. Each level has its own chains of at most 300 flops, and no chain mixes the two
clock domains.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - pins
     - chains
     - connection
   * - ``scan_in_slice``, ``scan_out_slice``
     - 40
     - ``scan_in_slice`` feeds all four slices, so one pattern set serves them; ``scan_sel`` (0 to 3) picks the
       slice that drives ``scan_out_slice``
   * - ``scan_in_ingress``, ``scan_out_ingress``
     - 16
     - ingress chains
   * - ``scan_in_top``, ``scan_out_top``
     - 16
     - chains of the top's own flops, including the ``ring_clk`` flops on chains of their own

The same patterns shift into all four slices, and the tester observes one slice at a time through
``scan_sel``. Chain stitching is done in the layout, and
the chain lists are handed over with the netlists (not yet built).

Memory BIST needs only the ring or the BIST pins. A run is requested by a write of 1 to CONTROL bit 0 of the
top node or by a rising edge on ``bist_start``, and only while traffic is stopped and the bridge is empty.
It tests all 25 macros with March C- in about 2,565 core cycles, then runs the same initialization as a
reset (about 3,000 cycles in all), and leaves the result on ``bist_done`` and ``bist_fail`` and in the STATUS register. After a run the
queue map is invalid and must be written again.

Power
=====

The partitions route M1 to M6, and their power grid ends in M6 straps, which are their power pins (VDD and
VSS). The top routes signals up to M7, joins the partitions' M6 straps through M7, and carries its power
mesh on M8 and M9 (1.6 um straps at a 35 um pitch, VDD and VSS 17.5 um apart). The block is fed from
flip-chip bumps on M9 in a 35 um checkerboard, so each rail's bumps are about 50 um apart, and the bumps
land on the M9 straps under their pads. The bump map used for sign-off assumes a 770 x 152 um die, with 22
bump columns at x = 10.55 + 35i um and 4 rows at y = 23.5 + 35j um, VDD where i + j is even, and each bump
given as three points 6 um apart on its own rail's strap. The points move with the outline when it is
fixed at RTL freeze.

The static IR-drop limit is 3% per rail, shared as 0.5% inside each partition and 2.5% for the top. The
sign-off assumes 3 mW for each 256x128 macro and 1 mW for each 64x64 and 256x32 macro. The IR drop has not
been checked yet.
