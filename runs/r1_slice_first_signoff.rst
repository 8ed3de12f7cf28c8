R1: first full sign-off of the slice
====================================

The slice of run B10 (routed, 0 router violations, setup +73.0 ps and hold +12.8 ps in the flow's own
extracted timing) went through the whole sign-off command for the first time, in every mode at the
three corners. The RTL was that of commit 5268c9b, the layout scripts those of f229a64.

Most checks passed on their figures and failed only because their pending rows, written before
routing, were still listed. The real misses:

=============  ==========================================================================================
check          report line
=============  ==========================================================================================
slack          setup/bist/SS: -0.92609 ns, u_bist.issue_data_q to g_bank[2].u_sram/u_macro/wd_in[52];
               289 of 21300 endpoints
clocks         slew/func/TT: 62.826 ps (at most 60), u_input.fwdo_data[321]/CLK; 25 of 10223 pins over
structure      unread_input: test_mode
mutants        all: 25 of 30 caught (26 needed); control 14 of 20 (passes)
=============  ==========================================================================================

The BIST miss has one cause: the engine's write-data register is a single flop for each data bit,
fanned out to the same bit of all four macros, and the layout repairs only the ``func`` and ``shift``
modes, where ``bist_mode`` holds the collars on their functional inputs, so nothing buffered those
nets for the ``bist`` mode. The next layout run repairs the ``bist`` mode too. The slice reads
``test_mode`` nowhere; it is kept in the port list so every level has the same scan interface, and it
is now listed as allowed.

=====================  ===============
figure                 R1
=====================  ===============
setup, func, SS        +73.9 ps
setup, bist, SS        -926.1 ps
setup, shift, SS       +4,018 ps
hold, worst (FF)       +12.4 ps
clock latency (SS)     363 ps
clock skew             41 ps
port skew              26.5 ps
placed cells           36,257
utilization            53.3%
router violations      0
DRC (own markers)      0 (24,546 markers of classes that stock blocks show too)
IR drop                0.305% (2.1 mV, limit 0.5%)
power (workload)       35.3 mW, of which macros 24.0 mW
coverage               98.8% lines, 96.8% branches
=====================  ===============
