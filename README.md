# Bhaktapur-SAR

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between a router NPU and its FlexE
shim, for one 400G FlexE group. It takes 64-byte cells from 256 queues on a credit-based bus, maps them to
clients, and reassembles them into packets in four slices, one for each 100G PHY. Each slice answers the
shim's calendar grants with 66b start, data, terminate and idle blocks, two lanes a cycle. The design is
built in ASAP7 at 1.0625 GHz as a top with two hardened partitions, the ingress (one instance) and the
slice (four instances, the east two mirrored), with 25 SRAM macros behind BIST collars, and full scan.

![Top level, placed: west channel, slice 0, slice 1, ingress, slice 2 and slice 3 (mirrored)](doc/images/bsar_top_placed.png)

The pictures in `doc/images/` are drawn by `flow/common/picture.tcl` during `make` and scaled down for the page.

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_model.rst`) and the integration notes (`doc/integration.rst`).

## Status

This is a trial implementation: every level is synthesized and placed at full size on its planned
floorplan. Nothing is routed or signed off yet. Figures below come from the runs named in `runs/runs.rst`;
the commit of each run is given there.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 0.941 ns, WNS >= 0 | slice +23.3 ps, ingress +99.0 ps, top -44.0 ps at placement | P2, P3, P4 | open: placed only, top misses on a static scan path |
| setup slack into every macro input | >= 30 ps | slice +212 ps, ingress +253 ps at placement | P2, P3 | open: not yet routed |
| utilization in each partition | 52% | slice 51.4%, ingress 53.6% (placed) | P2, P3 | open: outlines are set at RTL freeze |
| SLVT share | <= 35% of cells | slice 2.5%, ingress 1.0%, top 4.4% (placed) | P2, P3, P4 | open: not yet routed |
| cells (estimate until trial synthesis) | 117,000 placed | 148,854 placed at 6 clients | P2, P3, P4 | CLIENTS set to 6 from the count (run S1) |
| egress throughput, four slices | >= 392 Gb/s | not yet measured | | open |
| BIST, March C- over all macros from the ring | < 20,000 cycles | not yet measured on the top bench | | open |
| grant to block | <= 6 cycles | 5, fixed by design | | open: the bench's assertion has not passed yet |
| static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | not measured | | open |
| scan chains | <= 300 flops, none across a partition | not stitched yet | | open |
| sign-off at every level | SIGNOFF PASS | not run | | open |

Every item that does not pass yet is listed with its reason in `signoff/pending`.

## Building

The tools behind each step, and their versions, are listed in `tools/README.rst`. The project also needs
the machine's sign-off command, `signoff`, whose SIGNOFF PASS is the only sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | result |
|---|---|
| `make` | every level synthesized, floorplanned and placed, with timing reports and pictures |
| `make unit` | the unit benches of the shared modules, the ring crossing, the credit manager and both partitions |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make ci` | the test command of CI: sources and bench at every level, the slice through placement, equivalence, early sign-off at every level and the floorplan check |
