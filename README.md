# Bhaktapur-SAR

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between a router NPU and its FlexE
shim, for one 400G FlexE group. It takes 64-byte cells from 256 queues on a credit-based bus, maps them to
clients, and reassembles them into packets in four slices, one for each 100G PHY. Each slice answers the
shim's calendar grants with 66b start, data, terminate and idle blocks, two lanes a cycle. The design is
built in ASAP7 at 1.0625 GHz as a top with two hardened partitions, the ingress (one instance) and the
slice (four instances, the east two mirrored), with 25 SRAM macros behind BIST collars, and full scan.

![Top level, routed (layout T16): west channel, slice 0, slice 1, ingress, slice 2 and slice 3 (mirrored), drawn as the partitions' abstracts](doc/images/bsar_top_final.png)

![Slice, routed (layout B15)](doc/images/bsar_slice_final.png)

![Ingress, routed (layout I7)](doc/images/bsar_ingress_final.png)

The pictures in `doc/images/` are drawn by `flow/common/picture.tcl` during `make` and scaled down for the page.

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_model.rst`) and the integration notes (`doc/integration.rst`).

## Status

Every level is routed to GDS and has a whole run of the machine's sign-off command. The slice (run
R7, layout B15) and the ingress (run R8, layout I7) are signed off (SIGNOFF PASS). The top, with the
partitions as hardened blocks (run R12, layout T19), passes 28 checks and fails drc with 694 markers
in two rules, so it is not signed off. Figures come from those runs (records in `runs/`, sign-off figures in
`runs/signoff.csv`); the project's own checks (flat timing, targets, four-state reset, scan shift)
ran on the same layouts. R7 and R8 ran at commit 1bef3b3, R12 at commit 5540e06; the partitions'
layouts have not changed since; later commits change the top's scripts, the partitions' abstracts
(pins joined to their own wires, 4394b3f and 6698d1e) and the records. M4 is
a run of the bench and mutant checks alone at commit 751a177, on the slice and the top.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 0.941 ns, WNS >= 0 in func, bist and shift | slice +82.7 ps, ingress +116.4 ps, top +10.6 ps (sign-off, the partitions by their models); flat across the levels +7.4 ps | R7, R8, R12, F1 | met |
| hold at FF | >= 0 | slice +6.8 ps, ingress +12.2 ps, top +11.0 ps; flat +11.1 ps | R7, R8, R12, F1 | met |
| clock-pin slew at TT | <= 60 ps | slice 31.7 ps, ingress 31.1 ps, top 25.4 ps | R7, R8, R12 | met |
| static IR drop | 0.5% a partition, 2.5% the top, 3% summed | slice 0.288%, ingress 0.331%, top 1.60% (VDD) and 1.49% (VSS); top and ingress summed 1.93% | R7, R8, R12 | met |
| DRC and LVS | clean | LVS clean at every level (the kit has no LVS deck: metal traced to the cells' pins); DRC clean in the partitions, 694 markers at the top (556 M4.W.3, 138 V4.S.1-2-3) | R7, R8, R12 | open at the top |
| utilization of each partition | 52% | slice 53.4%, ingress 56.1% | R7, R8 | recorded; outlines at 52% in the plan |
| channels | at most 12 um | west 12.00, between partitions 9.95 to 10.06, north 11.86 um; the partitions stand 5.4 um above the south edge for the shim ports' buffers | F1 | met |
| SLVT share | (tracked) | slice 2.7%, ingress 1.0%, top 5.2% | F1 | recorded |
| setup into every macro input | >= 30 ps | slice +110.9 ps, ingress +195.5 ps | F1 | met |
| cells | 117,000 placed (plan) | slice 36,246, ingress 15,380, top 11,214: 126,153 counted by the command with four slices | R7, R8, R12 | over the plan (see the plan's sizing) |
| egress throughput, four slices | >= 392 Gb/s | 400.08 Gb/s | R12 bench | met |
| BIST, March C- over all macros from the ring | < 20,000 cycles | 2,989 cycles | R12 bench | met |
| grant to block | <= 6 cycles | 5, asserted every cycle by the bench | R12 bench | met |
| coverage | 90% lines and branches | slice 99.1 / 97.1%, ingress 99.4 / 99.2%, top 98.8 / 97.4% | R7, R8, R12 | met |
| mutants | 26 of 30, 14 of 20 control | slice 29 of 30 and 17 of 20, ingress 27 of 30 and 17 of 20, top 29 of 30 and 15 of 20 | R7, R8, R12 | met |
| scan shift through every chain, 100 MHz | passes, and fails on a cut chain | slice 40 chains, ingress 16, top 72 (with the partitions' chains through its pins): pass; a slice with chain 3 cut: fails | F1 | met |
| four-state reset | no control output unknown after reset | passes on the RTL and on the routed netlists of every level | F1 | met |
| sign-off at every level | SIGNOFF PASS | slice and ingress pass; the top fails drc alone | R7, R8, R12 | open at the top |

F1 is `make checks` and the scan shift simulation (`make scan`, run as its script) on layouts B15,
I7 and T19: flat timing links each level's routed netlist at the top with each level's extracted
parasitics (read_spef -path) in every mode at both corners, and reads 11.7 ps less setup and 1.2 ps
less hold than the top's own timing at SS (13.2 ps less setup at FF).

Open items and limits:

* Top DRC (pending row bsar_top:drc), traced in the merged GDS after run R12: the 556 M4.W.3 markers
  are the M4 landings of the ingress's own via arrays in its register-file grid, which the ingress's
  run R8 did not sample (48 of 238 drc windows); the 138 V4.S.1-2-3 markers are top-level vias on
  partition pins 24 nm from the partition's own via behind the pin, which the abstract allows since
  its pins take their own wire. Both need a layout change and new runs of the ingress and the top.
  Everything else of the top passes (R12). The ingress's SIGNOFF PASS stands as the command gave
  it, but its layout has these faults.
* The locked cell limits are twice the requirement's planned sizes (38,000, 44,000 and 20,000 against
  19,000, 22,000 and 10,000). The lock is kept as it stands; this is listed here as pending.
* The built outline keeps the widths of the first floorplan (slice 163 um, ingress 60 um); the 52%
  outlines recorded in the plan (165.2 and 63.2 um) are for the next floorplan.
* CLIENTS = 6 was set from the trial synthesis count (run S1). The in-order elastic buffer limits
  throughput when the NPU sends one slice's cells in a row (review row B-01); the bench interleaves
  slices.
* Bench weaknesses found by surviving mutants are listed in the run records (M4, R7, R8, R12).
* The top's global-route timing reads up to 116 ps worse than its routed timing (T19); the flow goes
  on to detailed routing down to -140 ps there and relies on the routed repair, one corner a session
  and then both.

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
| `make scan` | the scan shift simulation of every routed level |
| `make checks` | the four-state reset check, the targets of every level and flat timing across the levels |
| `make signoff` | every level to GDS, then the sign-off command on the slice, the ingress and the top |
| `make images` | the routed pictures of `doc/images/` |
| `make unit` | the unit benches of the shared modules, the ring crossing, the credit manager and both partitions |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make ci` | the test command of CI: sources, bench, coverage and mutants at every level, the slice through placement, equivalence, early sign-off at every level and the floorplan check |

The layout runs at four threads (`tools/tools.mk`), so that a rerun repeats a result exactly.
