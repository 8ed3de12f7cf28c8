# Bhaktapur-SAR

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between a router NPU and its FlexE
shim, for one 400G FlexE group. It takes 64-byte cells from 256 queues on a credit-based bus, maps them to
clients, and reassembles them into packets in four slices, one for each 100G PHY. Each slice answers the
shim's calendar grants with 66b start, data, terminate and idle blocks, two lanes a cycle. The design is
built in ASAP7 at 1.0625 GHz as a top with two hardened partitions, the ingress (one instance) and the
slice (four instances, the east two mirrored), with 25 SRAM macros behind BIST collars, and full scan.

![Top level, routed (layout T22): west channel, slice 0, slice 1, ingress, slice 2 and slice 3 (mirrored), drawn as the partitions' abstracts](doc/images/bsar_top_final.png)

![Slice, routed (layout B15)](doc/images/bsar_slice_final.png)

![Ingress, routed (layout I8)](doc/images/bsar_ingress_final.png)

The pictures in `doc/images/` are drawn by `flow/common/picture.tcl` during `make` and scaled down for the page.

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_model.rst`) and the integration notes (`doc/integration.rst`).

## Status

**Signed off.** The release run R18, `make signoff` from a clean checkout of commit 375036e with an
empty build folder, rebuilt every level to GDS and gave SIGNOFF PASS on the slice (layout B15), the
ingress (layout I8) and the top with the partitions as hardened blocks (layout T22), and every check
of the project passed in the same run: flat timing, the targets, the four-state reset check and the
scan shift simulation. Every figure below comes from R18, but for the cut-chain test of the scan
shift simulation (F1, on the same slice layout B15) (records in `runs/`, the command's figures
in `runs/signoff.csv`, written by that run). Later commits change records and documents only.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 0.941 ns, WNS >= 0 in func, bist and shift | slice +82.7 ps, ingress +131.5 ps, top +7.4 ps (sign-off, the partitions by their models); flat across the levels +3.1 ps | R18 | met |
| hold at FF | >= 0 | slice +6.8 ps, ingress +13.8 ps, top +10.8 ps; flat +1.1 ps | R18 | met (flat margin thin) |
| clock-pin slew at TT | <= 60 ps | slice 31.7 ps, ingress 31.4 ps, top 25.0 ps | R18 | met |
| static IR drop | 0.5% a partition, 2.5% the top, 3% summed | slice 0.288%, ingress 0.321%, top 1.52% (VDD) and 1.50% (VSS); top and ingress summed 1.84% | R18 | met |
| DRC and LVS | clean | clean at every level (drc on the command's sample of windows: 48 of 238, 36 of 84, 247 of 1,232; the kit has no LVS deck: metal traced to the cells' pins) | R18 | met |
| utilization of each partition | 52% | slice 53.4%, ingress 56.3% | R18 | recorded; outlines at 52% in the plan |
| channels | at most 12 um | west 12.00, between partitions 9.95 to 10.06, north 11.86 um; the partitions stand 5.4 um above the south edge for the shim ports' buffers | R18 | met |
| SLVT share | at most 35% | slice 2.7%, ingress 1.3%, top 5.3% | R18 | met |
| setup into every macro input | >= 30 ps | slice +110.9 ps, ingress +240.8 ps | R18 | met |
| cells | 117,000 placed (plan) | slice 36,246, ingress 15,599, top 12,406: 126,153 counted by the command with four slices | R18 | over the plan (see the plan's sizing) |
| egress throughput, four slices | >= 392 Gb/s | 400.08 Gb/s | R18 bench | met |
| BIST, March C- over all macros from the ring | < 20,000 cycles | 2,989 cycles | R18 bench | met |
| grant to block | <= 6 cycles | 5, asserted every cycle by the bench | R18 bench | met |
| coverage | 90% lines and branches | slice 99.1 / 97.1%, ingress 99.4 / 99.2%, top 98.8 / 97.4% | R18 | met |
| mutants | 26 of 30, 14 of 20 control | slice 29 of 30 and 17 of 20, ingress 27 of 30 and 17 of 20, top 29 of 30 and 15 of 20 | R18 | met |
| scan shift through every chain, 100 MHz | passes, and fails on a cut chain | slice 40 chains, ingress 16, top 72 (with the partitions' chains through its pins): pass; a slice with chain 3 cut fails (F1, on B15) | R18, F1 | met |
| four-state reset | no control output unknown after reset | passes on the RTL and on the routed netlists of every level | R18 | met |
| sign-off at every level | SIGNOFF PASS | slice, ingress and top pass | R18 | met |

Flat timing links each level's routed netlist at the top with each level's extracted parasitics
(read_spef -path) in every mode at both corners; in R18 it reads 9.8 ps less setup at SS and 4.2 ps
less hold at FF than the top's own timing. The top's drc and flat timing were closed in this pass
(record "R13 to R18" in `runs/`): the ingress's register-file vias were trimmed, the partitions'
abstracts carry their edge cuts, the top repairs hold only after routing, and the slices are aimed
at the top registers' mean.

Open items and limits:

* The locked cell limits are twice the requirement's planned sizes (38,000, 44,000 and 20,000 against
  19,000, 22,000 and 10,000), which the requirements call estimates until trial synthesis. The lock is
  kept as it stands; the item is listed in the pending list as the project's own row.
* Flat timing meets by thin margins: +3.1 ps of setup on the grants and +1.1 ps of hold on the credit
  outputs. The slices stand 5 to 17 ps after their models' aim in flat timing (measured on T21),
  which a next pass can take into the partitions' aim.
* drc ran on the sample of windows that the command draws; the top and the slice on one draw each,
  the ingress on three.
* The built outline keeps the widths of the first floorplan (slice 163 um, ingress 60 um); the 52%
  outlines recorded in the plan (165.2 and 63.2 um) are for the next floorplan.
* CLIENTS = 6 was set from the trial synthesis count (run S1). The in-order elastic buffer limits
  throughput when the NPU sends one slice's cells in a row (review row B-01); the bench interleaves
  slices.
* Bench weaknesses found by surviving mutants are listed in the run records (M4, R7, R8, R12); the
  top's control logic has the weaker bench (15 of 20).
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
| `make signoff` | every level to GDS, then the sign-off command on the slice, the ingress and the top (their figures written to `runs/signoff.csv`), the scan shift simulation and the project's checks |
| `make images` | the routed pictures of `doc/images/` |
| `make unit` | the unit benches of the shared modules, the ring crossing, the credit manager and both partitions |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make ci` | the test command of CI: sources, bench, coverage and mutants at every level, the slice through placement, equivalence, early sign-off at every level and the floorplan check |

The layout runs at four threads (`tools/tools.mk`), so that a rerun repeats a result exactly.
