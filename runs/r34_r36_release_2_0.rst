R34 to R36: release 2.0, every level laid out again from the mended RTL
=======================================================================

Release 2.0 moves release 1.1's change into ``rtl/`` and mends five faults there: the 66b sync header
was inverted against IEEE 802.3 clause 49, a started packet could run dry under two grants a cycle,
the last grant before a re-initialization cut could get a stale block, and the ring and core reset
synchronizers' asynchronous stages reached ordinary flops (about 95 in the ring half and 18 in the
credit manager). Every level was synthesized, placed and routed again from the mended RTL with the
floorplan, pin orders and budgets of release 1.0.

Faults and their tests
----------------------

Each new test was written from the interface specification and failed on the RTL before the mends
(commit 047ef22, which holds release 1.1's change), and passes on release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - fault
     - test
     - failure before the mend
   * - sync header
     - the full bench's block monitor checks bits 1:0 of every block by its place in the packet, in all
       twelve runs
     - ``slice 0 lane 0: control block 0000000000000007a with sync header 10, expected 01``
   * - started packet runs dry
     - unit bench ``slice_dry_tb``: a sweep of the refill model's counterexample (A's 438-byte packet and
       B's cell arriving 0 to 12 cycles apart under two grants a cycle), random two- and three-client
       trials, the PHY-rate pattern of the fault report and two grants every cycle on four clients
     - ``client 5 lane 0: idle block inside a started packet (block 13 after the start, byte 96 of 438)``,
       with the encoder's own assertion
   * - stale block at the cut
     - run ``core_reset`` ends with the fault report's cut: slice 1, client 1, a 2,406-byte packet on
       both lanes, a CONTROL write of 2, every block checked up to the last served grant
     - ``cut: slice 1 lane 1 ... D with bytes 1328 to 1335, expected D with bytes 1392 to 1399``
   * - ring and core reset edges
     - ``scripts/check_reset_loads.py`` on the synthesized top (``make checks``, CI): every load of each
       synchronizer's asynchronous stages, through any combinational cell, must be its next stage or
       the ``credit_init`` flop
     - ``u_core_rst_sync.async_q[1]: 20 loads, 18 not allowed``, ``u_ring_rst_sync.async_q[1]: 96 loads,
       95 not allowed``

The dry-run test fails on the old RTL only through its sweep. Its phases with the fault report's
PHY-rate pattern and with two grants every cycle passed on the old RTL too, at slice level and in the
full bench's ``burst`` run, so the exact trace of the report was not reproduced.

The refill mend serves first the clients inside a packet whose end it has not picked yet, with the
most room first, counts a word that the current grants finish as room at once, starts a packet with
three words (or the whole packet) only once the descriptor of its next pick is held, and looks up the
descriptors of those clients first. The refill model (``scripts/refill_model.py``) searches every
pattern of up to two grants a cycle: the mended refill runs no packet dry at six clients without the
descriptor lookup (612,210 states) and at three clients with it (101,762 states), while the previous
order, a start with two words, room counted a cycle late and an ungated start each run dry.

Runs
----

R34 was ``make signoff SIGNOFF_FLAGS="--release --record"`` on a clean checkout of 19b1313. The
sign-off command refused the two flags together (``CI and releases compare figures with the record;
write it in a run of your own``), and two of the project's checks failed: the BIST netlist check read
release 1.1's configurations as well and found two models for one macro, and flat timing read -4.5 ps
on the credit outputs (the top's own timing +14.5 ps). The credit outputs are now gated by
``credit_init``, whose flop sits among the credit manager's counters about 90 um from the pins.
A 30 ps layout margin on the credit port left -2.7 ps; with 100 ps (``constraints/bsar_top/layout.sdc``,
commit a189b88) the placement moved and upsized the flop and flat timing read +19.8 ps.

R35 recorded the figures: ``--only design,bench,size,placement,routing,power,slack,exceptions,constrained
--record`` on each level's layout (the partitions as R34 built them, the top from a189b88), ``make
scan``, ``make checks`` and ``make handoff``. The top's power could only be recorded once the
partitions' sign-off reports existed, so R35 recorded it after the partitions' runs in R36.

R36 was the release sign-off, run as the steps of ``make signoff`` by hand in a checkout without local
changes whose build folder held R35's layouts (make found every stage up to date): ``signoff run ...
--release`` on the slice and the ingress side by side at commit 8c98add, then on the top at 9e0ae62,
which adds only the top's rows of ``runs/signoff.csv``. The scan shift simulation, the project's checks
and the hand-off are R35's, on the same layouts::

    SIGNOFF PASS bsar_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bsar_ingress: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bsar_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    PASS  record       28 of 28 items passed, 0 s                      (top; 28 and 27 at the partitions)
    ir drop/VDD 1.5789 % (at most 2.5), 11.1 mV at u_ingress            (top)
    mutants all 96.667 % (at least 85), 29 of 30 caught; control 75 %, 15 of 20 caught   (top)
    PASS scan shift of bsar_top: 72 chains, 324 cycles a pass, 4 passes
    PASS reset_loads bsar_top: 4 synchronizers, each asynchronous stage into its next stage only (9 loads, credit_init included)
    FLAT func slow 19.8 0.0 5.7 0.0 | -2.7 +0.0 -12.7 +0.0 PASS
    FLAT func fast 233.5 0.0 9.6 0.0 | +6.5 +0.0 -1.1 +0.0 PASS
    PASS bist netlist: 25 macros, none failing at its compare flop or over the ring
    make handoff: build/handoff written and checked


Before and after
----------------

Release 1.1 is the release run R30, release 2.0 the runs R35 and R36. Setup is at SS, hold at FF,
both from the sign-off command; flat timing and the targets from ``make checks``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.1 (R30)
     - release 2.0 (R35, R36)
   * - setup
     - slice +29.3, ingress +122.6, top +4.7 ps
     - slice +41.4, ingress +91.0, top +41.5 ps
   * - hold
     - slice +12.9, ingress +15.7, top +12.1 ps
     - slice +9.5, ingress +13.7, top +10.6 ps
   * - flat setup, flat hold
     - +5.7, +2.3 ps
     - +19.8, +9.6 ps
   * - setup into the macro inputs
     - slice 58.9, ingress 193.8 ps
     - slice 119.4, ingress 175.2 ps
   * - synthesized logic cells
     - slice 29,554, ingress 10,321, top 4,460
     - slice 29,843, ingress 10,867, top 4,487
   * - utilization
     - slice 54.6%, ingress 53.5%, top 84.2%
     - slice 55.1%, ingress 53.8%, top 84.2%
   * - SLVT share
     - slice 2.2%, ingress 1.5%, top 5.7%
     - slice 2.8%, ingress 1.0%, top 4.6%
   * - power (workload, TT)
     - slice 35.704, ingress 67.862, top 215.171 mW
     - slice 35.999, ingress 67.931, top 216.513 mW
   * - egress throughput, random queue order
     - 400.08, 397.92 Gb/s
     - 400.08, 397.97 Gb/s
   * - BIST on the routed netlists
     - 3,023 cycles
     - 3,023 cycles
   * - scan shift
     - slice 40 chains, ingress 16, top 72
     - the same (324, 298 and 324 cycles a pass)

The slice's hold fell by 3.4 ps and the ingress's setup by 31.6 ps, to figures that are still well
within their bars; they come from a new placement, not from a change of those paths' logic.

Not run or not read
-------------------

* No run read every drc window. Each level's sign-off read the windows that the command drew (slice 48
  of 238, ingress 36 of 98, top 250 of 1,248); a second draw (``--seed 1``, run D4) at each
  partition passed, on 48 and 36 more windows; the top had no second draw.
* R36 was not one ``make signoff`` from an empty build folder: the steps ran by hand on R35's layouts,
  and the partitions' sign-off at a commit one record update before the top's.
* The release sign-off ran in a clean checkout outside the working tree, where the lock check has
  nothing to compare (N/A); ``signoff lock`` in the working tree passed.
* The refill model proves the descriptor lookup at three clients, not six.
