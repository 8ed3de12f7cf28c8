============================
Bhaktapur-SAR protocol model
============================

The credit and reassembly protocol of the bridge is checked with two Murphi models in ``model/``. The
first describes the protocol as messages between the NPU, the ingress, one slice and the credit manager,
and any order of those messages is explored. The second describes the same path cycle by cycle, with the
registers that read credit and region state in one stage and write it in a later one. Both were written
before the credit manager and the slice write path, and their findings went into the specification
(the Bhaktapur-SAR interface specification, sections "Errors", "Credits" and "Slice") and into the
testbench's directed tests.

``make model`` (or ``make -C model``) generates each checker with rumur, compiles it and runs it on two
threads. It fails if a checker reports an error or does not finish within 300 s. ``make -C model
variants`` runs the models once for every rule that was changed, with that rule as first written, and
fails unless each such variant finds an error. These runs are not part of CI.

Message model
=============

``credit_messages.m`` holds the NPU, the ingress, one slice and the credit manager. Each rule is one
message sent or taken. The NPU holds client credits and elastic-buffer credits, sends the cells of whole
packets for each client, and may send a cell on an unmapped queue. It may also break the protocol once at
a time: a cell without a client credit (which is how a region fills) or without a buffer credit (which is
how the elastic buffer overflows). The ingress checks the map, keeps the lost flags, fills the elastic
buffer and forwards on write-buffer credits. The slice allocates slots in the client's circular region,
keeps the packet state (open, errored, discarding), writes descriptors and sends the head packet cell by
cell. Releases go to the credit manager, which returns them to the NPU.

A core reset can come in any state. It clears the partitions and the credit manager and raises
``credit_init``. The NPU goes on sending on its old credits until it sees ``credit_init``, then drops them,
and after the window it either resumes the middle of its open packet or starts afresh. A
re-initialization raises ``credit_init`` first and ``cfg_clear`` at the partitions later, while the
partitions keep working in between. At the end of either window the full credits are added once
``cfg_clear`` falls.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - size
     - reason
   * - clients
     - 2
     - two clients meet in the elastic buffer, the write buffer and the credit manager
   * - region of client 0
     - 2 cells
     - packets of up to 3 cells, so the oversize discard is reached
   * - region of client 1
     - 1 cell
     - one-cell good packets only, as background load
   * - elastic buffer
     - 2 entries
     -
   * - write buffer
     - 1 cell
     - enough to hold a cell between its slot allocation and its bank writes
   * - packet tags
     - 3
     - the NPU does not reuse a tag that the bridge still holds

Pipeline model
==============

``credit_pipeline.m`` has one rule, the clock. Its parameters are the inputs of one cycle: the NPU's cell,
the shim's grant on each lane and a core reset. Every register is read from the current state and
written into the next, so a value crosses from one stage to another only through a register, a stall or
a bypass that the specification names. The model holds:

- the ingress as one register, which stands for the elastic-buffer credit, with the map check, the
  refund and the lost flags, and the write-buffer credits with their ``fwd_credit`` flop,
- the slice's input register and allocation stage (slot allocation, packet state, oversize roll-back),
- the write buffer of two cells, each cell written bank by bank into the banks the refill leaves free,
  with in-order retire,
- the refill (one bank address a cycle, two cycles to the prefetch FIFO) and two-word prefetch FIFOs,
- the two-lane encoder, lane 1 continuing from lane 0's result, which frees a slot at the last word of
  its cell,
- the release counters with up to three increments a cycle and a round-robin drain of one client a cycle,
- the ``rel_*`` channel flop and the credit manager's counters and round-robin send,
- a core reset, an init window of two cycles and ``cfg_clear`` one flop behind ``credit_init``.

Client 0 has a region of two slots and packets of up to three cells, and may send a first cell on an
unmapped queue (so its packet turns into orphans and its refund meets its releases in the credit
manager). Client 1 has a region of one slot and one-cell packets. A cell is two banks of one word each.

Checks
======

Both models check the same properties.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - client credits
     - outside the init window, for every client, credits held by the NPU, cells in flight, cells
       stored and credits on their way back add up to the region size, plus the cells the NPU sent
       without a credit and that no full-region drop has taken back yet
   * - buffer credits
     - the same for the elastic buffer (message model)
   * - write-buffer credits
     - credits held by the ingress, cells on the forward bus and in the write buffer and ``fwd_credit``
       pulses add up to the write-buffer size
   * - ownership
     - a slot is free exactly when it lies outside the client's stored range, it is allocated once, and
       the encoder reads only slots that are stored and written
   * - data and order
     - a packet without error leaves with its own cells, from its first to its eop cell, in order, and
       never with cells of another packet. Packets leave in the order they were sent (message model)
   * - compliant NPU
     - a full region and a full elastic buffer are met only when the NPU broke the protocol
   * - deadlock
     - from every state the bridge can drain with every credit back at the NPU, and client 0 can always
       deliver another packet (message model)

