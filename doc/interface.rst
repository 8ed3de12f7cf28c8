=====================================
Bhaktapur-SAR interface specification
=====================================

Bhaktapur-SAR sits between the router NPU and the FlexE shim of one 400G FlexE group. The NPU sends
64-byte cells of up to 256 queues on a credit-based bus. The bridge maps each queue to one of
``4*CLIENTS`` clients (24, because the bridge is built with ``CLIENTS = 6``), reassembles the cells of each client into
whole packets in one of four slices, and answers the shim's calendar slot grants with 66b blocks,
up to two a cycle on each slice. Software reaches the registers over a 64-bit register ring on its
own clock.

The top (``bsar_top``) contains two hardened partitions, the ingress (``bsar_ingress``) and four
instances of the slice (``bsar_slice``), whose ports are specified here as well. All sizes are
constants of the package ``bsar_pkg``.

Conventions
===========

Every port except those of the ring is sampled or driven at the rising edge of ``core_clk``
(0.941 ns, 1.0625 GHz). "Cycle n" is the core cycle in which a signal is 1 at a port, that is, it
is sampled by the edge that ends cycle n. A valid signal is a one-cycle strobe per transfer unless
a handshake is stated. Data and head fields that travel with a valid are don't-care while the
valid is 0. The ring ports use ``ring_clk`` (8 ns, 125 MHz), which is asynchronous to ``core_clk``. The
ring paths are timed at 125 MHz, and the controller works at any lower ring frequency. Its handshake
holds the request until the core half has answered, so it needs no ratio of the clocks. A ring reset
clears the request word at the third ring edge after ``ring_rst_n`` falls, and resets the core half
from the second. A request taken at the first edge is copied by the core half within five core
cycles, so the ring period must be at least five core periods (4.7 ns at 1.0625 GHz), which 125 MHz
meets.

Byte i of a cell is ``cell_data[8i+7:8i]``. A packet of L bytes is carried in ceil(L/64) cells,
all full except the last, which carries ((L-1) mod 64)+1 bytes.

