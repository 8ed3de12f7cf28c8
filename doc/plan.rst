==================
Bhaktapur-SAR plan
==================

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between the router NPU and the
FlexE shim of one 400G FlexE group, built in ASAP7 at 1.0625 GHz. The NPU sends 64-byte cells of 256
queues on a credit-based bus. The ingress partition maps each queue to a client and holds the cells
in an elastic buffer, and four slices, one for each 100G PHY, reassemble the cells of their clients
into packets and answer the shim's calendar slot grants with 66b blocks. The top holds the credit
manager, the register ring controller and the BIST controller. The NPU carries four of these bridges.

What is seen at the ports and registers is specified in the Bhaktapur-SAR interface specification.

Levels and units
================

The design is one top with two hardened partitions. ``CLIENTS`` (clients per slice, in ``bsar_pkg``)
sizes the design. The plan started from 8, and 6 to 12 is accepted. The slice's trial synthesis came out
at about 32,000 cells at 8 clients against the planned 22,000, so the bridge is built with 6 clients per
slice (24 in all), the nearest accepted size. ``CLIENTS`` is a package constant because a hardened block is
instantiated without parameter overrides.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``CLIENTS``
     - slice cells (synthesis)
     - slice registers
     - slice area (um2)
   * - 6
     - 28,525
     - 10,226
     - 10,448
   * - 8
     - about 32,100
     - 11,606
     - 11,005
   * - 12
     - 39,795
     - 14,368
     - 12,558

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 42

   * - level
     - module
     - instances
     - units
   * - top
     - ``bsar_top``
     - the block
     - reset synchronizers, ring controller (``bsar_ring_ctrl``), top register node, BIST controller,
       initialization window, credit manager, channel pipelines, scan-out select
   * - ingress partition
     - ``bsar_ingress``
     - ``u_ingress``
     - input and map check, queue map with sweep, elastic buffer, forward stage, refunds, registers,
       BIST engines
   * - slice partition
     - ``bsar_slice``
     - ``u_slice0`` to ``u_slice3``
     - input and feedthrough, regions and packet state, descriptor slots, write buffer, banks, refill,
       prefetch FIFOs, encoder, release counters, registers, BIST engine

Every SRAM, clock gate and synchronizer sits behind a wrapper (``bsar_sram_256x128``,
``bsar_sram_256x32``, ``bsar_rf_64x64``, ``bsar_clock_gate``, ``bsar_sync``, ``bsar_reset_sync``). The
register chain node (``bsar_cfg_node``), the March C- engine (``bsar_bist_engine``) and the pipeline
register (``bsar_pipe``) are shared by all levels.

Data flow and pipeline
======================

Ingress
-------

The cell bus enters on the ingress's north edge and is registered there. The queue field addresses the
queue map (a 256x32 SRAM), and the cell waits in flops while the entry is read. The check stage compares
the entry with the charged client of the header and either drops the cell or writes it into the
elastic buffer, whose 512 data bits are held in eight 64x64 register files (bank i holds bytes 8i to
8i+7) and whose head fields are held in flops beside them. The forward stage reads the oldest entry,
the wrapper registers the read data straight from the macro pins, and the forward register drives the
west bus (slices 0 and 1) and the east bus (slices 2 and 3). One register drives both buses, and only
the valid differs.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage, for a cell at the pins in cycle n
   * - n+1
     - input register, map read issued
   * - n+2
     - wait
   * - n+3
     - map entry in the wrapper's read register, check, buffer write or drop
   * - n+5
     - head entry read, register file read issued
   * - n+7
     - read data registered
   * - n+8
     - forward bus valid

A cell leaves only while the ingress holds a write-buffer credit of the target slice (``WB_CELLS`` = 6
each, returned on ``fwd_credit``). Cells leave in buffer order, so the head cell can hold back cells for
other slices. Six credits cover the 11 to 13 cycles of a slice's credit loop at about half a cell a
cycle, which keeps the head from waiting long when the NPU sends several cells to one slice in a row
(see `Changes after RTL freeze`_). Register chain accesses to the queue map need a cycle with no lookup. While one waits, the
ingress holds back its elastic-buffer credits, so a free cycle must come within 64 cells and the credit
loop. The map is swept to all invalid in the 256 cycles after each core reset and each ingress BIST run.

Slice
-----

A slice registers the forward bus on its ingress-facing edge. The same register drives the feedthrough
output on the opposite edge, so slice 1 relays the west bus to slice 0 and slice 2 relays the east bus
to slice 3, one cycle later. Slices 2 and 3 are placed mirrored (MY).

The slice buffer is 16 KB in four 256x128 single-port macros used as four banks. A cell takes one row
(its slot) in every bank, 16 bytes a bank. Each client owns a circular region of slots, given by a base
and a size register, which are loaded into working copies during the initialization window.

* Classification, the cycle after the input register: the cell is stored at its client's write pointer,
  or dropped as an orphan, a cell for a full region or a cell of a discarded packet. The same cycle writes
  the slot's descriptor (end of packet, error, bytes of the last cell) and updates the client's packet
  state. A packet that reaches its region size without an end is discarded at once by rolling the write
  pointer back to its first slot.
* Write buffer of ``WB_CELLS`` (6) cells in clock-gated flops, with head and tail pointers that wrap
  after the sixth entry. Each bank writes the oldest entry it has not yet
  written in any cycle the read path leaves it free, so several cells can write on different banks in one
  cycle. Entries retire in order, one a cycle, each with a ``fwd_credit`` pulse. The entry of a packet's
  closing cell carries the packet's commit to the read path, so the read side sees a packet only when all
  its cells are in the banks.
