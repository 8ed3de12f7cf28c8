B16 to R20: closure at the frozen outline
=========================================

The release run R18 signed off the first floorplan's widths (slice 163.0 um, ingress 60.0 um). This
series rebuilt every level at the outline that 52% gives at RTL freeze (slice 165.132 x 139.86 um,
ingress 63.18 x 139.86 um, top 775.71 x 157.14 um), closed it, and ended in a release run. "Own" is
the top's layout timing (one corner a session, the partitions by their models), "flat" the project's
flat timing, and "lateness" the mean clock arrival of a partition's registers less that of the top's
registers in flat timing (the CLOCK lines of flat timing, SS and FF).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - I9
     - f6df0cd
     - ingress at 63.18 um. At the grid's 0.3 um strap offset the floorplan stopped: a row end at
       the east edge 5.05 um from its VSS strap, over the 3.0 um reach (FLW-0541). The M5 straps
       now start 1.74 um in, and the east column stands six pitches from the west one
     - setup +77.0 ps, hold +16.8 ps (layout's timing); every row end within 2.09 um of both
       supplies; 8,836 um2, 53.4% placed
   * - B16
     - f6df0cd
     - slice at 165.132 um
     - setup +34.4 ps, hold +13.0 ps; the grant paths carry seven hold buffers (200 ps at SS) and
       have 34.4 ps of setup (B15: three buffers, 94.2 ps)
   * - T23
     - f6df0cd
     - top on B16 and I9
     - global route -146.6 ps, under the -140 ps limit; routed with the limit lifted for this run:
       own setup -4.9 ps (grants), flat setup -22.7 ps (grants), flat hold -5.2 ps at FF (credit
       outputs); lateness +5.4 to +16.2 ps (SS), -10.9 to -1.4 ps (FF)
   * - B17
     - 383cb05
     - slice with the grants timed 70 ps tighter in its layout only
       (constraints/bsar_slice/layout.sdc)
     - setup +57.7 ps, hold +10.5 ps; grant paths five hold buffers, 133.7 ps of setup at their
       510 ps budget
   * - T24
     - working tree
     - top on B17, each partition's T23 lateness taken off its aim
     - own +15.4 / +1.0 ps; flat setup -7.6 ps (credit_init), flat hold -13.1 ps at SS (cell_data);
       lateness -34.4 to -3.4 ps (SS). The correction overshot and was taken out again
   * - T25
     - 383cb05
     - aim by the pin's slew: each partition's views hold its mean insertion from the pin against
       the pin's slew, in place of its own clock report's mean, which counts its BUFx4 input driver
       (35 ps at SS on the slice)
     - own setup +3.3 ps (block outputs), hold +11.8 ps; flat setup +10.2 ps, hold +3.8 ps (SS) and
       +4.3 ps (FF); lateness -7.6 to +9.6 ps (SS), -3.3 to +2.2 ps (FF)
   * - G1
     - 383cb05
     - global-route timing of the top by the kit's extraction rules (the router's hook
       tools/estimate_rules.tcl)
     - T22: -29.0 ps became +31.3 ps (+32.7 ps routed, before any repair); the top on B17:
       -64.7 ps became +8.8 ps (+33.5 ps routed)
   * - T26
     - 383cb05
     - T25 with G1 in the flow, the common -20 ps limit, and the last routed repair at a hold margin
       just under 0
     - global route +18.8 ps; the same final timing as T25
   * - R19
     - 383cb05
     - release run: ``make signoff`` in a clean worktree with an empty build folder (T26, B17, I9)
     - slice and ingress SIGNOFF FAIL on goals (the pending rows of their die area, under which
       nothing failed any more) and the slice on lvs (320 n-wells reach no tap); top SIGNOFF FAIL
       on lvs (the same wells, 1,280 in four slices) and levels. Everything else passed: top setup
       +33.3 ps, hold +8.4 ps, 213.1 mW; slice +57.9 / +9.2 ps; ingress +85.3 / +16.3 ps; scan shift
       and the project's checks passed
   * - B18
     - working tree
     - slice with the rails' placement blockages removed ahead of the fillers
       (flow/common/fill_pre.tcl)
     - lvs passes: no well without a tap
   * - T27
     - working tree
     - top on B18
     - own +13.3 / +4.2 ps; flat setup -11.9 ps, flat hold -5.1 ps at FF; lateness -0.8 to +17.1 ps
       (SS), +4.7 to +13.4 ps (FF)
   * - T28
     - 9a1dd95
     - top on B18, the partitions aimed by the estimate that the extraction rules give
     - global route -32.7 ps (a register-chain wire laid on M2); own +12.6 / +10.9 ps; flat setup
       +14.3 ps, hold +11.7 ps (SS) and +2.4 ps (FF); lateness -18.7 to -6.2 ps (SS), -7.1 to
       +4.1 ps (FF)

Partition aim
-------------

Flat timing counts every port budget from the mean clock arrival of all registers, 88% of them in the
slices, while the top's own timing counts from the mean of its own 1,089 registers. The two agree only
where the tree step has put the partitions' registers at the top's mean. In this series the aim was
off by up to 35 ps, for three reasons that the paths and the CLOCK lines of flat timing showed:

* The aim added the partition's own register mean to the arrival at its pin, and that mean counts
  the BUFx4 that drives the partition's clock pin in its own constraints: 35 ps at SS and 12 ps at FF
  on the slice, 20 ps of it the driver's own delay, which the top's arrival at the pin already holds.
  The partition's views now carry a table of the mean insertion from the pin against the pin's slew,
  written with no driver, and the aim reads it at the slew that the top gives the pin (T25).