Ports of the top
================

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.0625 GHz (100 MHz in scan shift)
   * - ``ring_clk``
     - in
     - 1
     - ring clock, asynchronous to ``core_clk``, any frequency up to 125 MHz (100 MHz in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously, released through a synchronizer
   * - ``cell_valid``
     - in
     - 1
     - one cell this cycle
   * - ``cell_header``
     - in
     - 32
     - cell header (see `Cell header`_)
   * - ``cell_data``
     - in
     - 512
     - 64 bytes of the cell
   * - ``credit_valid``
     - out
     - 1
     - client credit message this cycle
   * - ``credit_client``
     - out
     - 6
     - client of the message, ``{slice[1:0], local client[3:0]}``
   * - ``credit_count``
     - out
     - 4
     - credits in the message, 1 to 15
   * - ``credit_buf``
     - out
     - 1
     - one elastic-buffer credit this cycle, independent of ``credit_valid``
   * - ``credit_init``
     - out
     - 1
     - initialization window (see `Initialization and credit_init`_)
   * - ``grant<s>_valid``
     - in
     - 2
     - grant on lane l of slice s (s = 0 to 3)
   * - ``grant<s>_client``
     - in
     - 8
     - local client of lane l in bits ``[4l+3:4l]``
   * - ``block<s>_valid``
     - out
     - 2
     - block on lane l of slice s
   * - ``block<s>_data``
     - out
     - 132
     - 66b block of lane l in bits ``[66l+65:66l]``
   * - ``ring_in_valid``
     - in
     - 1
     - ring request offered
   * - ``ring_in_data``
     - in
     - 64
     - ring request (see `Ring messages`_)
   * - ``ring_in_ready``
     - out
     - 1
     - ring request taken when valid and ready are both 1 at a ``ring_clk`` edge
   * - ``ring_out_valid``
     - out
     - 1
     - ring response offered, held until taken
   * - ``ring_out_data``
     - out
     - 64
     - ring response
   * - ``ring_out_ready``
     - in
     - 1
     - ring response taken when valid and ready are both 1 at a ``ring_clk`` edge
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - 1 in scan modes
   * - ``scan_sel``
     - in
     - 2
     - selects the slice that drives ``scan_out_slice``
   * - ``scan_in_slice``, ``scan_out_slice``
     - in, out
     - 40
     - slice chains (``SLICE_CHAINS``), inputs shared by the four slices
   * - ``scan_in_ingress``, ``scan_out_ingress``
     - in, out
     - 16
     - ingress chains (``INGRESS_CHAINS``)
   * - ``scan_in_top``, ``scan_out_top``
     - in, out
     - 16
     - chains of the top's own flops (``TOP_CHAINS``)
   * - ``bist_start``
     - in
     - 1
     - a rising edge requests a BIST run (synchronized into the core domain)
   * - ``bist_done``
     - out
     - 1
     - level, the last accepted BIST run has finished
   * - ``bist_fail``
     - out
     - 1
     - level, the last finished BIST run found a fault

The scan outputs are driven 0 by the RTL because the chains are stitched in the layout. Scan
inputs, ``scan_sel`` and ``test_mode`` must be held 0 in functional and BIST operation.

Formats
=======

Cell header
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 7:0
     - queue
   * - 13:8
     - charged client ``{slice[1:0], local client[3:0]}``, the client whose credit the NPU spent
   * - 14
     - sop, first cell of a packet
   * - 15
     - eop, last cell of a packet (a one-cell packet has sop and eop set)
   * - 21:16
     - bytes of the last cell minus 1 (0 to 63 for 1 to 64 bytes), only read when eop is set
   * - 31:22
     - reserved, must be 0, ignored by the bridge

Queue map entry
---------------

The queue map holds one 32-bit entry for each queue.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - valid
   * - 2:1
     - slice
   * - 6:3
     - local client
   * - 31:7
     - reserved, write 0 (read back as written)

A cell is accepted when its queue's entry is valid, ``{slice, local client}`` of the entry equals the
charged client of the header, and the local client is below ``CLIENTS``.

Forward head
------------

The ingress sends each accepted cell to the slices as ``fwd_*_valid``, a 16-bit head and the 512 data
bits unchanged.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 1:0
     - slice
   * - 5:2
     - local client
   * - 6
     - sop
   * - 7
     - eop
   * - 13:8
     - bytes of the last cell minus 1, as in the header
   * - 14
     - lost, at least one cell charged to this client was dropped in the ingress since the previous
       forwarded cell of the client
   * - 15
     - 0

66b blocks
----------

Bits 1:0 of a block are the sync header: ``2'b10`` for a data block and ``2'b01`` for a control
block, so bit 0 (sent first) is 0 for data and 1 for control as in IEEE 802.3 clause 49. Payload byte j is ``block[8j+9:8j+2]``. In a control block payload byte 0 is the block type.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - block
     - type
     - payload bytes 1 to 7
   * - data (D)
     - none
     - the eight payload bytes are the next eight packet bytes in order
   * - idle (I)
     - ``0x1E``
     - all ``0x00``
   * - error (E)
     - ``0x1E``
     - ``payload[63:8] = 56'h3C78F1E3C78F1E`` (eight /E/ characters)
   * - start (S)
     - ``0x78``
     - bytes 1 to 6 ``0x55`` and byte 7 ``0xD5`` (no packet bytes)
   * - terminate T_k
     - see below
     - bytes 1 to k are the last k packet bytes, the rest ``0x00``

The terminate types for k = 0 to 7 packet bytes are ``0x87``, ``0x99``, ``0xAA``, ``0xB4``, ``0xCC``,
``0xD2``, ``0xE1`` and ``0xFF``.

A good packet of L bytes leaves as S, floor(L/8) data blocks, then T_(L mod 8), all on grants of
its own client. For example a 65-byte packet is S, eight D and T_1, and a 64-byte packet is S, eight
D and T_0. An errored packet leaves like a good packet of its stored length, except that the
block that would be T_k is replaced by E, and the next grant of that client gives T_0. The k bytes
of that T_k are not sent. E followed by T_0 keeps an 802.3 receiver in step, so the next S is taken.

Register chain beats
--------------------

Inside the core domain the ring controller sends every access along the register chain as one
message of two beats on consecutive cycles: a header beat and a data beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - header beat field
   * - 11:0
     - register offset
   * - 15:12
     - node: 0 top, 1 ingress, 2 to 5 slice 0 to 3
   * - 27:16
     - 0
   * - 28
     - sequence bit, flips with every new access
   * - 29
     - error
   * - 30
     - done, set by the node that performed the access
   * - 31
     - write

The data beat carries the write data, or on the way back the read data (0 after a write). A node
performs the access only when the node field matches and done is 0. Every other message passes
through a node in exactly two cycles with both beats unchanged. A message that returns with done at
0 names no node and is answered with an error.

Ring messages
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - bits
     - request (``ring_in_data``)
     - response (``ring_out_data``)
   * - 31:0
     - write data
     - read data, 0 after a write or with error
   * - 47:32
     - address ``{node[3:0], offset[11:0]}``
     - address of the request
   * - 48
     - write
     - write of the request
   * - 49
     - 0
     - error
   * - 55:50
     - 0
     - 0
   * - 63:56
     - tag
     - tag of the request

Cells and credits
=================

Credit protocol
---------------

The NPU holds two kinds of credit: one counter for each client and one for the elastic buffer. It may
send a cell only when it holds a credit of the cell's charged client and an elastic-buffer credit,
and it spends one of each on the cell.

After each initialization the bridge advertises the full credits: ``size[c]`` credits for every
client c that exists (local client below ``CLIENTS``), in messages of at most 15, and 64 elastic-buffer
credits on ``credit_buf``. A message (``credit_valid``) adds ``credit_count`` credits to client
``credit_client``, and each cycle with ``credit_buf`` adds one elastic-buffer credit. Both can come in
one cycle. The credit manager picks the clients with credits waiting in round-robin order over the
client number ``slice*CLIENTS + local client``, at most one message a cycle and at most one message to a
client every two cycles. A message sent in cycle m carries the credits of its client that reached the
credit manager by cycle m-2 (at most 15), and only a client that had credits waiting there by cycle m-3
is sent. While a client has at most 15 credits waiting, they leave within ``4*CLIENTS`` + 2 cycles. After
a window each client has its whole region size waiting (42 at the default sizes), which takes three
rounds of the round robin, and in the RTL the last of these credits leave 79 cycles after
``credit_init`` falls. An elastic-buffer credit leaves on ``credit_buf`` in cycle a+2 at the earliest
when it reaches the credit manager in cycle a. Measured from the partition ports, a slice release adds the
channel pipeline (one cycle for slices 1 and 2, two for slices 0 and 3) and an ingress refund adds one.
No credit is ever advertised for a client that does not exist.

A client credit comes back when the cell's slot in the slice is freed: after the last byte of the
cell has left in a block, when the cell is dropped for a reason that returns the credit, or when its
packet is discarded. An elastic-buffer credit comes back when the cell leaves the elastic buffer or is
dropped at the ingress input.

For every client, the credits held by the NPU, the cells in flight, the cells stored and the credits
on their way back always add up to the client's region size. The same holds for the elastic buffer
with 64. When traffic has stopped and drained, the NPU holds exactly ``size[c]`` credits of each client
and 64 elastic-buffer credits.

Obligations of the NPU
----------------------

* Send a cell only with a client credit and an elastic-buffer credit, as above.
* Send each client's packets whole and one at a time: the cells of a packet are charged to one client,
  sop comes first and eop last, and the next packet of that client starts only after the eop. Cells of
  different clients may interleave freely. Reassembly is per client, so two queues that map to one
  client must not interleave packets.
* Fill a non-eop cell with 64 bytes and keep the reserved header bits at 0.
* Stop sending within ``NPU_STOP_CYCLES`` (32) core cycles after ``credit_init`` rises, and treat every
  credit held at that moment as void. Start counting credits again from zero when ``credit_init``
  falls. The bridge sends no credit while ``credit_init`` is 1.
* Write the queue map entry of a queue before sending on it. After every core reset and BIST run the
  map is all invalid.

Largest packet and region size
------------------------------

Cells are stored and forwarded, so a packet must fit in its client's region: the largest packet of a
client is ``size[c]`` times 64 bytes. A longer packet is discarded (see `Errors`_).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - cells
     - largest packet (bytes)
   * - default at ``CLIENTS = 6`` (as built)
     - 42
     - 2,688
   * - default at ``CLIENTS = 8``
     - 32
     - 2,048
   * - default at ``CLIENTS = 12``
     - 21
     - 1,344
   * - programmed
     - 64
     - 4,096
   * - programmed
     - 128
     - 8,192
   * - one client given the whole buffer
     - 256
     - 16,384

A region that must also run at its full rate must hold the largest packet plus the credit round trip
times the client's rate in cells a cycle. The rule is derived in the plan (Bhaktapur-SAR plan,
section "Credits and region size").

Ingress path
------------