* Refill: each cycle one client is picked among those with a committed word not yet read and room in
  their prefetch FIFO. Clients inside a packet whose last word has not been picked yet go first, the
  one with the most room ahead, then the rest, round robin within each group. Room is the FIFO depth
  less the words held and in flight. A word that this cycle's grants finish (the second half of a
  word, from registered state and grants) already counts as room, because the pick's word lands two
  cycles later, after that word has been read. The pick is registered with its slot and bank,
  and the next cycle only drives that address through the collar mux to the bank. The read data is
  registered in the wrapper and written into the client's prefetch FIFO (four 16-byte words in flops).
  The descriptors of a client's current and next cell are looked up ahead, one client a cycle, so words past
  the packet end are never read and a new cell starts without a bubble. Lookups of clients inside a packet
  whose last word has not been picked go first, round robin within each group, because a packet under two
  grants a cycle reads a cell in four cycles and its next lookup must land within three.
* Encoder: the grant is registered (g+1), decoded (g+2) and meets the client state in one read-modify-write
  cycle (g+2), where lane 1 continues from lane 0's result when both name the same client. The half words
  are read from the prefetch FIFO (g+3), the block is built (g+4) and registered at the pins (g+5). A client
  starts a packet only when the whole packet is prefetched, or its first three words are and the refill
  holds the descriptors that its next pick needs (the current cell, and the next cell as well when the
  next pick is the last word of a cell that does not end the packet). Two lanes on one
  client take a word a cycle, the whole refill rate, and a pick counts in the encoder's FIFO level two
  cycles later. Why this start rule and the refill's order suffice is given under Refill priority in
  Changes after RTL freeze.
* Releases: a slot is freed when the half word holding the cell's last byte is sent, or at the E block of
  an errored packet. Up to two lane frees and one write-path free (orphan, discarded cell or a whole
  discarded packet) can come in one cycle. Each client has a release counter, and one client a cycle sends
  its count (at most 15) on ``rel_*``.

The grant-to-block latency is a fixed five cycles, pin to pin, inside the six that the shim allows. The
macro read is not on that path, because the encoder reads only the prefetch FIFOs.

Top
---

The top's own logic sits in the channels. The west channel holds the four reset synchronizers, the ring
controller, the top register node, the BIST controller and the initialization window. The credit manager
sits in the north channel above the ingress, next to the credit pins.

* Credit manager: one counter for each of the ``4*CLIENTS`` clients and one for the elastic buffer. Each
  cycle it adds the releases of the four slices and the refunds of the ingress. A round-robin pick among the
  non-zero counters is registered first, and the next cycle sends that client's count while the counter
  takes it off. The elastic-buffer counter sends one ``credit_buf`` pulse a cycle. Everything is cleared
  while ``credit_init`` is 1.
* Ring controller: the ring half takes one request at a time and passes it to the core half by a toggle,
  with the request word held stable until the answer is back. The core half sends the request along the
  register chain as a two-beat message with a sequence bit and waits for it to return. An access-outstanding
  flag in the core domain, which a ring reset does not clear, keeps a later request out of the chain until
  the old message has returned.
* Register chain: top node, slice 0, slice 1, ingress, slice 2, slice 3 and back to the west channel, with a
  pipeline flop on every link. A node passes foreign messages in two cycles.
* Controls: the synchronous core reset, ``cfg_clear``, ``bist_mode`` and ``bist_start`` run along the north
  channel with one flop over each partition, and padding flops beside the nearer partitions make the five
  arrive in the same cycle (five cycles after the west channel). The flops that carry the reset have no
  reset of their own.
* Channel pipelines of one or two flops carry the releases and the write-buffer credits to the middle of
  the strip and the BIST results back to the west, at about 150 um of wire a cycle.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 16 14 18

   * - use
     - kit macro
     - count
     - size (um)
     - words x bits
     - wrapper
   * - queue map
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42
     - 256 x 32
     - ``bsar_sram_256x32``
   * - elastic buffer
     - ``fakeregfile_64x64`` (1R1W)
     - 8
     - 8.36 x 28
     - 64 x 64
     - ``bsar_rf_64x64``
   * - slice buffer
     - ``fakeram_256x128``
     - 4 a slice, 16
     - 16.72 x 84
     - 256 x 128
     - ``bsar_sram_256x128``

