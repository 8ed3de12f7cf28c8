# Bhaktapur-SAR

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between a router NPU and its FlexE
shim, for one 400G FlexE group. It takes 64-byte cells from 256 queues on a credit-based bus, maps them to
clients, and reassembles them into packets in four slices, one for each 100G PHY. Each slice answers the
shim's calendar grants with 66b start, data, terminate and idle blocks, two lanes a cycle. The design is
built in ASAP7 at 1.0625 GHz as a top with two hardened partitions, the ingress (one instance) and the
slice (four instances, the east two mirrored), with 25 SRAM macros behind BIST collars, and full scan.

![Top level, routed (layout T28): west channel, slice 0, slice 1, ingress, slice 2 and slice 3 (mirrored), drawn as the partitions' abstracts](doc/images/bsar_top_final.png)

The routed slice (B18) and ingress (I9) are drawn in `doc/images/`, by `flow/common/picture.tcl` during
`make` and scaled down for the page. The specification is in `doc/`: the plan with its floorplan and
clocking (`doc/plan.rst`), the interface (`doc/interface.rst`), the partition budgets
(`doc/budgets.rst`), the review table (`doc/design_review.rst`), the protocol models
(`doc/protocol_model.rst`) and the integration notes (`doc/integration.rst`). The tools behind each
step are listed in `tools/README.rst`.

## Status

**Not signed off.** After the RTL freeze two bench results led to RTL changes in the slice (plan,
"Changes after RTL freeze"; review rows B-01, B-02 and C-01 to C-06):

* Six write-buffer cells a slice instead of four. With the NPU taking cells from its 256 queues in a
  random order the egress was 338.33 Gb/s against 392 Gb/s (commit d965a4c); it is now 397.92 Gb/s
  (bench run `random_queues`, seed 11, at commit 232c1fa).
* A refill that serves the clients named by the grants first, emptiest first. On the RTL of a46560d a
  started packet ran dry when the grants moved to both lanes of one client (bench run `burst`, seeds 13
  and 30), against the interface's promise of a block for every grant inside a packet.

The layouts of these changes were tried in a separate worktree (W1, W2 in `runs/`): every level met
the flow's own timing, and with the slices aimed 12 ps later flat timing met (+4.7 ps setup at SS,
+2.4 ps hold at FF). The whole sign-off of commit f313dee from a clean checkout (`make signoff`, run
R24) had not finished when this README was written; no level has passed sign-off with the changed RTL
yet. The figures of the sign-off column below come from the layouts before the change (R22, R23 on
B18, I9 and T28, commit 0d2f61e) and are marked so.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 0.941 ns, WNS >= 0 in func, bist and shift | before the change: slice +57.9 ps, ingress +85.3 ps, top +3.8 ps (sign-off). After it: flow's own slice +22.7, ingress +126.3, top +12.3 ps; flat +4.7 ps | R22, R23; W1, W2 | met in layout; sign-off pending |
| hold at FF | >= 0 | before the change: slice +9.2 ps, ingress +16.3 ps, top +10.8 ps (sign-off). After it: flow's own slice +8.7, ingress +13.7, top +6.1 ps; flat +2.4 ps | R22, R23; W1, W2 | met in layout; sign-off pending |
| clock-pin slew at TT | <= 60 ps | slice 31.2 ps, ingress 32.0 ps, top 25.5 ps | R21, R23 | met |
| static IR drop | 0.5% a partition, 2.5% the top | slice 0.412%, ingress 0.346%, top 1.57% | R21, R23 | met |
| DRC and LVS | clean | slice drc clean on three draws of 48 of 238 windows, lvs clean (B18); ingress clean (R21); top drc clean on two draws of 250 of 1,248 windows and lvs clean (T28); the kit has no LVS deck | R21, D1, R23 | met on sampled windows |
| outline of each partition | frozen at 52% | slice 23,095 um2, ingress 8,836 um2 (goals 22,990 to 23,220 and 8,795 to 8,885); placed utilization 54.7% and 53.4% with six write-buffer cells | W1 checks | met |
| channels | at most 12 um | west 12.00, between partitions 9.97 to 10.02, north 11.86 um | R20 checks | met |
| SLVT share | at most 35% | slice 1.8%, ingress 0.8%, top 6.4% | R20 checks | met |
| setup into every macro input | >= 30 ps | slice +62.4 ps, ingress +196.3 ps | W1 checks | met |
| memory read data into one flop | no logic between | 25 macros, 2,592 read-data pins, all direct | R20 checks | met |
| cells | 117,000 placed (plan) | see below | R20 checks | over the plan |
| egress throughput, four slices | >= 392 Gb/s | 400.08 Gb/s in the slice-interleaved order; 397.92 Gb/s with the 256 queues in a random order (338.33 before the change) | bench at 232c1fa (W1 record) | met in the bench; sign-off run pending |
| BIST, March C- over all macros from the ring | < 20,000 cycles | 2,989 cycles (RTL bench); 3,023 on the routed netlists, done read back by the ring | R21 bench, R20 checks | met |
| coverage | 90% lines and branches | slice 99.3 / 97.5%, ingress 100 / 100%, top 98.9 / 97.6% | M5 | met |
| mutants | 26 of 30, 14 of 20 control | slice 29 and 18, ingress 28 and 18, top 29 and 15 | M5 | met; survivors in the run table |
| scan shift through every chain, 100 MHz | passes | slice 40 chains, ingress 16, top 72 | R20 | met |
| four-state reset | no control output unknown after reset | RTL and routed netlists | R20 | met |
| sign-off at every level | SIGNOFF PASS | before the RTL change: slice and ingress with the release bars (R22), top every check but record (R23); after it: R24 running | R22, R23, R24 | open |

