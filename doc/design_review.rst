===========================
Bhaktapur-SAR design review
===========================

The plan was reviewed before design work against the requirements alone. The review worked concrete cases
through the plan, recomputed its budgets and reported the faults it could show, each with its failing case
(DR-01 to DR-15). A second review of the plan found six more cases (R2-1 to R2-6). The architecture change after RTL
freeze (write-buffer depth and refill priority, rows B-01 and B-02) was read in the same way, from the
requirements and the changed plan alone (C-01 to C-06), and so was the change after release 1.0 (the
BIST result per macro, E-01 to E-08), before its patch was written. The plan and the
specification were changed for every finding, except where the table gives the reason for none.

The tests named below are runs of the top-level testbench (``bsar_tb`` with ``+test=NAME``), unit benches
under ``tb/unit/``, or checks of the sign-off and of the project's own scripts. Every bench run checks the
credits held by the NPU model every cycle and the full credits after draining, so every run also covers the
credit invariant.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - With store-and-forward in fixed regions of 256/CLIENTS cells, a packet longer than its region never
       completes and its client stops for good (a 1,518-byte frame at 12 clients, anything above 2,048
       bytes at 8).
     - high
     - Region base and size are registers. A packet that fills its region without an end is discarded,
       counted and freed, and its later cells are dropped and freed. The largest packet of each region
       size is stated.
     - run ``errors`` (one cell over the region, then a short packet). The 1,518-byte case at 12 equal
       regions needs ``CLIENTS = 12`` and is not covered yet
   * - DR-02
     - A single 100G client with 2,000-byte frames in a 32-cell region reaches only about 92 Gb/s, because
       the next frame can complete only after the previous one has left.
     - high
     - Programmable regions let one client take the whole buffer, and the sizing rule (largest packet plus
       the credit round trip times the rate) is stated.
     - run ``single``
   * - DR-03
     - Two queues of one client interleave packets at cell level, and per-client reassembly splices them.
     - high
     - None in the structure: per-queue reassembly needs a read-modify-write of queue state for every cell,
       which the single-port map cannot give at a cell a cycle. Whole packets per client are an obligation
       of the NPU, and a start on an open packet ends it with an error block.
     - run ``errors`` (two queues of one client interleaved)
   * - DR-04
     - Two grants to one client in one cycle decided from the same state repeat a terminate and duplicate
       bytes.
     - high
     - Lane 1 continues from lane 0's result in one update a cycle, the encoder sees two descriptor
       entries and pops up to 16 bytes, and a packet starts only once its first words are prefetched.
     - run ``single`` (both lanes on one client, every length remainder at every phase of the grant
       pattern)
   * - DR-05
     - A slice can free three cells in one cycle but the release port carried one, so credits leak and the
       slice stops after about 35,000 cycles.
     - high
     - A release counter for each client, drained one client a cycle with a count.
     - run ``errors`` (two clients on both lanes every cycle with a stream of orphan cells on slice 3), and
       the credit check of every run
   * - DR-06
     - Queue map writes wait for a cycle with no cell, and with 65-byte packets on four slices the NPU can
       send every cycle, so a ring access hangs.
     - medium
     - While a map access waits, elastic-buffer credits are held back, so a free cycle comes within 64
       cells and the credit loop.
     - run ``map_load``
   * - DR-07
     - ``credit_init`` rose only after a core reset, so a cell sent on an old credit just after the reset
       was taken and the elastic buffer could be overrun.
     - high
     - ``credit_init`` resets to 1 and is held for a stated time, cells meanwhile are dropped without a
       credit, and the full credits follow its fall. A core reset is part of the protocol model.
     - run ``core_reset`` (reset in mid-traffic, the NPU sending on old credits after the release)
   * - DR-08
     - Refunding a cell dropped for a full region creates a credit that never existed, a cell for an
       invalid queue cannot name a client to refund, and a start on an open packet splices two frames.
     - high
     - The header carries the charged client, checked against the map. Refunds follow the error table of
       the interface specification.
     - run ``errors`` (invalid queue, mismatched start, whole mismatched and invalid packets, full
       region) and the protocol model
   * - DR-09
     - The ring crossing was reset from one side only: a core reset during a ring read left the ring
       waiting, and a ring reset during a map write returned a stale response.
     - high
     - Each reset is synchronized into the other domain and clears both halves. Accesses to a core in
       reset complete with an error, requests carry a sequence bit, and ``ring_in_ready`` is low during a
       ring reset.
     - runs ``core_reset`` (reset during a ring read, access in the first ring cycle after) and
       ``ring_reset``, and unit bench ``ring_ctrl_tb``
   * - DR-10
     - A BIST run started with cells stored leaves zeros in the buffer and an all-zero queue map, so
       stored packets leave as zeros and later cells are dropped.
     - high
     - BIST starts only when the bridge is empty and is otherwise refused with a status bit. Grants get
       idle blocks and no credits are sent during the run, and the reset sequence with the map sweep runs
       at its end.
     - run ``bist`` (refused with cells stored, then an accepted run and a cell right after done)
   * - DR-11
     - At about 1.5 W/mm2 with single-point bumps 50 um apart, the top's static IR drop reads 2.4 to 5%
       against its share.
     - high
     - Bumps in a 35 um checkerboard, each given as several points on the M9 straps under its pad, and
       the 3% shared as 0.5% in a partition and 2.5% at the top.
     - sign-off IR check at the top and at each partition, not run yet
   * - DR-12
     - A 136 x 124 um slice is at 57 to 64% utilization, and four slices, the ingress and the channels
       leave 28 to 44 um for a west channel limited to 12 um.
     - medium
     - First outline about 720 x 144 um with slices about 146 x 130 um and a 12 um west channel, and the
       outline set from synthesis with scan flops.
     - floorplan check in CI and the targets script on the placed design: slice 51.4%, ingress 53.6%,
       top channels 12.00 um west, about 10 um between partitions and 11.88 um north
   * - DR-13
     - The north channel's 437 raw tracks were counted as usable, while the chain, scan and releases
       needed about 310 at the west end.
     - medium
     - The channel is budgeted at 70%, the chain moves 32-bit beats and the scan-out mux sits beside each
       slice, for a demand of about 245.
     - not covered yet
   * - DR-14
     - Chains stitched by location mix ``ring_clk`` and ``core_clk`` flops in the west channel.
     - low
     - No chain mixes clock domains.
     - not covered yet
   * - DR-15
     - At 6 or 12 clients a grant can name a client that does not exist and drive unknown block data.
     - low
     - Such a grant gets an idle block and is counted.
     - run ``errors`` (every unused client number on both lanes)
   * - R2-1
     - A region's size is changed while its old credits are still held by the NPU, and the client hangs.
     - high
     - A software re-initialization (CONTROL bit 1) opens the initialization window with the
       configuration kept, so new sizes take effect with fresh credits.
     - run ``single`` (regions loaded by a re-initialization, map kept)
   * - R2-2
     - A packet that lost a middle cell in the ingress is sent as good, and a non-start cell with no open
       packet has no rule.
     - high
     - A lost flag for each charged client marks the next forwarded cell, and the slice marks the open
       packet errored. Orphan non-start cells are dropped, counted and freed.
     - run ``errors`` (lost middle cell, lost start)
   * - R2-3
     - An error block directly followed by a start block makes an 802.3 receiver drop the next good packet.
     - medium
     - An errored packet ends with E and then T_0, so the receiver is back in step before the next start.
     - run ``errors`` (every errored packet is checked against the reference model's E, T_0 framing)
   * - R2-4
     - After a ring reset alone, an old response still in the core chain can answer a new request.
     - high
     - An access-outstanding flag in the core domain, which the ring reset does not clear, keeps new
       requests out until the old message is back, and its response is dropped.
     - run ``ring_reset`` (ring reset during a map write, read of the entry in the first cycle after), and
       unit bench ``ring_ctrl_tb``
   * - R2-5
     - A queue map write soon after a core reset is acknowledged and then erased by the sweep.
     - medium
     - Map accesses wait for the end of the sweep and are acknowledged only after they are written.
     - every bench run (the map is written right after the reset is released), run ``core_reset``
   * - R2-6
     - The asynchronous assertion of a reset reaches synchronous-reset flops untimed.
     - medium
     - Two plain flops follow the asynchronous stages of each reset synchronizer, so both edges of the
       distributed reset are clocked and timed.
     - unit bench ``common_cells_tb`` and the four-state reset check (passes on the RTL and the placed
       netlists). The distributed resets are timed as ordinary paths in the sign-off runs of the slice
       and the ingress (R2, R3); the top's sign-off has not run yet.
   * - B-01
     - Found by the bench's workload run, not by a review: the elastic buffer is served in order, and a
       slice took at most four cells per write-buffer credit loop of 11 to 13 cycles. A scheduler that
       takes the next cell from the 256 queues in a random order (run ``random_queues``, seed 11)
       reached 338.33 Gb/s, under the 392 Gb/s required: the elastic buffer stayed nearly full (57.9 of
       64 entries) and its head waited for a write-buffer credit in 32% of cycles.
     - medium
     - ``WB_CELLS`` raised from 4 to 6 after RTL freeze, an architecture change read as below (rows
       C-01 to C-05). With the refill order of B-02 as well, the same run reaches 397.92 Gb/s
       (R24). Sixteen seeds gave 393.1 to 398.8 Gb/s before the refill change of B-02, and eight
       seeds 393.3 to 397.9 Gb/s after it. Eight cells would have made the slice's scan chains
       longer than 300 flops. The NPU should still spread consecutive cells over the slices
       for the full 400 Gb/s.
     - run ``workload`` (slice-interleaved order, 400.08 Gb/s) and run ``random_queues`` (random order
       over 256 queues, 397.92 Gb/s)
   * - B-02
     - Found by a seed sweep of run ``burst``, not by a review: with all six clients of a slice inside
       packets under a shared calendar, the grants moved to both lanes of one client. That client needs
       a word a cycle, the whole refill rate, but the refill's round robin gave it one pick in six, and
       the started packet ran dry (the encoder's assertion, seed 13). A packet that starts with two words
       in the cycle after its client's previous packet ended failed the same way (seed 30).
     - high
     - The refill serves packets in progress first, in the order and with the start rule of row
       C-01. The grant-to-block latency stays as it was.
     - run ``burst``, which now ends with four moves a slice of both lanes onto one client right after a
       calendar grant of that client, with a check at the block ports that no idle block falls inside a
       started packet. In the RTL copies, 240 seeds of ``burst`` without the moves and 220 seeds of the
       moves alone (``grant_move``) passed
   * - C-01
     - Reading of the changed plan (write-buffer depth and refill priority, B-01 and B-02): with the two
       lanes pairing three in-packet clients in turn ({A,B}, then {A,C}), a round robin among the named
       clients never lets B win while A and C have room, and B runs dry in about eight cycles.
     - high
     - Clients inside a packet whose last word has not been picked go first, the one with the most
       room ahead, round robin among equals. The word that the current grants finish counts as room in
       the same cycle. Descriptor lookups of those clients go first as well, and a packet starts with
       its first three words only once the refill holds the descriptor of its next pick, else with the
       whole packet. The refill's cycle model searches every pattern of up to two grants a cycle on six
       clients and finds no started packet that runs dry (612,210 states), and on three clients with
       the lookup (101,762 states). It finds one for the previous order, for a start with two words,
       for room counted a cycle after the pop and for a start without the next descriptor.
     - ``scripts/refill_model.py`` (exits 1 if the mended refill runs a packet dry, or if the previous
       order or either weaker variant does not); run ``burst``
   * - C-02
     - Reading of the changed plan: a cell dropped at classification takes no entry and so returns no
       write-buffer credit, so six drops in one slice stop the ingress.
     - none
     - No fault in the design: every cell for the slice takes an entry, a dropped one with no bank
       write, and retires with its credit. The plan now says so.
     - run ``errors`` (orphans and discarded packets in mid-traffic)
   * - C-03
     - Reading of the changed plan: ``WB_CELLS`` also sets the ingress's credit counters, so rebuilding
       only the slice leaves four credits, and the other order overruns the slice.
     - medium
     - Both partitions take the one package constant, and both are rebuilt and signed off from the same
       commit. The plan and the interface give six.
     - every bench run; the sign-off runs of both partitions
   * - C-04
     - Reading of the changed plan: pointers at six need an explicit wrap, and a bank pointer equal to
       head and tail reads a full buffer as empty.
     - none
     - Head and tail wrap from 5 to 0. The banks keep no pointers of their own: each picks the oldest
       valid entry whose bank part is unwritten, from the entries' valid and done bits. An assertion
       holds head and tail below six.
     - every bench run (assertions in the write buffer)
   * - C-05
     - Reading of the changed plan: a re-initialization that reloads the ingress's credit counters with
       credits in flight would give the ingress more credits than entries.
     - none
     - The ingress holds ``WB_CELLS`` while it sees ``cfg_clear`` and ignores every pulse that arrives
       then, and a slice clears its write buffer and sends none in the window (the interface's table
       of requests that meet).
     - unit bench ``ingress_tb`` (pulses inside the window)
   * - C-06
     - Reading of the changed plan: the section's bound (0.34 cells a cycle) should read 0.31 to 0.37,
       it gave no figure at six cells, and the slice fills 54.5% of its frozen outline against the 52%
       of the requirements.
     - low
     - Bound and figure corrected. The 52% set the outlines at RTL freeze, and the floorplan check holds
       the outline and reports the placed utilization.
     - the targets check of each level
   * - E-01
     - Reading of the changed plan: the ECO named no script steps, no patch of the testbench, no sign-off
       configuration, frozen table or targets of its own, and no check run again on the ECO'd layouts.
       The read-path slack of release 1.0 was still given as to come, and the bench's check that unlisted
       offsets read 0 would fail at the two new offsets.
     - high
     - The plan gains an ECO flow section (patches, cone copy, placement with the frozen cells locked,
       incremental routing, its own configurations with frozen tables and targets, every project check
       on the ECO'd layouts). The routed read-path slack of R25 is given. The bench's register test
       moves with the new map in the testbench patch.
     - the ECO sign-off configurations of the three levels and ``make signoff``
   * - E-02
     - Reading of the changed plan: the table of requests that meet had no row for the new register, so
       a read during a run, after a reset in mid-run, or a write had no stated outcome or test.
     - medium
     - Three rows added (read during a run, each reset in mid-run then a read, a write).
     - full bench ``bist_fault`` and ``registers``
   * - E-03
     - Reading of the changed plan: "cleared within 20 cycles of busy" cannot be seen at a port. With a
       run started from ``bist_start``, a read already in the chain reaches slice 3 before slice 3 takes
       the start and returns the previous result, which is not a subset of the new one.
     - medium
     - The clear is stated against the partition taking the start (at most 20 core cycles after the
       CONTROL write is taken or the pin rises), with the reads that are sure to see the new run, and a
       read that meets the start may return the previous result.
     - full bench ``bist_fault`` (reads during the runs)
   * - E-04
     - Reading of the changed plan: "the first read without error after a core reset returns 0" is false
       when ``bist_start`` rises again after the reset and a new run finds a fault.
     - low
     - The rule now reads "unless a new run has been accepted since".
     - full bench ``bist_fault`` (core reset in mid-run)
   * - E-05
     - Reading of the changed plan: writes to BIST_MACRO_FAIL and its upper bits were unspecified.
     - low
     - Writes are ignored and complete without error, and the bits above the listed ones read 0.
     - full bench ``registers``
   * - E-06
     - Reading of the changed plan: "partition p" was not defined against the top's STATUS bits.
     - low
     - The rule names the bits: bit 5 for the ingress, bit 6 + s for slice s.
     - full bench ``bist_fault``
   * - E-07
     - Reading of the changed plan: the longest slice chain of 283 flops contradicts the scan table's
       256 flops a chain.
     - low
     - The table holds the figures at synthesis, before the write buffer grew. The section gives the
       routed release 1.0 chain lengths (283 and 257) and says so.
     - the scan shift simulation of the ECO'd levels
   * - E-08
     - Reading of the changed plan: the cost given for a first failing address (25 x 9 flops) is too
       high, because each engine steps all its macros together and one register per engine would do.
     - low
     - The figure is corrected (8 flops in a slice, 14 in the ingress). The address is still not
       recorded, for the reason given in the plan.
     - none (a decision)
