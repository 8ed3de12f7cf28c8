SP1: spare stage of release 1.2
===============================

The spare stage (plan, "Spare cells") was brought up on the routed release 1.1 levels as make
rebuilds them, on commit 5472f8e and the working tree that became 84c68b8. The rebuilt release 1.1
layouts equalled those of the release run R30 byte for byte (``cmp`` of the three ECO'd DEFs). Each
trial below ran the stage on the ingress first, then on the slice and the top. Every figure is from
the stage's own log unless a line names another report.

Trials
------

The first version placed the clusters in the routed database with the existing wires left as they
were, and routed the ties afterwards. The legalizer does not see routed wires: a design-rule check
(``drt::check_drc``) of the placed ingress found 36 violations, every one between a spare and an
existing wire or via on M1. Extraction of the finished layout then stopped on 17 nets that touched
metal of another net (RCX-0577). The stage now turns every existing wire into fixed shapes of its
own net before it places anything, blocks the held M1 shapes and their vias for placement near each
cluster site, and checks the routed ties with ``drt::check_drc`` before it accepts them.

With the tie nets connected before legalization, the legalizer pulled spares towards the shortest
tie wire: 212 of the ingress's 330 cells ended more than 8 um from their sites, one flop 93 um away,
and the ties took 2,234 um of wire. The tie nets are now made after each legalization, and the
spares are held to 8 um where free sites allow. The ingress's ties then took 241 um.

The router found no way into a few spare pins under held M2 (DRT-0073), and the design-rule check
named spares whose own M2 (``SDFHx1`` and ``XOR2x1`` carry M2 in their layouts) met a held M2 wire.
The first of these stopped the run, and the second took the slice 20 rounds of placing again without
converging. The flop and the XOR gate are now legalized first with the held M2 blocked as well, and
a spare that the router or the check still names gets a blockage over its site and is placed again.
The slice then closed in 6 rounds (18 spares placed again), the ingress in 1 and the top in 12.

Removing every filler and filling again changed the fill next to the partitions' edges, where a
gap that held a spare further in was cut into other fillers. The slice's abstract gained 129 M1
obstruction shapes and the ingress's 121, some 0.15 um from the edge, and the top's conflict check
named two top nets. Each filler that no spare overlaps now goes back in its place, and only the rest
of its gap is filled (58,003 of 58,784 fillers kept in the slice, 21,111 of 21,545 in the ingress,
54,706 of 55,151 at the top). The check itself took every via of a top net as covering two layers
each side of its own, so an M1 shape of a partition met the top's M2 and VIA23 there. For the spare
stage the check takes a via of the technology at its own two metals and cut (``--exact-vias``), and
finds no top net to route again. The ECO of release 1.1 keeps the old default.

The 3 um band along the core edge, which keeps the partitions' abstracts as they were, also held
back the top's south channel, which lies within 3 um of the die's edge. The top's cluster at
(750.7, 3.1) was legalized 146 um away, and its reach was 153 um against the limit of 65. The top has
no band now (no level reads its abstract), and its farthest spare lies 4.6 um from its site.

A stronger clock keep-out, which also blocked the tie layers over and under every clock shape on
M1 to M4, was tried on the slice outside make. The global route of the ties overflowed (GRT-0116),
and with congestion allowed the slice had not closed after 15 rounds of placing again, so it was
stopped and not kept. The stage blocks the tracks beside clock wires on M2 and M3 only.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - level
     - clusters
     - spares
     - ties
     - placed again
     - farthest from site
     - tie wire
   * - slice
     - 63
     - 567
     - 126
     - 18 in 6 rounds
     - 31.4 um
     - 823 um
   * - ingress
     - 30
     - 270
     - 60
     - 1 in 1 round
     - 9.9 um
     - 254 um
   * - top
     - 37
     - 333
     - 74
     - 45 in 12 rounds
     - 4.6 um
     - 240 um

The slice's farthest spare is the XOR gate of cluster c030, whose site lies among dense M2 wiring.
Every net of release 1.1 is kept line for line in each level's final DEF (a comparison of the NETS
entries found none changed). The spare reach check passed at every level (worst reach 30.5 um in
the slice, 25.6 um in the ingress and 58.9 um at the top, against 65), and failed on the routed top
with the cluster nearest its worst cell taken out (89.8 um, ``tests/cases/spare_reach_layout_bad.sh``).

Not done: the held wiring keeps every existing wire in place, but the tie wires still add coupling
to the wires beside them (667 of the slice's nets changed their extracted capacitance by more than
0.01 fF, 196 clock nets among them, none by more than 0.03 fF). The sign-off figures that this moved
are in the record of release 1.2.
