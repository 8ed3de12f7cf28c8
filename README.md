# Bhaktapur-SAR

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between a router NPU and its FlexE
shim, for one 400G FlexE group. It takes 64-byte cells from 256 queues on a credit-based bus, maps them to
clients, and reassembles them into packets in four slices, one for each 100G PHY. Each slice answers the
shim's calendar grants with 66b start, data, terminate and idle blocks, two lanes a cycle. The design is
built in ASAP7 at 1.0625 GHz as a top with two hardened partitions, the ingress (one instance) and the
slice (four instances, the east two mirrored), with 25 SRAM macros behind BIST collars, and full scan.

![Top level, placed: west channel, slice 0, slice 1, ingress, slice 2 and slice 3 (mirrored)](doc/images/bsar_top_placed.png)

![Slice, routed (layout B12)](doc/images/bsar_slice_final.png)

The pictures in `doc/images/` are drawn by `flow/common/picture.tcl` during `make` and scaled down for the page.

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_model.rst`) and the integration notes (`doc/integration.rst`).

## Status

The slice and the ingress are routed to GDS and signed off in full; the top is placed with its clock
tree but not routed. The RTL is frozen at commit f44a06b (see below). Figures come from the sign-off
runs named in the table (records in `runs/`, sign-off figures in `runs/signoff.csv`). M4 is a run of the
bench and mutant checks alone at commit 751a177 with the ten-run bench, on the slice and the top. R2 is the whole
sign-off of the slice's layout B12 at commit f44a06b, R3 that of the ingress's layout I5 at commit
751a177, and P4 the placement of the top at commit 39253f4.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 0.941 ns, WNS >= 0 in func, bist and shift | slice +20.6 ps, ingress +129.7 ps (routed, sign-off); top -44.0 ps (placed) | R2, R3, P4 | met in both partitions; top open (not routed) |
| hold at FF | >= 0 | slice +14.8 ps, ingress +16.1 ps | R2, R3 | met in both partitions |
| clock-pin slew at TT | <= 60 ps | slice 34.1 ps, ingress 33.9 ps | R2, R3 | met |
| static IR drop | 0.5% a partition, 2.5% the top | slice 0.294%, ingress 0.800% | R2, R3 | slice met; ingress open (memory clock buffers) |
| DRC and LVS | clean | clean in both partitions | R2, R3 | met in both partitions; top not routed |
| utilization of each partition | 52% | slice 53.2%, ingress 55.9% (routed) | R2, R3 | recorded; outlines at 52% in the plan |
| cells | 117,000 placed (plan) | slice 35,950, ingress 15,279, top 7,569: 166,648 with four slices | R2, R3, P4 | over the plan (see the plan's sizing) |
| egress throughput, four slices | >= 392 Gb/s | 400.08 Gb/s | R3 bench | met |
| BIST, March C- over all macros from the ring | < 20,000 cycles | 2,989 cycles | R3 bench | met |
| grant to block | <= 6 cycles | 5, asserted every cycle by the bench | R3 bench | met |
| coverage | 90% lines and branches | slice 98.8 / 96.8%, ingress 99.4 / 99.2% | R2, R3 | met |
| mutants | 26 of 30, 14 of 20 control | ingress 26 of 30 and 17 of 20 (R3); slice 29 of 30 and 17 of 20, top 29 of 30 and 15 of 20 (M4) | R3, M4 | met at every level |
| sign-off at every level | SIGNOFF PASS | slice and ingress: everything passes but the rows listed as open | R2, R3 | open |

Open items, each with its figure in `signoff/pending`:

* Top: not routed and not signed off. Its global route stopped on pin access at the partitions' north
  edge and its own south pins.
* Ingress: IR drop 0.80% at the memory clock buffers beside the register files.
* The slice's signed-off layout B12 was made with the layout scripts of d0e3a02; the present scripts
  (memory clock buffers under a strap) would give a slightly different slice.
* Flat timing across the hierarchy and the scan shift simulation of the routed ingress and top have not
  been run.

RTL freeze: the RTL is frozen at commit f44a06b, the last change (assertions that start once a reset has
acted). Any later RTL change needs a reason from a report, a review or a failing test. CI runs coverage
at every level from then on.

## Building

The tools behind each step, and their versions, are listed in `tools/README.rst`. The project also needs
the machine's sign-off command, `signoff`, whose SIGNOFF PASS is the only sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | result |
|---|---|
| `make` | every level synthesized, floorplanned and placed, with timing reports and pictures |
| `make final` | every level routed to GDS, with final timing and the partitions' views |
| `make images` | the routed pictures of `doc/images/` |
| `make unit` | the unit benches of the shared modules, the ring crossing, the credit manager and both partitions |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make ci` | the test command of CI: sources, bench, coverage and mutants at every level, the slice through placement, equivalence, early sign-off at every level and the floorplan check |