Every wrapper holds the macro, a two-input mux on every macro input that selects the functional or the
BIST side (``bist_mode``), and a read register of one plain flop per bit whose D is the macro's read pin,
with no logic between them. Functional logic and the BIST comparators both read that register. A read
during a write to the same address returns the old data. The kit's model of the register file has the
wrong ports, so the testbench uses behavioural models of our own for all three macros.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 34 26 24

   * - clock
     - domain
     - func and bist
     - shift
   * - ``core_clk``
     - everything except the ring half of the ring controller
     - 0.941 ns (1.0625 GHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - ring half of the ring controller and its synchronizers
     - 8 ns (125 MHz), asynchronous
     - 10 ns

The partitions see only ``core_clk``. The two clocks are asynchronous. Every bit that crosses goes through
a two-flop synchronizer (``bsar_sync``), and the request and response words of the ring controller cross
as qualified data, held stable from before their toggle changes until the other side has answered. Their
paths are bounded at one core period in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - mode
     - setting
   * - ``func``
     - ``bist_mode`` 0, ``scan_en`` 0, ``test_mode`` 0, the collars select the functional paths
   * - ``bist``
     - ``bist_mode`` 1, the collars select the BIST engines, March C- runs at the core clock
   * - ``shift``
     - ``scan_en`` 1, ``test_mode`` 1, both clocks at 100 MHz

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously at the pins. Four reset
synchronizers in the west channel take them into the domains: the core reset into ``core_clk`` and into
``ring_clk``, and the ring reset into ``ring_clk`` and into ``core_clk``. Each synchronizer has two flops with
an asynchronous clear followed by two plain flops. The distributed reset comes from the last plain flop,
so both of its edges are clocked and timed (an asynchronous assertion that reached synchronous-reset flops
directly would be an untimed path). The early output of the core synchronizer feeds only the
``credit_init`` flop, so that ``credit_init`` rises at the first core edge of a reset. The credit port's
other outputs come from flops cleared by the synchronous window and are gated by ``credit_init``, so no
credit shows in a cycle in which ``credit_init`` is 1. No other flop takes an early output. The ring
half's ``ring_in_ready`` and ``ring_out_valid`` follow the distributed ring reset, and so fall two ring
edges after ``ring_rst_n``.

All other flops reset synchronously, because the ASAP7 scan flops have no reset pin. Data registers whose
contents are qualified by a reset valid bit (forward data, prefetch words, descriptor slots, wrapper read
registers) have no reset. The partitions receive the synchronized core reset through the control
pipeline, seven cycles after the pin falls and nine after it rises.

Credits and region size
=======================

The NPU sends a cell only with a credit of its client and an elastic-buffer credit. Client credits count
free slots of the client's region, and elastic-buffer credits count free entries of the 64-entry elastic
buffer, so the ingress never needs to stop the NPU. For every client the credits held by the NPU, the
cells in flight, the cells stored and the credits on their way back add up to the region size. The error
rules of the interface specification are chosen so that this sum holds through every drop.

Cells are stored and forwarded, so a client's largest packet is its region size times 64 bytes: 2,688
bytes in the default 42-cell regions at 6 clients (2,048 bytes at 8 and 1,344 at 12), and 16,384 bytes for a
client given the whole buffer.

A client runs at full rate only when its region also covers the credit round trip. The slot of a cell is
freed when its last byte leaves, and a new cell can use it only after the credit has reached the NPU and
the NPU's cell has been stored and committed. So the rule is

   region size >= ceil(largest packet / 64) + ceil(round trip x rate),

with the rate in cells a core cycle. A 100G client takes 25 blocks in 17 cycles, that is
25/17 x 8 / 64 = 0.184 cells a cycle. Inside the bridge the round trip is made of these steps:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - slot freed by the encoder to ``rel_*`` at the slice port
     - 3
   * - channel pipeline to the credit manager
     - 1 or 2
   * - credit manager, arrival to ``credit_valid``
     - 3
   * - cell at the pins to the forward bus
     - 8
   * - slice input, classification, bank writes and commit
     - about 5
   * - refill of the packet's first three words
     - about 4

That is about 25 cycles, and the NPU's own time from a credit to the cell at the pins comes on top. For
example, if the NPU answers in 50 cycles, a 100G client with 2,000-byte frames (32 cells) needs
32 + ceil(75 x 0.184) = 46 cells. This is why the regions are programmable and a single 100G client can take the whole buffer. The
sustained workload of the testbench measures the rate that is actually reached.

``credit_init`` is 1 from the first core edge of a reset, during a BIST run and during a re-initialization,
and for ``CREDIT_INIT_CYCLES`` (320) cycles after each. The NPU must stop within ``NPU_STOP_CYCLES`` (32)
cycles of its rise. The 320 cycles cover the map sweep (256 cycles) with margin for the control pipeline.

Floorplan
=========

First outline
-------------

The die is a 5:1 strip with the NPU to the north and the shim to the south. Cells and credits use the
centre of the north edge, each slice's grant and block pins sit on the south edge under its quarter of the
shim, and clocks, resets, the ring, scan and BIST enter on the west edge. The partitions are placed west
to east as slice 0, slice 1, the ingress, slice 2 and slice 3, so the forward bus only crosses the short
vertical channels and reaches slices 0 and 3 through the feedthrough registers of slices 1 and 2.

A partition's area is its macro area plus its cell area, divided by the 52% utilization. The first outline
came from the planned sizes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - partition
     - macros (um2)
     - cells (um2)
     - area at 52% (um2)
     - outline (um)
   * - slice
     - 5,618 (4 x 16.72 x 84)
     - about 4,000
     - about 18,500
     - about 146 x 130
   * - ingress
     - 2,224 (8 x 8.36 x 28 + 8.36 x 42)
     - about 3,200
     - about 10,400
     - about 80 x 130

With a 12 um west channel, four vertical channels of about 10 um and a 12 um north channel, the top is
12 + 4 x 146 + 80 + 40 = 716 um by 12 + 130 = 142 um, taken as about 720 x 144 um. The vertical channels may
be 8 to 12 um, and no top channel is wider than 12 um.

North channel
-------------

The north channel carries the top's signals along the strip on M4 and M6 (the cell bus crosses it
vertically on M5 and M7 into the ingress). Its 12 um give 12 / 0.048 = 250 tracks on M4 and
12 / 0.064 = 187 on M6, 437 raw. We budget 70% of them, about 306 tracks, to leave room for the power grid,
blockages and the router's detours. The demand is highest at the west end:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - signals at the west end
     - tracks
   * - scan (shared slice inputs, scan-out select chain, ingress and top chains)
     - 120
   * - register chain, out and back
     - 70
   * - releases and write-buffer credits
     - 36
   * - BIST, resets and test controls
     - 20
   * - total
     - about 245

