W1: six write-buffer cells and the refill order, after RTL freeze
=================================================================

Two bench results after the freeze led to RTL changes in the slice (plan, "Changes after RTL
freeze"; review rows B-01, B-02 and C-01 to C-06). The bench figures below come from copies of the RTL
built outside the build folder with the sign-off command's own bench recipe; the layout figures come
from the flow in a separate worktree (W1), with the RTL of commit 232c1fa except the refill order,
which W1 ran with the named clients in round robin (the fewest-first order came after the second
reading).

Throughput in random queue order
--------------------------------

Run ``random_queues`` (seed 11) reached 338.33 Gb/s at commit d965a4c, against the 392 Gb/s target.
Each slice returns a write-buffer credit 10.8 to 12.8 cycles after the ingress spends it, so four
credits let a slice take 0.31 to 0.37 cells a cycle, and the in-order elastic buffer waited at its head
in 32% of cycles.

.. list-table::
   :header-rows: 1

   * - write-buffer cells
     - ``random_queues`` seed 11 (Gb/s)
     - other seeds (Gb/s)
     - added flops a slice
   * - 4 (commit d965a4c)
     - 338.33
     - 326.64 to 342.26 (3 seeds)
     - 0
   * - 6, refill unchanged
     - 398.47
     - 393.11 to 398.82 (16 seeds)
     - 1,076
   * - 6, final refill order (232c1fa)
     - 397.92
     - 393.34 to 397.92 (8 seeds)
     - 1,076
   * - 8, refill unchanged
     - 398.96
     - 398.01 to 399.52 (4 seeds)
     - 2,152, chains over 300 flops

A started packet running dry
----------------------------

A seed sweep of ``burst`` on the RTL of a46560d stopped at seed 13 on the encoder's assertion::

   [4123000] %Error: bsar_slice_encoder.sv:436: Assertion failed in bsar_tb.dut.u_slice3.u_encoder.g_check[0]

A trace showed all six clients of slice 3 inside packets when the grants moved to both lanes of
client 0. The refill's round robin over in-packet clients gave client 0 one pick in six, and its
four-word FIFO ran empty in four cycles. Serving first the clients popped in the previous cycle cured
seed 13 but failed at seed 30, where client 0 ended a packet and started the next with two words and
lost its start cycle's pick. A start from a full FIFO cured that and cost the single-client run a slot
a packet (99.05 Gb/s against 100). The refill now serves first the clients that this cycle's grants
name, which the decode register holds; the second reading of the plan then showed three clients
paired in turn on two lanes starving one of them, so the named client with the fewest words goes first.

The bench's ``burst`` run now ends with four moves a slice of both lanes onto one client right after a
calendar grant of that client, checked at the block ports. With seed 9, as in the sign-off list, it
fails on the RTL of a46560d (slice 1, 12,272 ns) and passes on 232c1fa.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``burst``
     - ``grant_move`` (moves alone)
     - ``single`` (Gb/s)
     - ``workload`` (Gb/s)
   * - a46560d
     - seed 13 fails; with the moves, seeds 9 and 13 to 17 all fail
     - seeds 13, 15, 16 fail
     - 100.02
     - 400.08
   * - named clients first, round robin
     - 240 seeds pass (before the moves were added)
     - 220 seeds pass
     - 100.02
     - 400.08
   * - 232c1fa, fewest first
     - 80 seeds pass, with the moves
     - 80 seeds pass
     - 100.02
     - 400.08

Layout W1
---------

.. list-table::
   :header-rows: 1

   * - level
     - setup (ps, SS)
     - hold (ps, FF)
     - placed cells
     - utilization
     - macro input setup (ps)
   * - slice
     - +22.7
     - +8.7
     - 42,173 (30,986 logic)
     - 54.7%
     - +62.4 (was +157.2)
   * - ingress
     - +126.3
     - +13.7
     - 18,903
     - 53.4%
     - +196.3
   * - top
     - +11.7
     - +11.1
     - 18,812
     - n/a
     - n/a

The flow's own final timing is shown. Flat timing across the levels failed on W1::

   FLAT func slow -2.8 -15.5 20.8 0.0 | -14.5 -15.5 -4.6 +0.0 FAIL
   FLAT func fast 237.9 0.0 -0.8 -0.8 | +6.5 +0.0 -11.9 -0.8 FAIL

The setup miss is on ``block1_data`` (slice 1's encoder register, behind four hold buffers of the top),
and the hold miss on ``cell_data[172]`` into the ingress's input register. The slices' registers stood
14.5 to 20.3 ps early at SS against the top's (CLOCK lines), so the next trial (W2) aims the slices
12 ps later (``BSAR_PARTITION_LATE_PS``). The scan chains hold 282 and 283 flops. Neither the sign-off
command nor the other project checks ran on W1.

Aim trial W2
------------

W2 rebuilt only the top from the W1 partitions, with the slices aimed 12 ps after the top's registers
at SS (6.9 ps at FF). The slices then stood -0.5 to +10.2 ps from the top's registers at SS and the
ingress -13.4 ps, and flat timing met::

   FLAT func slow 4.7 0.0 29.0 0.0 | -7.6 +0.0 +0.0 +0.0 PASS
   FLAT func fast 216.8 0.0 2.4 0.0 | -4.7 +0.0 -3.7 +0.0 PASS

.. list-table::
   :header-rows: 1

   * - trial
     - top's own setup / hold (ps)
     - flat setup / hold (ps)
     - flat minus own, setup / hold (ps)
   * - W1, aim 0
     - +11.7 / +11.1
     - -2.8 / -0.8
     - -14.5 / -11.9
   * - W2, aim 12 ps
     - +12.3 / +6.1
     - +4.7 / +2.4
     - -7.6 / -3.7

The top's own hold at FF fell to +6.1 ps and flat hold stays thin. Commit f313dee carries the aim.

