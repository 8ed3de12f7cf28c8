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

**Not signed off at the frozen outline yet.** Every level is rebuilt at the outline that 52% gives at
RTL freeze (slice 165.132 x 139.86 um, ingress 63.18 x 139.86 um, top 775.71 x 157.14 um), and the
layouts of commit 56380e5 (slice B18, ingress I9, top T28) meet every figure that the flow and the
project's checks measure. The release run of the first floorplan (R18, commit 375036e) signed off every
level at the old widths (163.0 and 60.0 um); it no longer stands for this design.

* Release run R19 (383cb05, `make signoff` from a clean checkout) failed lvs: 320 n-wells in the
  slice (1,280 at the top) reached no tap. Fixed since (fillers in every row end, B18), and the
  slice's lvs passes.
* Release run R20 (56380e5, clean checkout) rebuilt B18, I9 and T28, identical to the working build,
  and passed the scan shift simulation and every project check; the sign-off command refused to run
  (`--record` and `--release` together, fixed in the Makefile since).
* A whole sign-off of the same partition layouts in the working tree of 56380e5 (R21, with testbench
  changes that are not committed yet) gave SIGNOFF PASS on the slice and the ingress. The top's whole sign-off on T28 has not run yet; its drc passed on a draw
  of 250 of 1,248 windows.
* `signoff run --release` on the clean worktree of 0d2f61e (layouts B18 and I9, figures compared with
  the record) gave SIGNOFF PASS on the slice and on the ingress (run R22). That commit held no
  pending row yet. The top's whole sign-off on T28 in the same worktree (R23) passed 29 checks and
  failed one, record: its recorded power (4.4 mW) came from a run that counted the partitions by their
  Liberty alone, against 212.95 mW in the whole run. The figure is recorded again; no whole run of the
  top has passed since.
* The throughput target is missed when the NPU takes cells from its 256 queues in a random order:
  338.33 Gb/s against 392 Gb/s (bench run `random_queues`, commit d965a4c). It stands open in the
  pending list, so no release run can pass and release 1.0 is not made.

| target | required | measured | run | state |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 0.941 ns, WNS >= 0 in func, bist and shift | slice +57.9 ps, ingress +85.3 ps, top +3.8 ps (sign-off, R22 and R23); flat across the levels +14.3 ps | R22, R23, R20 checks | met |
| hold at FF | >= 0 | slice +9.2 ps, ingress +16.3 ps, top +10.8 ps (sign-off); flat +2.4 ps (credit outputs) | R22, R23, R20 checks | met |
| clock-pin slew at TT | <= 60 ps | slice 31.2 ps, ingress 32.0 ps, top 25.5 ps | R21, R23 | met |
| static IR drop | 0.5% a partition, 2.5% the top | slice 0.412%, ingress 0.346%, top 1.57% | R21, R23 | met |
| DRC and LVS | clean | slice drc clean on three draws of 48 of 238 windows, lvs clean (B18); ingress clean (R21); top drc clean on two draws of 250 of 1,248 windows and lvs clean (T28); the kit has no LVS deck | R21, D1, R23 | met on sampled windows |
| outline of each partition | frozen at 52% | slice 23,095 um2, ingress 8,836 um2 (goals 22,990 to 23,220 and 8,795 to 8,885); placed utilization 52.3% and 53.4% | R20 checks | met |
| channels | at most 12 um | west 12.00, between partitions 9.97 to 10.02, north 11.86 um | R20 checks | met |
| SLVT share | at most 35% | slice 1.8%, ingress 0.8%, top 6.4% | R20 checks | met |
| setup into every macro input | >= 30 ps | slice +157.2 ps, ingress +146.5 ps | R20 checks | met |
| memory read data into one flop | no logic between | 25 macros, 2,592 read-data pins, all direct | R20 checks | met |
| cells | 117,000 placed (plan) | see below | R20 checks | over the plan |
| egress throughput, four slices | >= 392 Gb/s | 400.08 Gb/s in the slice-interleaved order; 338.33 Gb/s with the 256 queues in a random order | R21 bench, M5 | missed in random order (pending) |
| BIST, March C- over all macros from the ring | < 20,000 cycles | 2,989 cycles (RTL bench); 3,023 on the routed netlists, done read back by the ring | R21 bench, R20 checks | met |
| coverage | 90% lines and branches | slice 99.3 / 97.5%, ingress 100 / 100%, top 98.9 / 97.6% | M5 | met |
| mutants | 26 of 30, 14 of 20 control | slice 29 and 18, ingress 28 and 18, top 29 and 15 | M5 | met; survivors in the run table |
| scan shift through every chain, 100 MHz | passes | slice 40 chains, ingress 16, top 72 | R20 | met |
| four-state reset | no control output unknown after reset | RTL and routed netlists | R20 | met |
| sign-off at every level | SIGNOFF PASS | slice and ingress, with the release bars (R22); top every check but record (R23) | R22, R23 | open at the top |

Cells. The sign-off command counts the synthesized logic cells without buffers and ties: slice
27,847, ingress 10,305, top 4,460, so 126,153 for the whole design with four slices (R19). In the
routed layouts (R20 checks) the slice places 39,570 cells (28,867 logic cells with inverters, 726
clock buffers, 5,571 port, repair and hold buffers, 4,400 taps and end caps), the ingress 18,856
(10,657 logic, 197 clock buffers, 4,209 other buffers, 513 ties, 3,280 taps) and the top 17,453
(4,569 logic, 131 clock buffers, 6,488 other buffers, 6,242 taps); fillers and decaps are not counted.
The whole design places 130,093 logic cells and 194,589 cells in all, against the plan's 117,000.

Flat timing links each level's routed netlist at the top with each level's extracted parasitics in
every mode at both corners. On T28 it reads +1.7 ps more setup at SS and 8.5 ps less hold at FF than
the top's own timing, and prints where each partition's registers stand against the top's (CLOCK
lines). The record "B16 to R20" in `runs/` has the runs of this closure and their causes.

Open items and limits:

* A whole sign-off of the top that passes (R23 failed only its record figure, now recorded again),
  and a release run with `--release` on every level, which the throughput miss below keeps from
  passing. The design is not signed off and release 1.0 is
  not made.
* Flat hold at FF is thin (+2.4 ps on the credit outputs); the partitions stand 6 to 19 ps early at
  SS against the top's registers, within the buffer steps that the tree step's aim can take.
* drc runs on the windows that the command samples.
* The ring reads the BIST result per partition (top STATUS), not per macro: the register map has
  no per-macro status.
* A BASE or SIZE write that lands four cycles before a re-initialization window closes leaves a
  client's working region and its credits one write apart; the interface asks software to write
  them only while no window is open, and the slice's unit bench pins the outcome. The RTL is frozen.
* Throughput in random queue order, 338.33 Gb/s against 392 (review row B-01): eight write-buffer
  cells a slice reach 398.96 Gb/s in a copy of the RTL, for about 8,700 flops that the frozen outline
  does not hold. That architecture change waits for a reading of the changed plan. CLIENTS = 6 (run S1).
* Slice mutant 4 and top mutant 101 survive: they change only the order of prefetch picks, which
  the specification leaves free.
* Hand-off views: `make handoff` builds them from the routed levels; the pin orders in `handoff/`
  come from T28.

RTL freeze: the RTL is frozen at commit f44a06b. Any later RTL change needs a reason from a report, a
review or a failing test.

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
