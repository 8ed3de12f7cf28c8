# Bhaktapur-SAR

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between a router NPU and its FlexE
shim, for one 400G FlexE group. It takes 64-byte cells from 256 queues on a credit-based bus, maps them to
clients, and reassembles them into packets in four slices, one for each 100G PHY. Each slice answers the
shim's calendar grants with 66b start, data, terminate and idle blocks, two lanes a cycle. The design is
built in ASAP7 at 1.0625 GHz as a top with two hardened partitions, the ingress (one instance) and the
slice (four instances, the east two mirrored), with 25 SRAM macros behind BIST collars, and full scan.

![Top level, routed (run R24): west channel, slice 0, slice 1, ingress, slice 2 and slice 3 (mirrored), drawn as the partitions' abstracts](doc/images/bsar_top_final.png)

The routed slice and ingress of run R24 are drawn in `doc/images/`, by `flow/common/picture.tcl` during
`make` and scaled down for the page, and the ECO'd ingress of release 1.1 (run R30) in
`doc/images/bsar_ingress_eco_final.png`. The specification is in `doc/`: the plan with its floorplan and
clocking (`doc/plan.rst`), the interface (`doc/interface.rst`), the partition budgets
(`doc/budgets.rst`), the review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_model.rst`) and the integration notes (`doc/integration.rst`). The tools behind each
step are listed in `tools/README.rst`.

## Status

**Release 1.1 is commit c310ffb. It adds the BIST result per macro (each partition's BIST_MACRO_FAIL
register, read over the ring) as an ECO of release 1.0, and rests on the release run R30: `make
signoff SIGNOFF_FLAGS=--release` on a clean checkout with an empty build folder, which rebuilt release
1.0's levels to GDS, applied the ECO, and gave SIGNOFF PASS at the ECO configurations of the slice,
the ingress and the top under the release bars, with every project check passing on the ECO'd
layouts.** R30 ran on commit c310ffb from 18:51 to 20:22 UTC; every figure equalled the record of R27, and its ECO'd layouts are byte for byte those of the earlier release run R28 (commit 8ca27ac). `make handoff` then wrote and read back the views of the ECO'd levels, and the
pin orders equal those in `handoff/`. `rtl/` is unchanged from release 1.0; the change is the patches
in `eco/`. `make signoff` does not sign off the 1.0 configurations again (`make signoff-1.0` does). The
records "R30: release run of release 1.1" and "E1" in `runs/` have the before-and-after table, the
ECO's runs and the causes of every figure that ended worse.

Release 1.0 is commit 0a7532c, resting on the release run R25 (described below). The tag `v1.0` is not
in a fresh clone, so each release is named by its commit and run.

| figure | release 1.0 (R25) | release 1.1 (R30) |
|---|---|---|
| cells added, removed, resized, moved | n/a | slice 103, 51, 0, 0; ingress 115, 43, 0, 0; top 0, 0, 0, 0 (2 nets routed again) |
| setup at SS (sign-off) | slice +31.0, ingress +134.4, top +4.3 ps | slice +29.3, ingress +122.6, top +4.7 ps |
| hold at FF (sign-off) | slice +12.9, ingress +13.1, top +12.1 ps | slice +12.9, ingress +15.7, top +12.1 ps |
| flat setup at SS, hold at FF | +4.7, +2.4 ps | +5.7, +2.3 ps |
| static IR drop | slice 0.203%, ingress 0.342%, top 1.575% | 0.203%, 0.331%, 1.576% |
| SLVT share | slice 2.2%, ingress 1.5%, top 5.7% | the same |
| power on the workload | 215.12 mW | 215.17 mW |
| utilization of the partitions | slice 54.6%, ingress 53.4% | 54.6%, 53.5% |
| BIST cycles | 2,989 (RTL), 3,023 (netlists) | the same |
| failing macro named by the ring | no (partition only) | 25 of 25 on the bench; the stuck-bit case on the routed netlists names its macro alone |
| scan chains, longest | slice 40 / 283, ingress 16 / 257, 72 at the pins | slice 40 / 285, ingress 16 / 261, 72 at the pins |

Open in release 1.1: the ingress gave up 11.8 ps of setup (counter 2's increment now also drives the
copied read decoder), flat hold fell by 0.1 ps and the slice's setup by 1.7 ps (the budgets'
reference registers moved with the extraction of unchanged wires beside the rerouted ones), and the
setup into the macro inputs by 0.8 ps (slice) and 2.5 ps (ingress). Load isolation in the ECO stage
took the ingress's loss back (+136.3 ps in run R29) but made flat hold -3.6 ps, so it was taken out.
Every limit is still met.

The rest of this section describes release 1.0.

**Release 1.0 is commit 0a7532c. It rests on the release run R25, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit with an empty build folder, which gave
SIGNOFF PASS at every level under the release bars with nothing open, and passed every project
check.** R25 rebuilt the layouts of the sign-off run R24 (commit f313dee) exactly: its record check
found every figure of `runs/signoff.csv` equal. The scan shift simulation, the four-state reset check,
the memory read paths, BIST on the routed netlists, the targets and flat timing all passed, and `make
handoff` built and read back every view from R25's layouts. The figures below are R25's unless a row
names another run; the record "R25: release run of release 1.0" in `runs/` has the details.


After the release, the bench gained three checks (commit 5b74efa) that catch three more mutants; the
RTL, the layouts and every recorded figure are unchanged by them. The release run R26 on a clean
checkout of commit c9fb7f8, with that bench, passed at every level under the release bars as well,
with the same figures and the top's control mutants at 15 of 20.

After the RTL freeze two bench results led to RTL changes in the slice (plan, "Changes after RTL
freeze"; review rows B-01, B-02 and C-01 to C-06):

* Six write-buffer cells a slice instead of four. With the NPU taking cells from its 256 queues in a
  random order the egress was 338.33 Gb/s against 392 Gb/s (commit d965a4c); it is now 397.92 Gb/s.
* A refill that serves the clients named by the grants first, emptiest first. On the RTL of a46560d a
  started packet ran dry when the grants moved to both lanes of one client (bench run `burst`), against
  the interface's promise of a block for every grant inside a packet.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 0.941 ns, WNS >= 0 in func, bist and shift | slice +31.0 ps, ingress +134.4 ps, top +4.3 ps (sign-off); flat across the levels +4.7 ps | R25 | met |
| hold at FF | >= 0 | slice +12.9 ps, ingress +13.1 ps, top +12.1 ps (sign-off); flat +2.4 ps | R25 | met |
| clock-pin slew at TT | <= 60 ps | slice 31.4 ps, ingress 32.0 ps, top 26.3 ps | R25 | met |
| static IR drop | 0.5% a partition, 2.5% the top | slice 0.203%, ingress 0.342%, top 1.575% | R25 | met |
| DRC and LVS | clean | every level clean on the sign-off command's sample of drc windows, lvs clean; the kit has no LVS deck (metal traced to the cells' pins) | R25 | met on sampled windows |
| outline of each partition | frozen at 52% | slice 23,095 um2, ingress 8,836 um2 (goals 22,990 to 23,220 and 8,795 to 8,885); placed utilization 54.6% and 53.4% with six write-buffer cells | R25 checks | met |
| channels | at most 12 um | west 12.00, between partitions 9.97 to 10.02, north 11.86 um | R25 checks | met |
| SLVT share | at most 35% | slice 2.2%, ingress 1.5%, top 5.7% | R25 checks | met |
| setup into every macro input | >= 30 ps | slice +59.7 ps, ingress +196.3 ps | R25 checks | met |
| memory read data into one flop | no logic between | 25 macros, 2,592 read-data pins, all direct | R25 checks | met |
| cells | 117,000 placed (plan) | see below | R25 checks | over the plan |
| egress throughput, four slices | >= 392 Gb/s | 400.08 Gb/s in the slice-interleaved order; 397.92 Gb/s with the 256 queues in a random order (338.33 before the change) | R25 bench | met |
| BIST, March C- over all macros from the ring | < 20,000 cycles | 2,989 cycles (RTL bench); 3,023 on the routed netlists, done read back by the ring | R25 | met |
| coverage | 90% lines and branches | slice 99.5 / 97.8%, ingress 100 / 100%, top 99.1 / 97.9% | R25 | met |
| mutants | 26 of 30, 14 of 20 control | slice 28 and 18, ingress 27 and 18, top 29 and 14 (R25); with the bench of 5b74efa slice 29 and 18, ingress 28 and 18, top 29 and 15 (M6, R26) | R25, R26 | met; survivors argued in the run table |
| scan shift through every chain, 100 MHz | passes | slice 40 chains, ingress 16, top 72 | R25 | met |
| four-state reset | no control output unknown after reset | RTL and routed netlists | R25 | met |
| sign-off at every level | SIGNOFF PASS | slice, ingress and top under the release bars, every project check passing | R25 | met (release 1.0) |

Cells. The sign-off command counts the synthesized logic cells without buffers and ties: slice
29,539, ingress 10,278, top 4,460, so 132,894 for the whole design with four slices (R24, R25). In the routed layouts of R25 the slice places 41,858 cells (30,994 logic cells with
inverters, 718 clock buffers, 5,740 port, repair and hold buffers, 6 ties, 4,400 taps and end caps),
the ingress 18,903 (10,611 logic, 197 clock buffers, 4,302 other buffers, 513 ties, 3,280 taps) and
the top 17,811 (4,476 logic, 150 clock buffers, 6,920 other buffers, 23 ties, 6,242 taps); fillers and
decaps are not counted. The whole design places 139,063 logic cells and 204,146 cells in all, against
the plan's 117,000.

Flat timing links each level's routed netlist at the top with each level's extracted parasitics in
every mode at both corners. On R25 it reads 7.6 ps less setup at SS and 3.7 ps less hold at FF than
the top's own timing, and prints where each partition's registers stand against the top's (CLOCK
lines). The record "B16 to R20" in `runs/` has the runs of this closure and their causes.

Open items and limits:

* Thin margins: the top's setup (+4.3 ps) and flat hold at FF (+2.4 ps). The top's control mutants
  stood exactly at the bar (14 of 20) in R25; the later bench catches 15 of 20 (M6, R26).
* Surviving mutants: the nine left after M6 are argued equivalent at the pins, or as changing only
  the order of lookups, in the run table. No proof covers them.
* The refill order is checked by the bench and by a cycle model (`scripts/refill_model.py`). In the
  model, grants above a 100G PHY's rate (two lanes every cycle on several clients) can still run a
  started packet dry (3 of 3,000 random patterns); within the PHY's rate none did. No proof covers
  every grant pattern.
* drc runs on the windows that the command samples; on R25's layouts the slice and the top each
  passed two more draws (seeds 1 and 2, run table D2), but no run read every window.
* In release 1.0 the ring reads the BIST result per partition (top STATUS), not per macro; release
  1.1 adds the per-macro result.
* A BASE or SIZE write that lands four cycles before a re-initialization window closes leaves a
  client's working region and its credits one write apart; the interface asks software to write
  them only while no window is open, and the slice's unit bench pins the outcome.

RTL freeze: the RTL was frozen at commit f44a06b. It changed after the freeze at commit 232c1fa, for
the two failing bench results above; the change was read from the requirements and the changed plan
alone (review rows C-01 to C-06).

## Building

The tools behind each step, and their versions, are listed in `tools/README.rst`. The project also needs
the machine's sign-off command, `signoff`, whose SIGNOFF PASS is the only sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | result |
|---|---|
| `make` | every level synthesized, floorplanned and placed, with timing reports and pictures |
| `make final` | release 1.0: every level routed to GDS, with final timing and the partitions' views |
| `make eco-final` | release 1.1: the patches of `eco/` applied to a copy of the sources in `build/eco/src`, the patched RTL synthesized, the ECO stage on each routed partition of `make final`, the top's GDS merged again with the partitions' new layouts, final timing and views in `build/eco/` |
| `make eco-scan`, `make eco-checks` | the scan shift simulation, the project's checks (four-state reset, memory read paths, BIST on the routed netlists, targets, flat timing), the unit benches and the BIST stuck-bit case, on the ECO'd levels |
| `make signoff` | release 1.1: every level to GDS and through the ECO, then the sign-off command on the ECO configurations of the slice and the ingress side by side and of the top (their figures written to `runs/signoff.csv`), the scan shift simulation and the project's checks on the ECO'd levels; `SIGNOFF_FLAGS=--release` holds every level to the release bars and compares the figures with the record |
| `make signoff-1.0` | the same on release 1.0's own configurations and layouts (not run by `make signoff`) |
| `make scan`, `make checks` | the scan shift simulation and the project's checks on release 1.0's levels |
| `make handoff` | the views of every ECO'd level for integration in `build/handoff/`, read back and with a manifest, and the pin orders checked against `handoff/` (`HANDOFF_BUILD=build` hands off release 1.0) |
| `make images` | the routed pictures of `doc/images/` |
| `make unit` | the unit benches of the shared modules, the ring crossing, the credit manager, the top's control and both partitions |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make ci` | the test command of CI: sources, bench, coverage and mutants at every level of release 1.1, the slice through placement, equivalence, early sign-off at every level, the floorplan check and the memory read-path check |

The layout runs at four threads (`tools/tools.mk`), so that a rerun repeats a result exactly.