Cells. The sign-off command counts the synthesized logic cells without buffers and ties: slice
27,847, ingress 10,305, top 4,460, so 126,153 for the whole design with four slices (R19, before the
RTL change). In the routed layouts with six write-buffer cells (W1 checks) the slice places 42,173
cells (30,986 logic cells with inverters, 905 clock buffers, 5,876 port, repair and hold buffers, 6
ties, 4,400 taps and end caps), the ingress 18,903 (10,611 logic, 197 clock buffers, 4,302 other
buffers, 513 ties, 3,280 taps) and the top 18,812 (4,562 logic, 133 clock buffers, 7,852 other
buffers, 23 ties, 6,242 taps); fillers and decaps are not counted. The whole design places 139,117
logic cells and 206,407 cells in all, against the plan's 117,000.

Flat timing links each level's routed netlist at the top with each level's extracted parasitics in
every mode at both corners. On W2 it reads 7.6 ps less setup at SS and 3.7 ps less hold at FF than
the top's own timing, and prints where each partition's registers stand against the top's (CLOCK
lines). The record "B16 to R20" in `runs/` has the runs of this closure and their causes.

Open items and limits:

* A whole sign-off with the changed RTL (R24, commit f313dee) and then a release run with `--release`
  on every level, after the figures of R24 are recorded. The design is not signed off and release
  1.0 is not made.
* Flat hold at FF is thin (+2.4 ps in W2), and the top's own hold at FF is +6.1 ps there.
* The refill order is checked by the bench and by a cycle model (`scripts/refill_model.py`). In the
  model, grants above a 100G PHY's rate (two lanes every cycle on several clients) can still run a
  started packet dry (3 of 3,000 random patterns); within the PHY's rate none did. No proof covers
  every grant pattern.
* Mutants were last drawn on the RTL before the change (M5); R24 draws them again.
* drc runs on the windows that the command samples.
* The ring reads the BIST result per partition (top STATUS), not per macro: the register map has
  no per-macro status.
* A BASE or SIZE write that lands four cycles before a re-initialization window closes leaves a
  client's working region and its credits one write apart; the interface asks software to write
  them only while no window is open, and the slice's unit bench pins the outcome.
* Slice mutant 4 and top mutant 101 survived in M5: they change only the order of prefetch picks,
  which the specification leaves free. CLIENTS = 6 (run S1).
* Hand-off views: `make handoff` builds them from the routed levels; the pin orders in `handoff/`
  come from T28 and have not been regenerated from the changed layouts.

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
| `make final` | every level routed to GDS, with final timing and the partitions' views |
| `make scan` | the scan shift simulation of every routed level |
| `make checks` | the four-state reset check, the memory read paths, BIST on the routed netlists, the targets of every level and flat timing across the levels |
| `make handoff` | the views of every level for integration in `build/handoff/`, read back and with a manifest, and the pin orders checked against `handoff/` |
| `make signoff` | every level to GDS, then the sign-off command on the slice and the ingress side by side and on the top (their figures written to `runs/signoff.csv`), the scan shift simulation and the project's checks; `SIGNOFF_FLAGS=--release` holds every level to the release bars and compares the figures with the record |
| `make images` | the routed pictures of `doc/images/` |
| `make unit` | the unit benches of the shared modules, the ring crossing, the credit manager, the top's control and both partitions |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make ci` | the test command of CI: sources, bench, coverage and mutants at every level, the slice through placement, equivalence, early sign-off at every level, the floorplan check and the memory read-path check |

The layout runs at four threads (`tools/tools.mk`), so that a rerun repeats a result exactly.
