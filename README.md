# Bhaktapur-SAR

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between a router NPU and its FlexE
shim, for one 400G FlexE group. It takes 64-byte cells from 256 queues on a credit-based bus, maps them to
clients, and reassembles them into packets in four slices, one for each 100G PHY. Each slice answers the
shim's calendar grants with 66b start, data, terminate and idle blocks, two lanes a cycle. The design is
built in ASAP7 at 1.0625 GHz as a top with two hardened partitions, the ingress (one instance) and the
slice (four instances, the east two mirrored), with 25 SRAM macros behind BIST collars, and full scan.
Release 2.0 is laid out again from RTL that mends five faults of release 1.1.

![Top level, routed (run R35, whose layouts R37 repeated line for line): west channel, slice 0, slice 1, ingress, slice 2 and slice 3 (mirrored), drawn as the partitions' abstracts](doc/images/bsar_top_final.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`doc/plan.rst`), the
interface (`doc/interface.rst`), the partition budgets (`doc/budgets.rst`), the review table
(`doc/design_review.rst`), the protocol models (`doc/protocol_model.rst`) and the integration notes
(`doc/integration.rst`). More pictures are in `doc/images/`. Run records are in `runs/`, with the run
table in `runs/runs.rst`. The tools behind each step are listed in `tools/README.rst`.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 0a7532c | R25 | the design, signed off under the release bars |
| 1.1 | c310ffb | R30 | the BIST result per macro (BIST_MACRO_FAIL), an ECO of 1.0's routed layouts |
| 1.2 | 8c8d4b2 | R33 (release run; R31 recorded) | spare clusters added to 1.1's routed layouts (slice 567 spares and 126 ties, ingress 270 and 60, top 333 and 74), no cell moved and no existing wire routed again |
| 2.0 | 556090a | R37 (release run: one `make signoff` from a clean checkout; R35 recorded) | every level laid out again from `rtl/`, which now holds 1.1's change and the mends of five faults: the 66b sync header (data 2'b10, control 2'b01), a started packet running dry, a stale block at the re-initialization cut, and the two asynchronous reset edges that reached ordinary flops |

The ECO of release 1.1 (`flow/eco.mk`, `eco/`) and the spare stage of release 1.2 (`flow/spare.mk`,
`flow/spare/`) stay in the tree outside the build and CI, and run as written at commit 8c8d4b2
(`make eco-final`, `make spare-final`, `make signoff` there). Release 2.0 carries no spare cells.

## Targets and release 2.0

Figures are from the release run R37 at commit 556090a: `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout with an empty build folder, which laid every level out and ran the sign-off command
and the project's checks (the run record gives the log's excerpts). Rows that name another run are
from that run.

| target | required | release 2.0 | state |
|---|---|---|---|
| sign-off at every level | SIGNOFF PASS under the release bars | SIGNOFF PASS at the slice, ingress and top under the release bars (29, 29 and 30 checks passed, the lock and record checks among them), scan shift and every project check passed | met |
| core clock at SS (0.941 ns, 5% OCV, 28 ps setup uncertainty) | WNS >= 0 in func, bist and shift | slice +41.4, ingress +91.0, top +41.5 ps; flat across the levels +19.8 ps | met |
| hold at FF | >= 0 | slice +9.5, ingress +13.7, top +10.6 ps; flat +9.6 ps | met |
| static IR drop | 0.5% a partition, 2.5% the top | slice 0.266%, ingress 0.349%, top 1.579% (the worse rail) | met |
| DRC and LVS | clean | clean on the sign-off command's windows (slice 48 of 238, ingress 36 of 98, top 250 of 1,248), and on a second draw at each partition (D4) and two more at the top (D5); lvs clean | met on the windows read |
| outline of each partition | frozen at 52% | slice 23,095 um2, ingress 8,836 um2 | met |
| utilization | reported | slice 55.1%, ingress 53.8%, top 84.2% | n/a |
| SLVT share | at most 35% | slice 2.8%, ingress 1.0%, top 4.6% | met |
| setup into every macro input | >= 30 ps | slice +119.4 ps, ingress +175.2 ps | met |
| egress throughput, four slices: non-idle blocks at 64 bits a second, every slice granted at its PHY's 25 blocks in 17 cycles | >= 392 Gb/s | 400.08 Gb/s (397.97 with the queues in a random order) | met |
| no idle block inside a started packet, up to two grants a cycle | never | none in the bench (every run) and the unit bench `slice_dry_tb`; the refill model finds none at six clients without the descriptor lookup and at three with it | met in what was run |
| BIST, March C- over all macros from the ring | < 20,000 cycles | 2,989 cycles (bench), 3,023 on the routed netlists | met |
| scan shift through every chain | passes | slice 40 chains, ingress 16, top 72 | met |
| four-state reset, memory read paths | pass | RTL and routed netlists; 25 macros read into one flop each | met |
| reset synchronizers | each asynchronous stage loads only its next stage and `credit_init` | 4 synchronizers, 9 loads | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | lines and branches slice 99.6% and 98.2%, ingress 100% and 100%, top 99.1% and 98.1%; mutants caught slice 28 of 30 and 18 of 20, ingress 28 and 18, top 29 and 15 | met |

Cells. The sign-off command counts the synthesized logic cells without buffers and ties: slice
29,843, ingress 10,867, top 4,487.

## Open items

* No run read every drc window; each sign-off read the windows that the command drew, a second draw
  at each partition (D4) and two more at the top (D5) passed, and the draws may overlap.
* The refill model proves the descriptor lookup at three clients, not at the slice's six. The unit
  bench's dry-run test fails on the unmended RTL only through its directed sweep; the fault report's
  PHY-rate pattern passed on the unmended RTL in the bench, so that trace was not reproduced (R34 to R36).
* The ring clock's least ratio (a ring period of at least five core periods) is derived from the RTL,
  not simulated.
* Release 2.0 carries no spare cells; release 1.2's spare stage is outside the build.
* A BASE or SIZE write that lands four cycles before a re-initialization window closes leaves a
  client's working region and its credits one write apart; software writes them only while no window
  is open. The fix is not made.
* `make handoff` is not part of `make signoff`; it ran after R37 on R37's layouts and passed (D5).
* Surviving mutants are listed in the sign-off reports, and the bars allow for them.

## Building

The tools behind each step, and their versions, are listed in `tools/README.rst`. The project also needs
the machine's sign-off command, `signoff`, whose SIGNOFF PASS is the only sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | result |
|---|---|
| `make` | every level synthesized, floorplanned and placed |
| `make final` | every level routed to GDS with timing and the partitions' views |
| `make scan`, `make checks` | scan shift, four-state reset, reset synchronizer loads, memory read paths, BIST on the routed netlists, targets and flat timing |
| `make signoff` | every level to GDS, the sign-off command on the partitions side by side and then the top, then scan and checks; `SIGNOFF_FLAGS=--release` holds them to the release bars and compares the figures with `runs/signoff.csv`, which a run without it writes |
| `make drc-draws` | two more draws of drc windows at every level |
| `make handoff` | the views for integration in `build/handoff/`, read back, with the pin orders checked against `handoff/` |
| `make unit`, `make model`, `make images` | unit benches, the Murphi models (outside CI), the pictures of `doc/images/` |
| `make ci` | the test command of CI |

The layout runs at four threads (`tools/tools.mk`), so that a rerun repeats a result exactly.
