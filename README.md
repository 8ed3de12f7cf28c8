# Bhaktapur-SAR

Bhaktapur-SAR is the FlexE client segmentation and reassembly bridge between a router NPU and its FlexE
shim, for one 400G FlexE group. It takes 64-byte cells from 256 queues on a credit-based bus, maps them to
clients, and reassembles them into packets in four slices, one for each 100G PHY. Each slice answers the
shim's calendar grants with 66b start, data, terminate and idle blocks, two lanes a cycle. The design is
built in ASAP7 at 1.0625 GHz as a top with two hardened partitions, the ingress (one instance) and the
slice (four instances, the east two mirrored), with 25 SRAM macros behind BIST collars, and full scan.
Release 1.2, a candidate, carries spare cells in the base layers of every level for metal-only fixes.

![Top level, routed (run R24): west channel, slice 0, slice 1, ingress, slice 2 and slice 3 (mirrored), drawn as the partitions' abstracts](doc/images/bsar_top_final.png)

The specification is in `doc/`: the plan with its floorplan, clocking and spare cells
(`doc/plan.rst`), the interface (`doc/interface.rst`), the partition budgets (`doc/budgets.rst`), the
review table (`doc/design_review.rst`), the protocol models (`doc/protocol_model.rst`) and the
integration notes (`doc/integration.rst`). More pictures are in `doc/images/`, among them the spare maps of
release 1.2's slice and top (`bsar_slice_spare_map.png`, `bsar_top_spare_map.png`). Run records are in `runs/`, with the run
table in `runs/runs.rst`. The tools behind each step are listed in `tools/README.rst`.

## Releases

| release | commit | run | what changed |
|---|---|---|---|
| 1.0 | 0a7532c | R25 | the design, signed off under the release bars |
| 1.1 | c310ffb | R30 | the BIST result per macro (BIST_MACRO_FAIL), an ECO of 1.0's routed layouts; `rtl/` unchanged, the change is `eco/` |
| 1.2 | 8c8d4b2 | R33 (release run; R31 recorded) | spare clusters added to 1.1's routed layouts (slice 567 spares and 126 ties, ingress 270 and 60, top 333 and 74), no cell moved and no existing wire routed again |

Each release is named by its commit and run; `make signoff` signs off 1.2, `make signoff-1.1` and
`make signoff-1.0` the earlier ones. Release 1.2 passed sign-off at every level in run R31, and its
release run from a clean checkout (R32) passed at both partitions under the release bars, but had not
ended at the top when this was written, so 1.1 is the current
release. The records "R31" (before-and-after table, figures that moved), "SP1" (the spare stage) and
"R30" in `runs/` hold the details.

## Targets and release 1.2

Figures are from run R31 (sign-off of commit 9161b7e's layouts, recorded at 4206633) and `make
spare-checks` on the same layouts, unless the row names another run. Release 1.1's (R30) are equal
unless the record R31 lists them as moved.

| target | required | release 1.2 | state |
|---|---|---|---|
| sign-off at every level | SIGNOFF PASS under the release bars | SIGNOFF PASS at the slice, ingress and top spare configurations (R31, recording run); the release run R32 had not ended | open (release run) |
| core clock at SS (0.941 ns, 5% OCV, 28 ps setup uncertainty) | WNS >= 0 in func, bist and shift | slice +29.3, ingress +122.6, top +4.7 ps; flat across the levels +5.9 ps | met |
| hold at FF | >= 0 | slice +12.9, ingress +15.7, top +12.1 ps; flat +12.0 ps | met |
| static IR drop | 0.5% a partition, 2.5% the top | slice 0.203%, ingress 0.331%, top 1.576% | met |
| DRC and LVS | clean | clean on the sign-off command's windows; two more draws clean in the slice and the ingress (104 of 238 and 64 of 98 windows read in all, run D3), the top's not ended; lvs clean | met on the windows read |
| outline of each partition | frozen at 52% | slice 23,095 um2, ingress 8,836 um2 | met |
| utilization without and with spares | reported | slice 54.6% and 55.0%, ingress 53.5% and 54.0%, top 84.2% and 84.3% | n/a |
| SLVT share | at most 35% | slice 2.2%, ingress 1.5%, top 5.7% | met |
| setup into every macro input | >= 30 ps | slice +58.8 ps, ingress +193.8 ps | met |
| spares | 1% to 3% of the logic cells | slice 567 (1.51%), ingress 270 (1.78%), top 333 (2.88%), with 126, 60 and 74 ties | met |
| spare reach, each type | at most 65 um | slice 30.5, ingress 25.6, top 58.9 um | met |
| cells moved, resized, removed by the spare stage | 0 | 0 at every level | met |
| egress throughput, four slices | >= 392 Gb/s | 400.08 Gb/s (397.92 with the queues in a random order) | met |
| BIST, March C- over all macros from the ring | < 20,000 cycles | 2,989 cycles (bench), 3,023 on the routed netlists; the stuck-bit case names its macro | met |
| scan shift through every chain | passes | slice 40 chains (longest 285), ingress 16 (261), top 72 | met |
| four-state reset, memory read paths | pass | RTL and routed netlists; 25 macros read into one flop each | met |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | as release 1.0 and 1.1 (RTL unchanged since 1.1) | met |

Cells. The sign-off command counts the synthesized logic cells without buffers and ties: slice
29,554, ingress 10,321, top 4,460 with release 1.1's RTL. The routed layouts place 139,063 logic cells
in the whole design against the plan's 117,000; spares and their ties are counted apart.

## Open items

* Release 1.2's release run (R32, clean checkout, release bars) and the top's two extra drc draws had
  not ended at the time of writing, so release 1.2 is a candidate.
* Figures below release 1.1's digits: ingress setup 0.04 ps and slice macro-input setup 0.1 ps lower,
  from tie wires beside the paths' nets; power up by the spares' leakage (1 to 6 uW a level). Flat
  hold rose from +2.3 to +12.0 ps because its reference register moved. Paths and causes are in R31.
* The top's setup (+4.7 ps) is thin, and the flat check's reference register moves with changes as small as these (R29, R31).
* drc reads the windows that the command draws; no run read every window.
* The spare flops' clocks are tied off, so a fix that claims one adds a load to a clock leaf.
* A BASE or SIZE write that lands four cycles before a re-initialization window closes leaves a
  client's working region and its credits one write apart; software writes them only while no window
  is open. Release 1.2 carries the spares for a metal-only fix; the fix itself is not made.
* Surviving mutants are argued in the run table, and the refill order rests on the bench and a cycle
  model, not on a proof (release 1.0's record R25).

## Building

The tools behind each step, and their versions, are listed in `tools/README.rst`. The project also needs
the machine's sign-off command, `signoff`, whose SIGNOFF PASS is the only sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every result and is not committed.

| command | result |
|---|---|
| `make` | every level synthesized, floorplanned and placed |
| `make final`, `make eco-final`, `make spare-final` | releases 1.0, 1.1 and 1.2 routed to GDS with timing and views (`build/`, `build/eco/`, `build/spare/`) |
| `make spare-scan`, `make spare-checks` | scan shift, spare reach, four-state reset, memory read paths, BIST on the routed netlists, targets and flat timing on release 1.2 |
| `make signoff` | release 1.2: every level to GDS through the ECO and the spare stage, the sign-off command on the three spare configurations, then scan and checks; `SIGNOFF_FLAGS=--release` holds them to the release bars and compares the figures with `runs/signoff.csv` |
| `make signoff-1.1`, `make signoff-1.0` | the same for the earlier releases |
| `make drc-draws` | two more draws of drc windows at every level of release 1.2 |
| `make handoff` | the views of release 1.2 for integration in `build/handoff/`, read back, with the pin orders checked against `handoff/` |
| `make unit`, `make model`, `make images` | unit benches, the Murphi models (outside CI), the pictures of `doc/images/` |
| `make ci` | the test command of CI |

The layout runs at four threads (`tools/tools.mk`), so that a rerun repeats a result exactly.