The slices share their scan inputs and a scan-out mux beside each slice picks the slice that drives the
shared outputs, which keeps about 120 scan wires in the channel instead of about 370. The register chain
moves 32-bit beats for the same reason.

Outline from the first synthesis
--------------------------------

The measured RTL is larger than planned, mostly in the slice, whose write buffer, prefetch FIFOs and
descriptor slots are about 8,700 flops by themselves at 8 clients. The outline was derived again with
every flop counted as its scan twin (0.0729 um2 more a flop). The height was set from the first full
synthesis at 8 clients:

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 22 24

   * - partition
     - synthesized area (um2)
     - flops
     - area at 52% (um2)
     - width at 139.86 um
   * - slice, 8 clients
     - 11,005 (macros 5,504)
     - 11,476
     - 22,773
     - 162.8
   * - ingress
     - 3,913 (macros 2,186)
     - 4,119
     - 8,102
     - 57.9

With a partition height h, the top is 12 + h tall and 12 + (4 x 22,773 + 8,102) / h + 40 wide, and a ratio
of 5 gives h = 139.3 um, taken as 518 rows (139.86 um). The plan's 130 um would have made the top 5.7:1.

At 6 clients the slice needs 10,448 + 10,226 x 0.0729 = 11,193 um2, or 21,525 um2 at 52%, which is
153.9 um wide. It is kept at 163.0 um for now, because placement adds repair buffers and tap cells, and at
163 um the placed slice (cells, taps and macros over the core) is at 51.4%. At 154 um it would be at about
54.5%. Which of the two figures the 52% means is decided at RTL freeze. The ingress would need only
57.8 um, but its north edge must hold the 546 M5 pins of the cell bus and clock at two tracks each between
the M5 straps, which needs 58.5 um, so it is 60.0 um wide (53.6% placed).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - level
     - outline (um)
     - utilization at placement
   * - slice
     - 163.0 x 139.86
     - 51.4%
   * - ingress
     - 60.0 x 139.86
     - 53.6%
   * - top
     - 770 x 152
     - partitions and channels

The partitions and channels add up to 12 + 4 x 163 + 60 + 40 = 764 um. The first floorplan had a
770 x 152 um die with the partitions flush with the south and east edges. The routed top (layout run
T16, commit 6698d1e) is 764.1 x 157.14 um (582 rows): a 12 um west channel, 10 um channels between the
partitions, an 11.88 um north channel, and the partitions 5.4 um (20 rows, one pitch of the M5 and M6
straps) above the south edge, where the shim ports' buffers stand. Sign-off asks for a buffer at every
port that switches, and with the partitions on the edge the shim ports met the slices' pins directly.
The ratio is 4.9:1.

Outline at RTL freeze
---------------------

At the RTL freeze (commit f44a06b) the routed partitions were measured, and the outline that 52%
utilization gives each of them was derived from them. The areas are those of the whole sign-off runs R2 (slice) and R3
(ingress), after scan, the clock tree and the repairs.

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 16 14

   * - partition
     - cell area (um2)
     - macro area (um2)
     - area at 52% (um2)
     - width at 139.86 um
     - as built
   * - slice
     - 6,393
     - 5,618
     - 23,098
     - 165.2
     - 163.0 (53.2%)
   * - ingress
     - 2,372
     - 2,224
     - 8,838
     - 63.2
     - 60.0 (55.9%)

The floorplan takes these outlines from the next layouts on (slice B16, ingress I9, top T23). Each
partition's settings hold its frozen area, the 52% and the 518-row height, and its width is the area
over the height rounded to whole 0.054 um sites: 165.132 um for the slice (3,058 sites, 23,095 um2) and
63.180 um for the ingress (1,170 sites, 8,836 um2). The top is 12 + 4 x 165.132 + 63.18 + 4 x 10 =
775.71 um wide and 157.14 um tall (121,895 um2), with the same channels and south margin as before.
The floorplan check holds each partition to its frozen area within half a percent, which rows and sites
allow, and reports the placed utilization beside it.

What moved with the wider outlines:

* Slice: the banks keep their shares of the free width (west margin 14%, each logic column 25%), so
  each column is 0.55 um wider. The pin stretches are fractions of the edges and grow with them. The M5
  strap pitch (5.4 um) and its offset stay, which leaves the east row ends 2.6 to 2.8 um from their
  last strap pair, inside the 2.5 um cell reach that the rail blockages keep.
* Ingress: the width over whole strap pitches is 3.78 um, and at the old 0.3 um offset the rows at the
  east edge ended 3.3 um from their nearest VSS strap, over the 3.0 um reach. The M5 straps now start
  1.74 um in, which centres them. The west column stands 11.05 um in and the east column six pitches
  (32.4 um) further on, so both see the straps at the same offsets as in the 60 um outline. The
  3.18 um gained go to the two outer margins beside the forward-bus edges, and the space between the
  columns stays 20 um. Every row end then lies within 2.1 um of both supplies.
* Top: the partitions, pins and straps are found by query as before. The bump map was generated
  again for the 775.71 um die.

Changes after RTL freeze
------------------------

Two bench runs failed after the freeze, and each was fixed at its cause in the RTL. Both changes stay
inside the frozen outlines and leave every port as it was. The ingress changes too, because its
write-buffer credit counters reset to ``WB_CELLS``, which both partitions take from the one package
constant (3 bits, as before).

