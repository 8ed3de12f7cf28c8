T1 to T10: routing the top
==========================

The top was first routed in this series, on a new machine from a clean build folder. Each run used
the partitions' layouts of the same day (ingress I6, slice B13 and from T8 on B14) and the scripts of
the commit named. Timing is the layout's own (one corner a session, the partitions' models as
written), func mode, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - reached
     - what it showed
     - what changed next
   * - T1
     - clock tree
     - Global route found no access point for 36 south pins (DRT-0073): each lay on the very
       track of its slice's pin, with the slice on the die's edge. Setup -32.7 ps from the
       core_clk delay of the top's scan pins into the ring_clk chain heads.
     - Those scan paths get a bound of their own in func and bist.
   * - T2
     - GDS
     - Shim ports took the metal of their slices' pins (promote_pins). The router's repair
       stopped on an internal error inside the routing stage (LPN-0009), and ran in a session of
       its own. Hold -23.9 ps at FF on the grants, with 7 ps to share between grants and blocks.
     - The slice keeps 30 ps of hold in hand on its grants.
   * - T3
     - GDS
     - Setup +2.9 ps (credit outputs), hold +3.5 ps. The go/no-go figure at global route came from
       the models lengthened for the tree builder (-55 ps against -17.5 ps with the models as written).
     - Global route is judged with the models as written; finer buffer sizes at the partitions'
       clock pins; a setup margin of 15 ps in the routed repair.
   * - T4
     - GDS
     - Setup +17.1 ps, hold +9.2 ps; three shorts where the outer slices' unconnected feedthrough
       outputs had one-pin nets.
     - Those outputs are left unconnected.
   * - T5
     - GDS
     - Setup -6.8 ps on the credit outputs: the global-route repair, with both corners and the
       lengthened models, had put five hold buffers on paths with 130 ps of hold to spare.
     - No repair at global route; the routed repair runs one corner a session.
   * - T6, T7
     - GDS
     - Setup +17.9 and +19.3 ps, hold +6.0 and +5.7 ps, detailed routing clean. Sign-off's checks
       without drc on T7: 1,233 ports without a buffer, 576 shim nets with no wire to extract, and
       5,022 line-end keep-out faults where the top's wires end on partition pins that the
       abstract also covered with obstructions of their own nets.
     - The slices stand 4.32 um above the south edge (8 rows overflowed, T8), every port gets a
       buffer, and the abstracts' obstructions over a pin become part of the pin.
   * - T9
     - global route
     - Setup -146.8 ps on the grants: with no untouchable port nets left, the step after the tree
       kept the partitions where the tree builder had left them, 59 to 88 ps early.
     - The partitions' registers are aimed at the top's mean arrival.