* Taking the lateness measured in flat timing off the aim (T24) moved the slices 15 to 45 ps, against
  corrections of 11 to 16 ps: the lateness mixed the driver error above with the estimate's error
  below, and changed with every buffer that the aim chose. It was taken out again.
* The tree step priced the clock wires by the platform's layer values, 27% above their extracted
  capacitance on the double-spaced M6 wires (G1). After routing, the top's registers came 42 ps
  earlier at SS and the partitions' pins 26 ps earlier, so the partitions stood up to 17 ps late
  (T27). Priced by the extraction rules, the estimate at the pins came within 2 to 9 ps of the routed
  arrivals, and T28 meets flat timing with +14.3 ps of setup.

The lateness left on T28 (slices 6 to 19 ps early at SS) comes from the buffer sizes that the aim can
choose (the tree step ended 5 to 10 ps off its aim) and from what routing still changes.

Flat timing against the top's own timing, worst slack in ps (func mode; bist gives the same figures):

==============  ==============  ==============  ==============  ==============
layout          setup SS own    setup SS flat   hold FF own     hold FF flat
==============  ==============  ==============  ==============  ==============
T22 (R18)       +12.9           +3.1            +5.3            +1.1
T23             -4.9            -22.7           +6.7            -5.2
T25, T26        +3.3            +10.2           +11.8           +4.3
T27             +13.3           -11.9           +4.2            -5.1
T28             +12.6           +14.3           +10.9           +2.4
==============  ==============  ==============  ==============  ==============

In the shift mode on T28 flat timing reads 9.7 ps (SS setup) and 8.5 ps (FF hold) below the top's own;
the flat hold at SS is +11.7 ps against +29.0 ps.

Global-route timing of the top
------------------------------

The top's global-route timing read 22 to 135 ps below its routed timing in every earlier top run, so
global route could not judge an idea there and the top carried a limit of its own (-140 ps). Compared
path by path on T22 (G1), the difference sat in the clock: the estimate priced the tree's wires, mostly
on M6 at double spacing, by the platform's layer values, 27% above their extracted capacitance, so the
top's registers came 177 ps late and the partitions' pins 116 ps late, and every port path into a
partition lost the difference. The abstracts' pin access (0.3 ps on the grant wires) and the partition
models used at that stage were ruled out. The router's hook prices the routes by the extraction rules
(tools/estimate_rules.tcl): on T22 the global-route WNS went from -29.0 to +31.3 ps against +32.7 ps
routed before any repair. The worst path left at global route on T28 (-32.7 ps) is a register-chain
wire that global route lays on M2, where detailed routing takes M4 and M6; the top now starts detailed
routing up to 40 ps short.

Wells without a tap
-------------------

R19 failed lvs on 320 n-wells of the slice (1,280 at the top, in four slices), all in the logic
columns between the banks. The rails' placement blockages keep switching cells off the row ends that
lie far from a strap, and they kept the fillers out as well, so each row's end-cap taps stood apart
from the well between them. The 163 um slice happened to leave no such row between its banks. The
blockages now go before the fillers, which draw no switching current (flow/common/fill_pre.tcl).

What was not run
----------------

drc runs on the windows that the command draws. Two more draws of the slice (B18) and of the top
(T28) are listed below. The kit has no LVS deck: the command traces metal to the cells' pins.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - D1
     - 56380e5
     - drc alone, ``--seed`` 1 and 2 on the slice B18, ``--seed`` 1 on the top T28
     - all three pass: the slice on 48 of 238 windows each, the top on 250 of 1,248
   * - R20
     - 56380e5
     - release run: ``make signoff SIGNOFF_FLAGS=--release`` in a clean worktree with an empty build
       folder
     - rebuilt B18, I9 and T28, byte for byte the DEF files of the working build; scan shift and
       every project check passed (flat setup +14.3 ps, hold +11.7 ps at SS and +2.4 ps at FF; BIST on
       the routed netlists 3,023 cycles; read paths direct). The sign-off command refused every level:
       the recipe passed ``--record`` with ``--release``. The Makefile now leaves the record out of a
       release run.
   * - R21
     - working tree of 56380e5
     - whole sign-off of B18 and I9 in the working build, with testbench changes that are not
       committed (started by a ``make -n signoff``, which runs a recipe that calls make)
     - SIGNOFF PASS on the slice (setup +57.9 ps, hold +9.2 ps, IR 0.412%, clock-pin slew 31.2 ps,
       35.2 mW) and the ingress (+85.3 / +16.3 ps, 0.346%, 32.0 ps, 67.8 mW); the top's run was
       stopped
   * - R22
     - 0d2f61e
     - ``signoff run --release`` on the slice and the ingress in the clean worktree that R20 built
       (layouts B18 and I9), their figures compared with the record of 0d2f61e
     - SIGNOFF PASS on both (29 checks passed each). The top's whole sign-off on T28 started after
       them.
   * - R23
     - 0d2f61e
     - whole sign-off of the top T28 in the same worktree, after R22
     - 29 checks passed, one failed: record, whose power figure (4.4 mW) had been written by a run
       with ``--only`` before the partitions' whole runs existed, so it counted them by Liberty alone;
       the whole run reads 212.95 mW. Setup +3.8 ps, hold +10.8 ps, IR 1.57%, clock-pin slew 25.5 ps,
       drc clean on 250 of 1,248 windows, lvs clean, levels pass, coverage 98.8 / 97.4%, mutants 29/30
       and 15/20. The power figure was recorded again (``--only bench,power --record`` after R22):
       212.947 mW.