Write-buffer depth. With the NPU taking cells from its 256 queues in a random order (bench run
``random_queues``, seed 11), the egress reached 338.33 Gb/s against the 392 Gb/s target. The elastic
buffer stayed nearly full (57.9 of 64 entries) and its head waited for a write-buffer credit in 32% of
the cycles. Four credits over a loop of 10.8 to 12.8 cycles let a slice take 0.31 to 0.37 cells a cycle,
and a random order often sends three or four cells in a row to one slice. We raised ``WB_CELLS`` to 6,
and the same run reaches 397.92 Gb/s (eight seeds from 11 to 81 give 393.3 to 397.9 Gb/s). Every cell
for a slice takes an entry, a dropped one included, which retires with no bank write, so every cell
returns its credit. The head and tail pointers wrap from 5 to 0, and each bank picks the oldest valid
entry whose bank part is still unwritten, by the entries' own valid and done bits, so a full buffer
never reads as empty.
Eight would leave a larger margin, but the slice's 40 scan chains would then exceed 300 flops. An
out-of-order forward stage in the ingress, with a queue of entries for each slice, would remove the
head-of-line wait as well, at the cost of rewriting the elastic buffer's control. Six cells add
2 x 538 = 1,076 flops a slice, about 500 um2 with scan, so the slice fills about 54% of its frozen
outline instead of 52%. After the freeze the 52% stands for the outline, which the floorplan check
holds, and the placed utilization is reported beside it. The longest chain holds 283 flops.

Refill priority. Two lanes on one client take a word a cycle, the whole refill rate, and a pick counts
in the FIFO two cycles later, so a packet in progress cannot give up a pick to a client that can wait.
The refill order, the room counted in the pop's own cycle, the start with three words and a known next
cell, and the lookup order, described for the slice's refill and encoder above, are there to keep every
started packet supplied under any pattern of up to two grants a cycle. The refill's cycle model
(``scripts/refill_model.py``) searches all such patterns on six clients, with any packet lengths, commits and pick ties, and reaches 612,210 states without a
packet running dry. The model also runs a packet dry with the previous order (named clients first,
start with two words, on two clients with the round robin in full), with a start of two words, or with
room counted a cycle after the pop. With the descriptor lookup in the model as well, three clients give
101,762 states and no packet running dry, while a start that does not wait for the descriptor of the
next pick runs a packet dry in RMW cycle 4. A search with the lookup at more clients did not end in
the time it was given, so with the lookup the result rests on three clients. The start with three words leaves the bench's throughput as it was
(run ``workload`` 400.08 Gb/s, run ``random_queues`` 397.97 Gb/s). The bench's ``burst`` run ends with
four moves of both lanes onto one client on every slice, right after a calendar grant of the client,
and checks at the block ports that no idle block falls inside a started packet.

Inside the partitions
---------------------

* Slice: the four banks stand in a row at mid height in two facing pairs (MY and R0), with their pin edges
  toward a shared logic column. The write path lies on the ingress-facing side and to the north of the
  macros, and the prefetch FIFOs and encoder lie to the south by the shim pins, because each macro's read
  data pins are at the south end of its pin edge. ``fwd_*`` is on the ingress-facing edge and ``fwdo_*`` on
  the opposite edge at the same heights, so the bus faces itself across the channels.
* Ingress: the eight register files stand in two facing columns of four, the queue map near the north edge
  next to the cell input registers, and the forward registers between the columns.
* Layers: the partitions route M1 to M6 and their grid ends in M6 straps, which are their power pins. The
  top routes signals up to M7 and has its power mesh on M8 and M9.

Port budgets
============

The top's budgets are the specification's: cells in at 400 ps, credits out at 450 ps, grants in at 470 ps,
blocks out at 420 ps, and the ring ports at 40% of the ring period. A partition's budgets follow from these
and the channel wires. Buffered wire costs about 0.5 ps/um at the slow corner, so one channel crossing with
the top's port buffer is under 25 ps, and we allow C = 40 ps for it. A channel pipeline hop of up to 150 um
costs about 100 ps plus 45 ps of clock-to-output. Every budget counts from the mean clock arrival, and the
28 ps setup uncertainty is charged at each level, so the levels are conservative against flat timing.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - ports
     - budget (ps)
     - derivation
   * - ingress ``cell_*`` in
     - 440
     - top 400 + C; the ingress keeps 473 ps to its input registers
   * - slice ``grant_*`` in
     - 510
     - top 470 + C
   * - slice ``block_*`` out
     - 460
     - top 420 + C
   * - ``fwd_west_*``, ``fwd_east_*``, ``fwdo_*`` out
     - 383
     - the sender's data is at its pin by 530 ps, leaving time for the relay path across a 146 um slice
   * - ``fwd_*`` in
     - 570
     - 530 + C; the receiver keeps 343 ps (530 + 40 + 343 = 913 = 941 - 28)
   * - ``core_rst_n``, ``cfg_*``, ``cfg_clear``, ``rel_*``, ``fwd_credit``, ``bist_*``
     - 376
     - 40% of the period both ways; the top has 376 ps for its pipeline flop and up to 150 um of wire,
       the partition keeps 537 ps for its reset and ``cfg_clear`` trees
   * - partition scan pins at speed
     - 500
     - both ways; the top's scan pins get a token 94 ps (10% of the period) at speed, because the tester
       moves them only in shift, which leaves the top 406 ps for the wire to the farthest slice
   * - ``slice_id``
     - none
     - tied at the top, so it is bounded at two periods as a static input instead of a budget
   * - every port in shift mode
     - 5,000
     - 50% of 10 ns; the top's pins take 40% (4,000 ps), which leaves it 1,000 ps for its wires