The ingress registers the cell at its north edge, reads the queue map, checks the entry and writes
the accepted cell into the 64-entry elastic buffer. Into an empty buffer, a cell at the cell port in
cycle n is on ``fwd_west_valid`` or ``fwd_east_valid`` in cycle n+8 when its slice has write-buffer
room. The ingress takes one cell every cycle, sustained. Cells leave the elastic buffer strictly in
the order they were written, so a cell whose slice has no write-buffer room holds back the cells
behind it, also those for other slices.

Each slice has six write-buffer cells (``WB_CELLS``), and a credit takes 11 to 13 cycles to come
back, so one slice takes at most about one cell every two cycles. An NPU that spreads consecutive cells
over the four slices, for example client 0 of every slice, then client 1 of every slice, and so on,
reaches the full rate (400.08 Gb/s in the testbench's workload). Throughput counts the non-idle blocks
at 64 bits each, per second, over the four slices, with every slice granted at its PHY's rate of 25
blocks in 17 cycles. A scheduler that takes its 256 queues
in a random order reaches 397.92 Gb/s in the testbench (run ``random_queues``, seed 11). Sending many
cells of one slice in a row holds the rate near that slice's own limit of about 272 Gb/s. The order is
a matter of rate only and never of correctness.

Slice path
----------

A slice keeps the cells whose forward head names its own slice number. Each client owns a circular
region of ``size[c]`` slots starting at ``base[c]``, which may wrap past slot 255. A cell takes the slot
at the client's write pointer, and a packet becomes visible to the read side only when its last cell is
in the buffer. The slice then prefetches the packet's first words, so a started packet never runs dry.

Grants and blocks
-----------------

A grant on lane l of slice s in cycle n gives one block on the same lane in cycle n+5
(``GRANT_TO_BLOCK``): ``block<s>_valid[l]`` in cycle n+5 is ``grant<s>_valid[l]`` of cycle n. A grant to
client c gives:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - client state
     - block
   * - no packet started, a complete packet stored, its first three 16-byte words prefetched and the
       descriptors of the cells that hold its next two unread words looked up (or the whole packet, if
       shorter, prefetched)
     - S, and the packet is started
   * - no packet started, otherwise
     - I
   * - in a packet
     - the next D, T_k, E or T_0 of the packet
   * - client number ``CLIENTS`` or above
     - I, counted in ``GRANT_BAD``
   * - any client while ``bist_mode`` is 1
     - I, not counted
   * - any client while the slice sees the initialization window
     - I, and the client state is not touched

The S condition is internal, so its timing is given at the pins. In the RTL a packet whose eop cell is
at the cell pins in cycle n can start at a grant in cycle n+16 at the earliest in slices 1 and 2 when
it holds up to 16 bytes. Each further 16 bytes of a one-cell packet add a cycle (n+19 for 64 bytes), a
two-cell packet starts at n+18, and a seven-cell packet sent back to back at n+23. Slices 0 and 3 take
one cycle more (three more for the seven-cell packet). A slice with no other traffic starts the packet
at the first grant of its client from that cycle on, and one lane or two make no difference. With
other traffic the latest start has no bound. These figures come from a probe of the full testbench on
release 2.0's RTL (run P5 in the run table).

Within one cycle lane 0 is served before lane 1. When both lanes name the same client, lane 1 continues
from the state lane 0 left, for example T_3 on lane 0 and the next packet's S on lane 1, or E on
lane 0 and T_0 on lane 1. Once a packet has started, every grant of its client gives a block of that
packet until its terminate, never an idle block. The blocks of one client carry its packets in the
order their eop cells arrived.

Errors
======

The bridge keeps the credit invariant through every error below, with two exceptions. A mismatch
cell that meets a full elastic buffer returns an elastic-buffer credit, and an orphan cell into a full
region returns a client credit, each of which the NPU never spent on that cell. A verification model
must apply the errors in this order: the ingress checks first, then the slice.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - event
     - action
     - credits returned
   * - queue entry invalid, entry client differs from the charged client, or charged local client
       ``CLIENTS`` or above, also when the elastic buffer is full
     - ingress drops the cell, counts ``DROP_MISMATCH`` and sets the lost flag of the charged client
     - elastic-buffer credit and one credit of the charged client. A cell of a client that does not
       exist returns no client credit and is not counted in CREDIT_DROP
   * - elastic buffer full (the NPU sent without a buffer credit)
     - ingress drops the cell, counts ``DROP_OVERFLOW`` and sets the lost flag of the charged client
     - one credit of the charged client, on ``rel_valid``. No elastic-buffer credit, because the cell
       never held one (found by the message model, see the protocol model document)
   * - cell while the ingress sees the initialization window, BIST or the map sweep
     - ingress drops the cell and counts ``DROP_INIT``
     - none
   * - non-sop cell for a full region (the NPU sent without a client credit)
     - slice drops the cell, counts ``DROP_FULL``, and marks the client's open packet errored. If the
       dropped cell was the eop, the packet stays open until the next sop closes it
     - none
   * - sop while the client's packet is open
     - the open packet is closed as errored with its cells so far, all sent as full cells, and the
       new packet starts
     - as the cells are sent
   * - forwarded cell with lost set
     - the client's open packet is marked errored before the cell is taken. On a sop cell, lost only
       concerns the packet before it
     - as the cells are sent
   * - sop for a full region
     - slice drops the cell and counts ``DROP_FULL``. An open packet is closed as errored and no new
       packet opens, so the packet's later cells are orphans
     - none for the sop
   * - non-sop cell with no packet open (orphan), for example after a lost sop, also when the region is
       full
     - slice drops the cell and counts ``DROP_ORPHAN``
     - the cell's client credit
   * - the packet's cell count reaches the region size without eop
     - the packet is discarded and counted in ``DISCARD_OVERSIZE``, its slots are freed, and its later
       cells up to and including the eop are dropped without a count. A sop ends the discard and starts a
       new packet (with a region of one slot, every sop without eop is discarded)
     - every cell of the packet, including the dropped ones

An errored packet is counted in ``ERROR_PACKETS`` when its E block is sent. The lost flag of a client
is cleared by the next accepted cell charged to that client, which carries lost = 1. Lost flags are
cleared by a core reset and while the ingress sees the initialization window.

Registers
=========

Software reaches the registers by ring requests whose address is ``{node, offset}``. Offsets that no
table lists read 0 and ignore writes, and the access still completes without error. Bits above a
register's listed fields (BASE, SIZE, STATUS) also read 0 and ignore writes. A counter is
32 bits and is reset only by a core reset, never by a re-initialization or a BIST run. Every counter
is cleared by a write of any value.

Top, node 0
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 10 42

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ID
     - 31:0
     - read
     - 0x42534152
     - fixed identifier
   * - 0x001
     - CONTROL
     - 0
     - write 1
     - 0
     - start a BIST run, reads 0
   * -
     -
     - 1
     - write 1
     - 0
     - start a re-initialization, reads 0
   * - 0x002
     - STATUS
     - 0
     - read
     - 0
     - BIST busy
   * -
     -
     - 1
     - read
     - 0
     - BIST done (as ``bist_done``)
   * -
     -
     - 2
     - read
     - 0
     - BIST fail (as ``bist_fail``)
   * -
     -
     - 3
     - read
     - 0
     - BIST start refused, set by a refused start and cleared by an accepted one
   * -
     -
     - 4
     - read
     - 1
     - initialization window open (``credit_init``)
   * -
     -
     - 9:5
     - read
     - 0
     - fail of the last run by partition: bit 5 ingress, bits 6 to 9 slice 0 to 3
   * - 0x003
     - CREDIT_DROP
     - 31:0
     - read, write clears
     - 0
     - client credits that arrive at the credit manager while ``credit_init`` is 1, which it discards,
       saturating, counted three cycles after arrival.
       Elastic-buffer credits are not counted. A clearing write loses the credits of its own cycle.

Ingress, node 1
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 10 34

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000 to 0x0FF
     - queue map entry q
     - 31:0
     - read, write
     - 0 after the sweep
     - entry of queue q (see `Queue map entry`_)
   * - 0x100
     - DROP_MISMATCH
     - 31:0
     - read, write clears
     - 0
     - cells dropped for an invalid or mismatched entry
   * - 0x101
     - DROP_OVERFLOW
     - 31:0
     - read, write clears
     - 0
     - cells dropped with the elastic buffer full
   * - 0x102
     - DROP_INIT
     - 31:0
     - read, write clears
     - 0
     - cells dropped during initialization, BIST or the sweep
   * - 0x103
     - CELLS_FORWARDED
     - 31:0
     - read, write clears
     - 0
     - cells sent on the forward buses
   * - 0x104
     - STATUS
     - 0
     - read
     - 1
     - map sweep pending or running
   * -
     -
     - 7:1
     - read
     - 0
     - elastic-buffer occupancy, 0 to 64
   * - 0x105
     - BIST_MACRO_FAIL
     - 8:0
     - read
     - 0
     - BIST fail by macro (release 1.1): bits 0 to 7 elastic-buffer register files 0 to 7, bit 8 the
       queue map (see `Result per macro`_)

The ingress counters wrap. An event is counted two cycles after it happens, and a clearing write in
the same cycle as a count loses that count.

Slice s, node 2+s
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 14 30

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000 + c
     - BASE c
     - 7:0
     - read, write
     - c*(256/CLIENTS)
     - first slot of client c's region
   * - 0x020 + c
     - SIZE c
     - 8:0
     - read, write
     - 256/CLIENTS
     - slots of client c's region, 1 to 256
   * - 0x040
     - DROP_FULL
     - 31:0
     - read, write clears
     - 0
     - cells dropped for a full region
   * - 0x041
     - DROP_ORPHAN
     - 31:0
     - read, write clears
     - 0
     - non-sop cells with no packet open
   * - 0x042
     - DISCARD_OVERSIZE
     - 31:0
     - read, write clears
     - 0
     - packets discarded for filling their region
   * - 0x043
     - GRANT_BAD
     - 31:0
     - read, write clears
     - 0
     - grants to client ``CLIENTS`` or above, except while the slice sees ``bist_mode``
   * - 0x044
     - ERROR_PACKETS
     - 31:0
     - read, write clears
     - 0
     - E blocks sent
   * - 0x045
     - BLOCKS_SENT
     - 31:0
     - read, write clears
     - 0
     - blocks other than idle sent, both lanes
   * - 0x060
     - STATUS
     - 0
     - read
     - 1
     - slice empty (``bist_idle``)
   * -
     -
     - 1
     - read
     - 0
     - slice BIST engine busy
   * -
     -
     - 2
     - read
     - 0
     - slice BIST engine done, held until the next run starts or a core reset, as at the top
   * -
     -
     - 3
     - read
     - 0
     - slice BIST engine fail, held until the next run starts or a core reset, as at the top
   * - 0x061
     - BIST_MACRO_FAIL
     - 3:0
     - read
     - 0
     - BIST fail by macro (release 1.1): bit b is bank b (see `Result per macro`_)

At ``CLIENTS = 6`` the default regions are 42 slots each from slot 42c, and slots 252 to 255 belong to no
client until software assigns them. Client numbers c from ``CLIENTS`` to 31 read 0 and ignore writes, and
so does STATUS. A SIZE of 0 or above
256 is unspecified. The slice counters saturate at all
ones. A clearing write keeps the events of its own cycle, so the counter reads those after the write.

BASE and SIZE are the software copies. The slice works from a working copy that is loaded while it
sees the initialization window, so a new region takes effect only after the next re-initialization,
BIST run or core reset (a core reset also restores the reset values). Software must write BASE and
SIZE only while the window is closed (STATUS bit 4 of the top reads 0), because a write that lands in
the last cycles of a window can leave a client's working region and its credits apart (see `Requests
that meet`_). Software must keep the regions from overlapping, and overlapping regions are
unspecified. To give one client the whole buffer, write its BASE to 0 and SIZE to 256, set the other
sizes to fit (or leave those clients without traffic in regions of their own), and write CONTROL
bit 1.

Register access
---------------

The ring half of the controller takes one request at a time: ``ring_in_ready`` is 0 from the edge that
takes a request until its response has been taken on ``ring_out``. The core half sends the request as
a chain message through the top node, slice 0, slice 1, the ingress, slice 2 and slice 3 in that
order and back. Only one message is in the chain at a time. A local register of a node answers in the
cycle the node offers the access, so ordinary accesses take a fixed time: a register read takes about
8 ring cycles from ``ring_in_valid`` to ``ring_out_valid`` (62 ns for node 0 and 64 ns for node 5 at the
nominal clocks). A queue map access can wait longer (see `Requests that meet`_).

A response has error set when the address names no node (6 to 15), when the core is in reset as the
request is taken, or when a core reset starts while the request is in progress. In the last case the
access may or may not have taken effect.

Initialization, resets and BIST
===============================

Initialization and credit_init
------------------------------

Three events open the initialization window: a core reset, a BIST run and a re-initialization
(CONTROL bit 1). While the window is open ``credit_init`` is 1 and every partition sees ``cfg_clear``.
The window stays open for ``CREDIT_INIT_CYCLES`` (320) core cycles after the event ends, then
``credit_init`` falls. At a re-initialization ``credit_init`` is 1 at the pin for 321 cycles in the RTL. After a core reset this is 328 core cycles after ``core_rst_n`` rises (one more
when the synchronizer resolves late). The partitions see ``cfg_clear`` fall two cycles after
``credit_init`` falls, and at a BIST run or re-initialization they see it rise two cycles after
``credit_init`` rises.

While a partition sees the window it drops every arriving cell and clears all datapath state (elastic
buffer, write buffers, stored cells, pointers, packet state, prefetch FIFOs and encoder state). Its
configuration stays. Cells that were in the bridge when the window opened are lost without count or
credit. Grants get idle blocks. The slices hold each client's release counter at its new region size
and the ingress holds 64 elastic-buffer credits. When the window closes these drain like any other
release, so the full credits reach the NPU only after ``credit_init`` has fallen. The credit manager
sends nothing while ``credit_init`` is 1 and discards every release that arrives meanwhile (counted in
CREDIT_DROP).

``credit_init`` is 1 from the first ``core_clk`` edge of a core reset (one edge later when the asynchronous
assertion resolves late) and stays 1 through the reset and the window after it. The NPU must stop
within 32 cycles of the rise, as stated above. STATUS bit 4 shows the window as the west end of the
block sees it, three cycles ahead of the ``credit_init`` pin.

Reset pulses
------------

``core_rst_n`` must stay low for at least 16 core cycles and ``ring_rst_n`` for at least 4 ring cycles, so
that the channel pipelines are flushed. At power-up both resets must be asserted together for at least
8 ring cycles with both clocks running.

Core reset alone
----------------

A core reset returns every core flop to its reset value: all registers (region sizes included), all
counters, the datapath, the credit manager and the core half of the ring controller. The queue map
SRAM keeps its contents through the reset but is swept to all invalid in the 256 cycles after it,
while the window is still open, so every queue reads 0 afterwards. A core reset during a BIST run
aborts the run, and STATUS then shows neither busy nor done nor fail.

The ring domain keeps running and ``ring_in_ready`` stays 1. The ring half sees the core reset within
two ring edges of the fall of ``core_rst_n`` until four ring edges after its rise. A ring request taken in
that time, or waiting in the core when the reset starts, is answered at once with error set and read
data 0.

Ring reset alone
----------------

A ring reset clears the ring half of the controller. ``ring_in_ready`` and ``ring_out_valid`` follow the
synchronized ring reset: they can be 1 at the first and second ``ring_clk`` edges after ``ring_rst_n``
falls, and are 0 from the third until four ring edges after ``ring_rst_n`` rises. A request taken at
the first edge is carried out and one taken at the second is not, and neither is answered. A response
that was offered is withdrawn and lost. The core domain, traffic and credits are not
affected. An access that is already in the chain completes there (a write takes effect) and its
response is dropped. A request
taken after the ring reset enters the chain only after that old access has come back, so a response
always answers its own request.

Re-initialization
-----------------

A write of 1 to CONTROL bit 1 opens the initialization window without a reset. Configuration is kept:
the queue map is not swept, BASE and SIZE are loaded into the working copies, and the counters keep
counting. The write itself completes normally. A write while the window is already open starts its
320 cycles again.

BIST
----

A write of 1 to CONTROL bit 0, or a rising edge on ``bist_start``, requests a run. The run is accepted
only when every partition reports that it is empty (elastic buffer and ingress pipeline, write
buffers, regions and prefetch FIFOs, and the encoder, so a packet that still owes its terminate refuses
the start). Otherwise it is refused: STATUS bit 3 is set, done and fail keep
their values, and traffic goes on untouched. A request while a run or its closing window is in progress
is ignored and not refused. The NPU must stop traffic and let the bridge drain before it starts a run.

An accepted run sets STATUS busy and clears done, fail and refused. In the RTL ``bist_done`` falls four
cycles before ``credit_init`` rises at the pin (three when CONTROL is written with bits 0 and 1
together). It opens the initialization window
and holds it open for the whole run, and raises ``bist_mode`` to every partition, so the collars select
the BIST engines. Every partition runs March C- on all its macros in parallel, 10N+4 cycles for N
words (2,564 for a 256-word macro, 644 for a 64-word one). When every partition is done, ``bist_mode``
falls, the fail results are latched, and the window closes 320 cycles later as after a reset. The
ingress sweeps the queue map again, and the slices load their region working copies. Then done is set
and busy cleared, and ``bist_done``, ``bist_fail`` and STATUS show the result until the next accepted
run or core reset. A run takes about 3,000 core cycles from the CONTROL write on the ring to the STATUS
read that shows done, including the ring latency and the closing window (2,989 and 3,040 cycles were
measured, depending on when the status is read). Note that ``bist_done`` rises
two cycles before ``credit_init`` falls, so a cell sent in the first cycle after ``bist_done`` rises is
still an initialization drop.

During a run every grant gets an idle block, no credit is sent, cells are dropped (DROP_INIT) and queue
map accesses wait until the run and the sweep after it have finished. Other registers can be read.

Result per macro
----------------

Release 1.1 adds one fail bit per macro to the node of each partition, in its BIST_MACRO_FAIL register,
so that production test and failure analysis can name the failing macro. The top's STATUS keeps one
bit per partition. The bits follow the order of the macro instances:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - register
     - bit
     - macro instance
   * - slice s, 0x061
     - b (0 to 3)
     - ``g_bank[b].u_sram.u_macro``, bank b of the slice buffer
   * - ingress, 0x105
     - b (0 to 7)
     - ``u_ebuf.g_bank[b].u_bank.u_macro``, elastic-buffer register file b (bytes 8b to 8b+7 of a cell)
   * - ingress, 0x105
     - 8
     - ``u_map.u_map.u_macro``, the queue map

A macro's bit is set when a read of the March returns a word from that macro that differs from the
expected word in any bit, and it stays set for the rest of the run. The bit is set in the same cycle as
the partition engine's own fail, so slice STATUS bit 3 is 1 exactly when the slice's BIST_MACRO_FAIL is
not 0. After a run, top STATUS bit 5 is 1 exactly when the ingress's BIST_MACRO_FAIL is not 0, and
top STATUS bit 6 + s exactly when that of slice s is not 0.

The bits keep the previous run's result until the partition takes the start of a new accepted run,
and are cleared then. A partition takes the start at most 20 core cycles after the run is accepted,
that is after the CONTROL write is taken at node 0 or after ``bist_start`` rises at the pin (with
the synchronizer), and at least 64 cycles before the first read of the March. A read whose request
is taken on the ring after the response to the starting CONTROL write, or 20 core cycles or more after
``bist_start`` rises, returns only bits of the new run. An earlier read may still return the previous
run's result. The bits then hold until the next accepted run starts or a core reset. A refused or
ignored start, a re-initialization and a ring reset leave them unchanged. They are reset to 0 by a
core reset only. Writes to BIST_MACRO_FAIL are ignored and complete without error, and the bits above
the listed ones read 0.

A read of BIST_MACRO_FAIL can be made at any time, during a run too (it is not a queue map access, so
it does not wait for the run). During a run, once the partition has taken the start, it returns the
macros that have failed so far in that run, a subset of the final result, and a later read never
returns fewer. A core reset in mid-run aborts the run and clears the bits, so the first read that
completes without error after the reset returns 0, unless a new run has been accepted since (see
`Core reset alone`_ for the requests answered with error around the reset). A ring reset in mid-run
leaves the run and the bits alone, and the first read taken after it returns the bits found so far in
the run.

The first failing word address is not recorded (see the plan's section on changes after release 1.0
for the reason).

No transfer while in reset
--------------------------

No port takes a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - while its logic is in reset
   * - cell port
     - cells are ignored by the ingress, not counted and not credited
   * - grant ports
     - grants give no block, and ``block<s>_valid`` is 0
   * - credit port
     - ``credit_init`` is 1, and ``credit_valid``, ``credit_buf``, ``credit_client`` and ``credit_count``
       are 0 in every cycle in which ``credit_init`` is 1
   * - ``ring_in``
     - ``ring_in_ready`` is 0 during a ring reset from the third ``ring_clk`` edge after ``ring_rst_n``
       falls. During a core reset requests are taken by the ring half, which is not in reset, and
       answered with an error
   * - ``ring_out``
     - ``ring_out_valid`` is 0 during a ring reset from the third ``ring_clk`` edge after ``ring_rst_n``
       falls

The partitions see the reset at their ports seven core cycles after ``core_rst_n`` falls and nine cycles
after it rises, through the synchronizer and the channel pipeline, and each registers it once more inside.
Until a partition is in reset it works on. Cells that arrive in those cycles are taken and then lost in
the reset, and grants in those cycles still get blocks from the state before the reset, five cycles later.
A model that resets at the pin should leave unjudged the blocks of grants made in the first eight cycles
after the fall of ``core_rst_n``.

First cycle after each reset
----------------------------

* A cell in the first core cycle after a core reset is released finds the ingress still in reset or in
  the window. It is dropped without credit, and counted in DROP_INIT when the ingress is already out
  of reset. The NPU holds no credit then.
* A grant in the first cycle after a core reset gives no block while its slice is still in reset, and
  an idle block after.
* A ring request taken at ring edges 1 to 4 after ``core_rst_n`` rises is answered with an error, because
  the ring half still sees the core reset. From edge 5 on it is carried out normally. A queue map write
  taken then waits for the sweep to end, is then written and acknowledged, and is not erased.
* A ring request in the first ring cycle after a ring reset is taken as soon as ``ring_in_ready`` rises
  and is answered normally, after any access left in the chain from before the reset has come back.

Requests that meet
==================

This section gives the outcome wherever two requests can meet on one address, register, counter or
resource, or states that their order is free. Cycles are counted at the ports of the level named in
the row. The last column names the test that shows the outcome: a test of the full-chip bench (run
with ``+test=NAME``) or a unit bench of ``tb/unit`` (``make unit``).

Registers and the ring
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - requests
     - outcome
     - shown by
   * - queue map write or read against cell lookups
     - the access is issued in the first cycle w in which no cell is in the ingress input register, no
       sweep is pending and no BIST runs. Cells at the cell port before cycle w see the old entry and
       cells from cycle w on see the new one. The access is acknowledged on the chain after the SRAM
       access, and a read returns the whole 32-bit word. While the access waits the ingress holds back
       ``rel_buf``, so an NPU that obeys its credits must leave a free cycle within 64 cells and the
       credit loop.
     - ``ingress_tb`` (a write under traffic on every credit; cells from the write's SRAM cycle on
       see the new entry), full bench ``map_load``
   * - queue map access against the sweep or a BIST run
     - the access waits until the run and the sweep after it have ended and is then performed, so a
       write persists
     - ``ingress_tb`` (a read during the sweep, a write during BIST), full bench ``core_reset`` (the
       map written right after the reset)
   * - BASE or SIZE written while traffic flows
     - the working copy is unchanged until the next window, so traffic, releases and grants of that
       client go on with the old region
     - ``slice_tb`` (a SIZE write under traffic)
   * - BASE or SIZE written while the slice sees the window (``cfg_clear``), with ``cfg_clear`` falling
       at the slice port in cycle f (the first cycle at 0) and the write's header at ``cfg_in`` in
       cycle c
     - for c <= f-5 the new value is taken into the working copy when the window closes. For c >= f-3
       it waits for the next window. For c = f-4 the working copy takes the new value while the write
       pointer, read pointer and release counter of the client keep the old one, so its region and
       its credits disagree until the next window. Software must therefore write BASE and SIZE only
       while STATUS bit 4 of the top reads 0 (see `Slice s, node 2+s`_).
     - ``slice_tb`` (SIZE written five, four and three cycles before the fall)
   * - clearing write to a counter and an event in one cycle
     - the slice keeps every event counted from the cycle after the clear acts (events of grants from
       the header's cycle c+2 on). The ingress counters and CREDIT_DROP lose an event counted in the
       clear's own cycle: for DROP_MISMATCH a drop of a cell at the cell port in cycle c-1
     - ``slice_tb`` (GRANT_BAD), ``ingress_tb`` (DROP_MISMATCH), ``top_control_tb`` (CREDIT_DROP)
   * - CONTROL written with bits 0 and 1 both set
     - with every partition empty, one BIST run and its window. Otherwise the start is refused (STATUS
       bit 3) and the re-initialization opens the window as usual
     - ``top_control_tb``
   * - ring access during a core reset
     - error response, read data 0
     - ``ring_ctrl_tb``, full bench ``core_reset``
   * - core reset while an access is in the chain
     - error response at once. The access may or may not have taken effect
     - ``ring_ctrl_tb``, full bench ``core_reset``
   * - ring access during a ring reset
     - taken whole at the first and second ring edges after ``ring_rst_n`` falls, carried out if taken
       at the first and not if taken at the second, and not answered. Not taken from the third edge on
       (``ring_in_ready`` is 0)
     - ``ring_ctrl_tb``
   * - ring reset while an access is in the chain
     - the access completes in the chain (a write takes effect) and its response is dropped. The next
       request enters the chain after the old message has come back
     - ``ring_ctrl_tb``, full bench ``ring_reset`` (during a map write)

Credits
-------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - requests
     - outcome
     - shown by
   * - a release or refund that arrives while ``credit_init`` is 1
     - discarded and counted in CREDIT_DROP, and the full credits follow the window
     - ``credit_mgr_tb`` (windows in mid-traffic)
   * - a write-buffer credit (``fwd_credit``) against a window
     - the ingress holds ``WB_CELLS`` credits of each slice while it sees ``cfg_clear`` and ignores
       every pulse that arrives then, and a slice sends none while it sees ``cfg_clear``, so each slice
       starts the next traffic with exactly ``WB_CELLS`` credits
     - ``ingress_tb`` (pulses inside the window)
   * - releases of up to three cells of one slice in one cycle (two lanes and a drop, orphan or
       discard)
     - all are added to the client's release counter, none is lost. The counters drain one client a
       cycle in round-robin order, at most 15 credits a message
     - ``slice_tb`` (every credit back after random traffic)
   * - a drop and a freed entry in the ingress in one cycle
     - both are added to the pending elastic-buffer credits and sent as ``rel_buf`` pulses on later
       cycles
     - ``ingress_tb`` (random traffic with drops)
   * - releases of one client from its slice and an ingress refund in one cycle
     - the credit manager adds both
     - ``credit_mgr_tb``
   * - a credit message and an elastic-buffer credit
     - independent, both can come in one cycle
     - ``credit_mgr_tb``

Cells and grants
----------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - requests
     - outcome
     - shown by
   * - two grant lanes for one client in one cycle
     - lane 0 first, lane 1 continues from lane 0's result (see `Grants and blocks`_)
     - ``slice_tb``, full bench ``single`` and ``burst``
   * - two grant lanes for different clients
     - independent, the order is free
     - ``slice_tb``
   * - cell of a client and a grant of the same client
     - independent, and a packet is sent only after the write-buffer entry of its closing cell has
       retired
     - ``slice_tb``, full bench ``workload``
   * - grant for a client whose BASE or SIZE is being written
     - served from the working copy, so unaffected until the next window
     - ``slice_tb`` (a SIZE write under traffic)
   * - grant during ``cfg_clear`` or ``bist_mode``
     - idle block, the client state is not touched. A grant at the slice port in the cycle that
       ``cfg_clear`` or ``bist_mode`` rises there, or later, gets an idle block, and one a cycle earlier
       still gets its block. The grant pins reach the slice ports in the same cycle, so at a
       re-initialization or an accepted BIST start the grants from two cycles after ``credit_init``
       rises at the pins get idle blocks. A packet being sent is cut off there and gets neither a
       terminate nor an E block
     - ``slice_tb`` (a window in mid-packet), full bench ``bist``
   * - cell for a full region and a grant that frees a slot of the same client
     - a cell at ``fwd_valid`` in cycle n finds the slot free only if the grant was at the grant port in
       cycle n-3 or earlier. A cell in cycle n-2 or later of the grant is dropped (DROP_FULL). Only a
       cell sent without a credit can meet this
     - ``slice_tb`` (cells two and three cycles after the grant)
   * - cell for a full elastic buffer and a freed entry
     - a cell at the cell port in cycle n is taken only if the read that frees the entry was issued in
       cycle n+2 or earlier, that is, for a ``fwd_credit`` pulse at the ingress port in cycle n or
       earlier. Otherwise it is dropped (DROP_OVERFLOW). Only a cell sent without a buffer credit can
       meet this
     - ``ingress_tb`` (cells one cycle before and in the cycle of the pulse)

BIST, windows and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - requests
     - outcome
     - shown by
   * - BIST start with cells stored
     - refused, STATUS bit 3 set, traffic unaffected
     - full bench ``bist``
   * - BIST start just after traffic has started again
     - the controller reads each partition's empty flag two to six cycles after the partition set it
       (four for the ingress), so a cell at the cell pins in the four cycles before the controller
       takes the start is not seen. The run is then accepted and that cell is lost in its window like
       any other, without count or credit. The NPU must therefore stop traffic and let the bridge
       drain before it starts a run
     - none at this level (needs the full-chip bench)
   * - BIST start from the register and from the pin in one cycle
     - one run
     - ``top_control_tb``
   * - BIST start during a run or its closing window
     - ignored, not refused
     - ``top_control_tb``
   * - re-initialization during a BIST run
     - while the engines run (STATUS busy, ``bist_mode`` 1) it changes nothing, because the run holds the
       window open anyway. In the closing window it restarts the 320-cycle count, so done and the fall
       of ``credit_init`` come up to 320 cycles later
     - ``top_control_tb``
   * - re-initialization while the window is already open (after a reset or another
       re-initialization)
     - the count restarts, so the window closes 320 cycles after the last request
     - ``top_control_tb``
   * - core reset during a BIST run
     - the run is aborted. STATUS shows neither busy nor done nor fail, and the map is swept as after
       any reset
     - ``top_control_tb``
   * - ``bist_start`` held at 1 through a core reset
     - no run until the pin falls and rises again
     - ``top_control_tb``
   * - ring access during a BIST run
     - queue map accesses wait for the run and the sweep after it. Other registers are read and
       written as usual
     - ``ingress_tb`` (a map write), full bench ``bist`` (slice STATUS read during the run)
   * - cell during a BIST run
     - dropped and counted in DROP_INIT
     - ``ingress_tb``, full bench ``bist``
   * - BIST_MACRO_FAIL read during a BIST run (release 1.1)
     - the macros that have failed so far in the run, never fewer than at an earlier read of the same
       run, and a subset of the final result. A read that meets the start may still see the previous
       run's result (see `Result per macro`_)
     - full bench ``bist_fault`` (reads during the runs)
   * - core reset or ring reset in mid-run, then a BIST_MACRO_FAIL read (release 1.1)
     - after a core reset the first read without error returns 0. After a ring reset the first read
       returns the bits found so far, and the run goes on to its result
     - full bench ``bist_fault`` (each reset alone in mid-run, a read in the first ring cycle after it)
   * - write to BIST_MACRO_FAIL (release 1.1)
     - ignored, completes without error
     - full bench ``registers``
   * - re-initialization with cells stored
     - the cells are lost without count or credit, and the full credits follow the window
     - ``slice_tb`` (a window in mid-traffic), full bench ``full``
   * - core reset while the ring runs
     - the ring half answers every request with an error until four ring edges after the reset ends,
       and ``ring_in_ready`` stays 1 (see `Core reset alone`_)
     - ``ring_ctrl_tb``, full bench ``core_reset``
   * - ring reset while the core runs
     - traffic, credits and the registers go on unaffected (see `Ring reset alone`_)
     - ``ring_ctrl_tb``, full bench ``ring_reset``
   * - grant in the first eight cycles after ``core_rst_n`` falls
     - still served from the state before the reset, because the partitions see the reset seven cycles
       after the pin
     - none (the full bench leaves these blocks unjudged)

Ports of the ingress
====================

The partitions see only ``core_clk``. Their ``core_rst_n`` is a synchronous reset from the top, and
``cfg_clear``, ``bist_mode`` and ``bist_start`` reach all five partitions in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 32 8 8 52

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``cell_valid``, ``cell_header``, ``cell_data``
     - in
     - 1, 32, 512
     - cell port, from the top pins
   * - ``fwd_west_valid``, ``fwd_west_head``, ``fwd_west_data``
     - out
     - 1, 16, 512
     - cells of slices 0 and 1, to slice 1
   * - ``fwd_east_valid``, ``fwd_east_head``, ``fwd_east_data``
     - out
     - 1, 16, 512
     - cells of slices 2 and 3, to slice 2
   * - ``fwd_credit``
     - in
     - 4
     - bit s: one write-buffer credit back from slice s
   * - ``rel_valid``, ``rel_client``
     - out
     - 1, 6
     - refund of one credit of client ``rel_client`` (mismatch drop)
   * - ``rel_buf``
     - out
     - 1
     - one elastic-buffer credit
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 32
     - register chain in
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 32
     - register chain out
   * - ``cfg_clear``
     - in
     - 1
     - initialization window
   * - ``bist_mode``, ``bist_start``
     - in
     - 1, 1
     - collars to the engines; start pulse, acted on only with ``bist_mode``
   * - ``bist_done``, ``bist_fail``, ``bist_idle``
     - out
     - 1, 1, 1
     - results of the ingress run; elastic buffer and pipeline empty
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - ingress scan chains

The two forward buses carry the same head and data from one register, and only the valid differs.
The ingress holds one write-buffer credit counter for each slice, ``WB_CELLS`` (6) after reset and
while it sees ``cfg_clear``. Forwarding a cell takes one, and each ``fwd_credit`` pulse gives one back. A
pulse in cycle c can let a waiting cell leave in cycle c+5.

Timing at the ingress ports, with the cell at ``cell_valid`` in cycle n:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - cycle
   * - forward valid, buffer empty, write-buffer credit held
     - n+8
   * - ``rel_valid`` of a mismatch drop
     - n+4
   * - earliest ``rel_buf`` of a drop
     - n+5
   * - ``rel_buf`` of a freed entry
     - two cycles after its read is issued (n+7 for an empty buffer)

``rel_buf`` sends one pulse a cycle while credits are pending and no map access waits. While the
ingress sees ``cfg_clear`` it sends none, and 64 pulses on consecutive cycles start two cycles after
``cfg_clear`` falls at the port. A cell is an init drop when ``cfg_clear`` or ``bist_mode`` is 1 at the
port in cycle n or n+2, or the sweep is running. The sweep starts in the first cycle after reset and
writes one entry a cycle for 256 cycles. A BIST run arms it again, and it then runs once ``bist_mode`` has
fallen. A BIST run is started by ``bist_start`` and ``bist_mode`` both at 1 in one cycle, runs the register
file engine and the map engine in parallel, and sets ``bist_done`` about 2,565 cycles later.

Ports of the slice
==================

.. list-table::
   :header-rows: 1
   :widths: 32 8 8 52

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``slice_id``
     - in
     - 2
     - slice number, tied at the top
   * - ``fwd_valid``, ``fwd_head``, ``fwd_data``
     - in
     - 1, 16, 512
     - forward bus on the ingress-facing edge
   * - ``fwdo_valid``, ``fwdo_head``, ``fwdo_data``
     - out
     - 1, 16, 512
     - the input register itself on the opposite edge, one cycle after ``fwd_*``
   * - ``fwd_credit``
     - out
     - 1
     - one write-buffer entry retired
   * - ``rel_valid``, ``rel_client``, ``rel_count``
     - out
     - 1, 4, 4
     - ``rel_count`` credits (1 to 15) of local client ``rel_client``
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 32
     - register chain in
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 32
     - register chain out
   * - ``cfg_clear``
     - in
     - 1
     - initialization window
   * - ``bist_mode``, ``bist_start``
     - in
     - 1, 1
     - collars to the engine; start pulse, acted on only with ``bist_mode``
   * - ``bist_done``, ``bist_fail``, ``bist_idle``
     - out
     - 1, 1, 1
     - results of the slice run; write buffer, regions and encoder empty
   * - ``grant_valid``, ``grant_client``
     - in
     - 2, 8
     - grants of lanes 0 and 1, client of lane l in ``[4l+3:4l]``
   * - ``block_valid``, ``block_data``
     - out
     - 2, 132
     - blocks of lanes 0 and 1, block of lane l in ``[66l+65:66l]``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - slice scan chains

The slice registers ``core_rst_n``, ``cfg_clear``, ``bist_mode`` and ``bist_start`` once at its port, so
it acts on them one cycle after the port value. A cell at ``fwd_valid`` in cycle n is classified in cycle
n+1, and is dropped without a trace when ``cfg_clear`` is 1 at the port in cycle n.

Every other cell with the slice's own number takes a write-buffer entry, the dropped ones included, so
every such cell returns one ``fwd_credit`` pulse, at the earliest in cycle n+5. Entries retire in
order, at most one a cycle. A cell whose local client is ``CLIENTS`` or above (which the ingress never
forwards) takes an entry and is otherwise ignored.

``rel_*`` sends one client's count a cycle, in round-robin order among clients with credits pending, and
nothing while the slice sees ``cfg_clear`` or ``bist_mode``. A slot freed by a grant at the port in cycle g
shows on ``rel_*`` in cycle g+5 at the earliest. After ``cfg_clear`` the release counters, held at the
region sizes, start to drain as soon as the slice sees ``cfg_clear`` fall.

The slice counters take an event one or two cycles after its cause.

Register chain node timing
--------------------------

A node passes a message that is not its own in exactly two cycles. For its own message, with the header
at ``cfg_in`` in cycle c, the access is offered to the local registers from cycle c+3, and a local
register answers in that cycle. The header leaves with done set in the cycle after the answer and the
data beat one cycle later. A queue map access is answered after the SRAM access, in cycle w+2 for an
access issued in cycle w. Messages must be well formed, two beats on consecutive cycles.

Scan
====

Each partition and the top have their own chains of at most 300 flops, and no chain mixes ``core_clk``
and ``ring_clk`` flops. The four slices share ``scan_in_slice``. The slice that drives ``scan_out_slice`` is
the one that ``scan_sel`` names. In the scan shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 100 MHz.
