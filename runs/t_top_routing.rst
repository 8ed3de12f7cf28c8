T1 to T10: routing the top
==========================

The top was first routed in this series, on a new machine from a clean build folder. Each run used
the partitions' layouts of the same day (ingress I6 and slice B13 at first, from T10 on ingress I7
and slice B15) and the scripts of the commit named in its commit message. Timing is the layout's own (one corner a session, the partitions' models as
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
   * - T10
     - global route
     - At the top's mean the grants missed setup by 65.7 ps at global route; the scan crossing's
       false path had removed its bound (sign-off's constrained check).
     - The partitions are aimed to even out the setup of their port paths; the crossing keeps a
       bound of two periods.
   * - T11
     - GDS
     - -49.1 ps at global route, +16.3 ps and hold +8.2 ps after the routed repair; 45 via and
       spacing faults at the partitions' edges with the 4.32 um south margin.
     - The south margin is one strap pitch, 5.4 um.
   * - T12, T13, T14
     - GDS
     - +52.5 ps and hold -2.5 ps when the repair ended with a setup pass at SS; a hold pass at FF
       after it left setup -49.4 ps (10 ps margin) and -13.6 ps (no margin).
     - The repair ends with a session of both corners.
   * - T15
     - GDS
     - +43.6 ps, hold +6.4 ps. Sign-off (R9): 16 port buffers taken out by the repairs, and 5.93% IR
       drop at the ingress, where the abstract had joined the closed M6 interior to VDD.
     - Port buffers dont_touch; abstract pins take only their own wire.
   * - T16
     - GDS
     - +18.3 ps, hold +11.5 ps in the top's own timing; flat timing -54.9 ps and hold -36.7 ps, as
       the slices stood some 100 ps after the top's mean. Sign-off (R10, stopped): 6 port buffers
       of the flow's own taken out, IR drop 5.93% (VSS) and 2.67% (VDD) at the ingress.
     - Every port buffer kept; partitions aimed at the top's mean.
   * - T17
     - GDS
     - -6.0 ps on the grants at the top's mean, hold +11.0 ps.
     - The slices stand 20 ps after the top's mean at SS.
   * - T18
     - GDS
     - +14.0 ps, hold +11.1 ps, detailed routing clean (old grid).
     - M8 straps at a pitch of 8.75 um.
   * - T19
     - GDS
     - +19.1 ps, hold +11.1 ps, detailed routing clean; IR drop 1.60% (VDD) and 1.49% (VSS);
       flat timing +7.4 ps and hold +11.1 ps. Signed off in run R12.
     - (signed off)