Power and IR drop
=================

The static IR-drop limit is 3% per rail, and the drops of the two levels add, so we give 0.5% to the inside
of a partition and 2.5% to the top. The sign-off assumes 3 mW for each 256x128 macro and 1 mW for each
64x64 or 256x32 macro, so the memories draw 16 x 3 + 9 x 1 = 57 mW, and the whole block runs at about
1.5 W/mm2. The partitions' grid has M1 and M2 followpins with M5 and M6 straps, and M6 is their power pin
layer. The top adds M7 and a mesh of 1.6 um straps on M8 and M9 at a 35 um pitch. The top is fed from
flip-chip bumps on M9 in a 35 um checkerboard, so each rail's bumps are about 50 um apart. Each bump is
given to the sign-off as several points on the M9 straps under its pad, because a single point would
overstate the drop near the pad.

BIST
====

Each partition has its own BIST engine, which runs March C- on all its macros of one shape in parallel at
the core clock: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) with solid backgrounds.
That is 10N operations for N words, and the engine takes 10N + 4 cycles: 2,564 for a 256-word macro and
644 for a 64-word one. The ingress runs its register-file engine and its map engine in parallel, so every
partition finishes in about 2,565 cycles, far inside the 20,000-cycle limit. Each read is compared two
cycles later against the expected word, each word is reduced to one mismatch bit in a register, and the
bits are then ORed, so the compare meets the core clock with eight 64-bit words.

The top's controller only starts the engines and gathers done and fail over pipelined wires, so no BIST
wire has to cross the strip at speed. A run is started by a register write from the ring or by
``bist_start``, and only while the bridge is empty. The controller raises ``bist_mode``, pulses the start five
cycles later when every collar has switched, waits for every partition's done, and then closes with the
same 320-cycle initialization window as a reset. A run in the full top takes about 3,000 core cycles
from the CONTROL write on the ring to the STATUS read that shows done (the testbench measures 3,040).

The BIST mux sits in the refill stage of the slice, in front of the bank address. That stage only drives
a registered address, so the macro input paths are short and can keep the 30 ps of setup slack that the
specification asks for. After placement the worst setup slack into any macro input is 212 ps in the
slice and 253 ps in the ingress, and 137.8 ps in the slice with its clock tree and estimated parasitics.
On the routed release 1.0 layouts (run R25) it is +59.7 ps in the slice and +196.3 ps in the ingress.

Scan
====

Scan is full scan with clock gating. Every flop is replaced by its scan twin after the floorplan, and the
test enable of every clock gate is ``scan_en``. Each level has its own chains of at most 300 flops, stitched
by location, and no chain mixes ``core_clk`` and ``ring_clk`` flops.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - chains
     - flops (synthesis)
     - flops a chain
   * - slice
     - 40
     - 10,226
     - 256
   * - ingress
     - 16
     - 4,111
     - 257
   * - top
     - 16
     - 1,192
     - 75

The asynchronous stages of the reset synchronizers are left out of the chains, because the kit's flop
with an asynchronous clear has no scan twin. The four slices share their scan inputs, because one pattern set serves the four identical slices. The
scan-out mux beside each slice is chained along the north channel and selected by ``scan_sel``. The ingress
and the top have pins of their own.

Protocol model
==============

The credit and reassembly protocol was model-checked before the credit manager and the slice write path
were written. The Bhaktapur-SAR protocol model document describes the models, their sizes, what they leave
out and what they found.

Changes after release 1.0
=========================

Release 1.0 gives the BIST result per partition only: the top's STATUS has one fail bit per
partition, and a slice's STATUS one fail bit for its four banks. Production test and failure analysis
need the failing macro, so release 1.1 adds one fail bit per macro to each partition's register node
(BIST_MACRO_FAIL, specified in the interface specification under BIST). Release 1.1 made it as an ECO
on the routed release 1.0 databases, from a patch that its build applied to a copy of the RTL. Release
2.0 holds the change in the RTL and lays every level out again, so the ECO described here runs only at
release 1.1's commit.

Each engine already reduces every read word to one mismatch bit per macro in a register and ORs those
bits into its fail flop. The patch adds one sticky flop per macro beside the fail flop, set by that
macro's mismatch bit and cleared by the start pulse and the core reset, as the fail flop is. The node's
read decoder gets one more register. Nothing is added between a macro's read pins and the wrapper's
read register, and the compare stays where it is.

.. list-table::
   :header-rows: 1
   :widths: 16 30 24 30

   * - level
     - added registers
     - changed logic
     - ports
   * - slice
     - 4 (one per bank, in ``bsar_bist_engine``)
     - read decoder of ``bsar_slice_regs`` (offset 0x061)
     - none
   * - ingress
     - 9 (8 in the register-file engine, 1 in the map engine)
     - read decoder of ``bsar_ingress_regs`` (offset 0x105)
     - none
   * - top
     - none
     - none
     - none

No partition port changes, so the top's netlist, placement and pin order stay as they are, and the top
takes only the partitions' new layouts and views. The expected cost is small. Each slice gains about
50 cells, the ingress about 80, against 41,858 and 18,903 placed cells in R25. The ECO added 103 cells to the slice
and swept 51, and added 115 to the ingress and swept 43 (run E1). The new flops sit on no path of the
cell data or of a port, and the read decoder feeds only the node's hold register inside the partition,
so the partitions' port timing and the top's are expected to stay as they are. Sign-off and flat
timing check that on the finished layouts. The new flops are scan flops, stitched into chains of
their own partition. On the routed release 1.0 layouts the longest chain holds 283 flops in the slice
and 257 in the ingress (the scan table below gives the figures at synthesis, before the write buffer
grew), so they grow to at most 287 and 266 flops, under the limit of 300. The BIST run takes as many
cycles as before.