A message or register value that its receiver does not expect is an error: a write to a slot that is not
allocated, a read of a free slot, an overrun of the write buffer or of a descriptor FIFO, and any counter
leaving its range.

Findings
========

Each finding below changed a rule of the specification. The models keep the rule as first written behind
a constant, and ``make -C model variants`` shows each counterexample again.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - constant
     - rule as first written, and what failed
     - rule now
   * - ``OVERFLOW_REFUNDS_CLIENT``
     - A cell dropped for a full elastic buffer returned an elastic-buffer credit. The NPU had sent it
       without one, so the NPU gained a buffer credit, and the client credit the cell had spent was lost.
     - The drop returns one credit of the charged client and no buffer credit.
   * - ``OVERFLOW_SETS_LOST``
     - The same drop left the lost flag alone, so the packet's later cells closed it as a good packet
       with a cell missing.
     - The drop sets the lost flag of the charged client.
   * - ``DESC_AFTER_RETIRE``
     - A packet became visible to the refill when its eop cell passed the input stage, while that cell
       was still in the write buffer, so the refill read a slot that was not written.
     - A packet becomes visible when the write-buffer entry of its closing cell retires. Entries retire
       in order.
   * - ``DROP_RETURNS_FWD_CREDIT``
     - Only written cells returned ``fwd_credit``, so every orphan, discarded or full-region drop took a
       write-buffer credit from the ingress for good.
     - Every cell the slice takes in returns one ``fwd_credit``.
   * - ``CM_CLEARS_ON_INIT``
     - The credit manager only discarded arrivals during ``credit_init``. After a re-initialization it
       sent counts left from before on top of the full credits.
     - The credit manager clears its counters while ``credit_init`` is 1.
   * - ``FWD_CREDIT_COUNTER``
     - Two write-buffer entries, or a drop and an entry, finishing in one cycle gave one pulse.
     - At most one entry retires a cycle, dropped cells included, or a count is kept and sent one pulse
       a cycle.
   * - ``RELEASE_KEEPS_INCREMENT``
     - The drain cleared the counter it sent, losing a free of the same client in that cycle.
     - The counter becomes its value less the count sent plus the cycle's frees.
   * - ``CM_ADDS_BOTH_ARRIVALS``
     - A slice release and an ingress refund of one client in one cycle were counted once.
     - The credit manager adds both.

Writing the pipeline model also showed that the head descriptor cannot stay in its FIFO until the
terminate block. By then the packet's last slot is free, a new packet can take it, and a FIFO of one entry
a slot overflows. The encoder takes the cell count and error flag of a packet when it starts it.

Each bank of the write buffer takes the oldest entry that still needs it, so entries retire in order and
a slot that an oversize discard rolled back is written last by the cell that takes it again. The model was also run
with a free choice of entry, and it found no error within 300 s. At this size the cells of one
client are spaced by the credit round trip, so two entries for one slot hardly ever meet. The rule stays
in the specification, and a directed test covers it.

Decisions
=========

The models needed these rules, which the specification did not give at first:

- The init window outlasts the NPU's stop time and every cell on the bus and in the ingress's input
  stages, so no cell sent on an old credit is left when ``credit_init`` falls.
- ``cfg_clear`` falls at every partition after ``credit_init`` falls at the top. The other order would
  have the credit manager discard the full credits.
- The non-eop cell that would fill its region with an open packet is not written. The discard releases
  the packet's cells and that cell together.
- A sop dropped for a full region still closes the open packet as errored, so the later cells of the
  new packet are orphans.
- A packet with an error ends in E and is not checked for content. The models do not check that a
  packet is marked errored only when one of its cells was lost.

Results
=======

The runs below were made on two threads with ``make -C model``. Compiling each checker takes about one
more minute.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - model
     - states
     - rules fired
     - time
   * - ``credit_messages``
     - 659,457
     - 3,571,914
     - 24 s
   * - ``credit_pipeline``
     - 714,208
     - 7,981,692
     - 141 s

Every variant of ``make -C model variants`` finds its error, most within a few seconds.

What the models leave out
=========================

- Queue map accesses and the hold-back of ``rel_buf`` while one waits. They only delay credits.
- The map sweep, BIST runs (the same sequence as a re-initialization), the register chain and changes
  of region sizes, which take effect while ``cfg_clear`` is 1.
- More than one slice, more than two clients and regions above two slots. A one-cell region stands for
  client 1.
- Byte counts. Every cell is full, and in the pipeline model a grant takes a whole bank word.
- E and T_0 as two grants (one grant in the pipeline model).
- Prefetch underrun. A grant for a client in a packet with an empty prefetch FIFO changes nothing in the
  pipeline model, so the refill rate is left to the testbench's sustained run.
- The cell bus and the channel of ``rel_*`` in the message model, which only delay messages, and the
  progress of client 0 in the pipeline model (its drain property is kept).