We do not record the first failing word address. Each engine steps all its macros together, so one
address register per engine would do (8 flops in a slice and 14 in the ingress, with their capture
logic), about as many cells again as this change. Neither production test nor failure analysis needs
it. The macros have no redundancy that an address could select, so a die with a failing macro is
rejected whatever the address, and failure analysis starts from the named macro with patterns of its
own.

ECO flow
--------

The build applies the RTL patch and the testbench patch of eco/ to copies of the RTL and the
testbench, and every ECO step reads those copies. For each partition it synthesizes the patched RTL
with the release's synthesis script and compares the new netlist with the release's, end point by
end point (register, clock gate and macro inputs, and output ports), by the function of each fan-in
cone over register, macro and port outputs, whose names synthesis keeps: both netlists are simulated
on the same random patterns, since a comparison by structure marked thousands of end points that
synthesis had only restructured (run E1). The cones that differ are copied into the routed release
database, and the gates that fed only the old cones are swept.
The new registers are the scan twins of their synthesized flops, on the clock net and scan enable of
a register of their own cone, and enter that register's chain just ahead of it. The new cells are
legalized with every other cell locked, the changed nets are routed again incrementally, timing is
repaired only where it ends below zero, and the fillers go back in. A version that also hung the new
loads of near-critical frozen nets on buffers of their own was tried and taken out again, since it
moved the flat timing check's reference register (run E1). The flow's own final stages then
write the database, the GDS and the partition's views.

No partition port changes, so the top keeps its netlist and placement, and takes only the
partitions' new layouts and views (its GDS is merged again). The partitions' abstracts keep their
pins, but their obstructions follow the partitions' own wires, which the ECO routed again; the few top
nets that touch a new obstruction are routed again around it, with no cell placed or sized. The top is synthesized again from the
patched copy as a check that its own logic is unchanged.

Each level has a sign-off configuration of its own for the ECO, which includes the level's locked
limits unchanged, names the patched RTL and its netlist, and holds a frozen table whose start is the
routed release 1.0 layout: outline, pins, pin order and placement are kept, and each exception is
listed with its reason. Its goals are the ECO's own targets (cells added and moved, and the bench's
count of macros named by the ring). The project's own checks (scan shift, four-state reset, memory
read paths, BIST on the routed netlists, the targets and flat timing) run on the ECO'd layouts.

Spare cells
-----------

Release 2.0 is laid out again from the mended RTL and carries no spare cells. The spares below are
release 1.2's, and the stage that adds them runs only at that release's commit.

Release 1.1 has no spare cells, so any later logic fix needs new base-layer masks. Release 1.2 puts
clusters of spare gates and flops into the base layers of every level, so that a fix of the size that
the interface specification already lists as a hazard (a BASE or SIZE write whose header reaches
``cfg_in`` in cycle f-4 before ``cfg_clear`` falls, under Registers and the ring) can be made in the metal
layers alone. The RTL stays release 1.0's and the patches stay release 1.1's. The spares are added to
the routed release 1.1 layouts without moving, resizing or removing a cell and without routing an
existing wire again.

A cluster holds nine spares and two tie cells, all RVT. The types follow the fixes that a metal-only
change is likely to need in the register nodes, the BIST engines and collar control, the refill,
calendar and credit logic and the ring controller: small decodes and enables, a mux, a compare bit,
a polarity fix, a repeater, and one more register.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - role
     - cell
     - typical use in a fix
   * - ``inv0``, ``inv1``
     - ``INVx1_ASAP7_75t_R``
     - polarity fixes, and with AOI22 a 2:1 mux
   * - ``buf0``
     - ``BUFx2_ASAP7_75t_R``
     - a repeater or a hold delay on a changed net
   * - ``nand0``, ``nor0``
     - ``NAND2x1``, ``NOR2x1``
     - two-input enables and decodes
   * - ``aoi0``, ``oai0``
     - ``AOI22x1``, ``OAI22x1``
     - a mux, a set or clear term of a register bit
   * - ``xor0``
     - ``XOR2x1``
     - a compare or parity bit, a toggle
   * - ``flop0``
     - ``SDFHx1``
     - one more register (a sticky bit, a delayed strobe)
   * - ``tie0``, ``tie1``
     - ``TIELOx1``
     - ``tie0`` holds every gate input low, ``tie1`` the flop's D, SI, SE and CLK

The x1 drives are the smallest in the layout's cell set (the xp cells are barred there), and a fix
that needs more drive uses ``buf0``.

Reach
~~~~~

A fix takes a spare out of its cluster and wires it into the changed logic, so the detour to the
spare and back adds wire to a path. We allow a fifth of the period (188 ps at 0.941 ns) for that wire
at the slow corner. Each leg of the detour is driven by an x1 cell, whose delay grows by about
6.5 ps/fF (NAND2x1, rising, at 20 ps of input slew). With the M2 and M3 wire of the platform's RC
table (about 0.041 kOhm/um and 0.17 fF/um) and a 1 fF pin at the end, a leg of length L adds

    t(L) = 6.5 x 0.17 L + 0.041 L (0.17 L / 2 + 1) ps = 1.15 L + 0.0035 L^2 ps,

and two legs reach 188 ps at L = 66 um. A two-pin net is routed at about its Manhattan length, so no
logic cell may be farther than 65 um (Manhattan, centre to centre) from the nearest spare of each
type. The spare reach check measures this on the final layout of every level, and also checks that
every cluster holds every type and that every spare input is on a tie cell of its own cluster.
It was seen to fail on a test layout with one cluster taken out (tests/cases, run table).

Count and placement
~~~~~~~~~~~~~~~~~~~

Clusters stand on a square grid over each level, one in every grid square that holds logic, at the
logic cell nearest the square's centre, so that a cluster always lands among placed logic, in a
channel or an own-logic region of the top and never on a macro or a partition. One more cluster
stands at the register centroid of each control block (the register nodes, the BIST engines and
their collars, the refill stage, the encoder that answers the calendar grants, the release logic,
the credit manager and the ring controller), unless a grid cluster is within 5 um of it.

The partitions hold most of the control logic and are dense, so their grid is 20 um, which keeps
every logic cell within about 30 um of a spare, half the reach. The top's logic is thin and spread
along 760 um of channels, and a 60 um grid is the coarsest that meets the reach there. The counts
then fall inside 1% to 3% of each level's logic cells (placed cells other than taps, ties, fillers
and decaps; spares and their ties are counted apart, as taps are, and never in the design's cell
figures):

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 14 12 12 20

   * - level
     - logic cells
     - grid (um)
     - clusters
     - spares
     - ties
     - share of logic
   * - slice
     - 37,504
     - 20
     - 63 (56 + 7)
     - 567
     - 126
     - 1.51%
   * - ingress
     - 15,182
     - 20
     - 30 (25 + 5)
     - 270
     - 60
     - 1.78%
   * - top
     - 11,546
     - 60
     - 37 (33 + 4)
     - 333
     - 74
     - 2.88%

The four slices carry 2,268 spares between them, so a fix inside a slice has four times the spares
that the table gives.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low by a tie cell of its own cluster, and every output is left open. The
spare flop's clock is tied low too, not hung on a clock leaf: a leaf that took a new load would move
its arrival, and with it hold and the port budgets' reference registers, and the clock tree of
release 1.1 stays exactly as it is. A fix that claims the flop moves its CLK pin to the nearest leaf
net of its domain in metal and takes that one load then. The flop has no reset, as no scan flop of
the kit has one; a fix that needs one builds a synchronous reset from a spare gate on D. The spare
flops join no scan chain, so the chains keep their lengths (at most 285 flops, in the slice) and the
stuck-at coverage counts only the design's logic; a spare's faults cannot be seen through its open
output and are left out of the fault list, as untestable faults are. A claimed flop can enter a chain
in metal through SI and SE, one flop more in a chain of at most 300.

Names
~~~~~

Every spare instance is ``spare_c<cluster>_<role>`` (``spare_c012_nand0``), its tie cells
``spare_c<cluster>_tie0`` and ``tie1``, and the tie nets ``spare_c<cluster>_tie0_net`` and
``spare_c<cluster>_tie1_net``. Scripts and the sign-off's frozen exceptions find them by the prefix
``spare_``.

Claiming spares
~~~~~~~~~~~~~~~

A metal-only fix maps each new gate to the nearest free spare of its type: free means that all its
inputs are still on its cluster's tie net and its output has no load. It disconnects the inputs it
uses from the tie net, connects them and the output to the fix's nets, and leaves unused inputs of a
claimed gate on the tie net. A tie net that loses its last load keeps its tie cell. Only the touched
nets and the tie nets lose or gain wire; the spare and tie cells keep their places, so the base
layers do not change. A claimed spare keeps its name, which records the claim in the netlist.

Spare stage
~~~~~~~~~~~

The stage starts from each level's routed release 1.1 database as make rebuilds it, read from its
DEF. Every existing wire becomes a fixed shape of its net, so that the router can neither move nor
rip it, and every existing cell is locked. The fillers come out, the clusters are placed at their
sites, first the flop and the XOR gate (which have M2 of their own) with the held M2 blocked, then the
other spares with the held M1 and its vias blocked, and the fillers go back in. A band of 3 um along
each partition's edge takes no spare. The tie nets are routed on M2 and M3 with the tracks beside
every clock wire blocked, so that no tie wire runs next to a clock wire. A spare that the router
cannot enter, or that the design-rule check names after the route, gets a blockage over its site
and the clusters are placed and routed again. The tie wiring is then spliced into the release 1.1
DEF, whose other nets are kept line for line, and the flow's final stages write the database, the
GDS and the partitions' views. The top keeps its wiring: the partitions' new abstracts must keep
release 1.1's pins, and no top wire may meet an obstruction that the spares added.

Sizes
=====

The figures below are from the latest synthesis and placement at ``CLIENTS = 6``, with ideal clocks at the
slow corner.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 14 26

   * - level
     - planned cells
     - synthesized cells
     - registers
     - placed cells
     - outline (um)
   * - slice
     - 22,000
     - 28,525
     - 10,226
     - 32,053
     - 163.0 x 139.86
   * - ingress
     - 19,000
     - 10,904
     - 4,111
     - 13,073
     - 60.0 x 139.86
   * - top, own cells
     - 10,000
     - 4,420
     - 1,192
     - 7,569
     - 764.1 x 151.74
   * - whole design
     - 117,000
     -
     -
     - about 148,800
     -

The slice is 30% above its plan at synthesis and the top's own logic well below it, so the whole design
places about 27% more cells than the requirements estimated. The outline above holds these figures.
