R3: sign-off of the routed ingress
==================================

The ingress of layout run I5 went through the whole sign-off command at commit 751a177 (layout
scripts of 9da237f, RTL of f44a06b with the elastic-buffer overflow refund). It is the first ingress
run with the register files on a grid of their own.

The first sign-off of the ingress (on layout I3) had dropped 1.61% on VDD at the register files, which
draw about 6 mW each through M4 bars that the core grid reached with a single M5 strap. M5 straps of
their own, 0.216 um wide at a 1.8 um pitch, moved the worst point off the macros. It is now at the
memory clock buffers beside them, at 0.785% on VDD and 0.800% on VSS, still over the 0.5% that a
partition may drop, so the item stays open.

Every other check passed, including the netlist simulation from random start states, which had failed
on I3 because the slice's write-buffer assertion fired before the reset had reached the slice.
The structure check asked for the unread reserved header bits and ``test_mode`` to be listed; they
were, and a short run of the structure check then passed.

=====================  ================  ================
figure                 I3 (first run)    I5 (R3)
=====================  ================  ================
setup, func, SS        +128.4 ps         +129.7 ps
hold, FF               +14.6 ps          +16.1 ps
clock-pin slew, TT     31.9 ps           33.9 ps
IR drop, VDD           1.612%            0.785%
IR drop, VSS           1.540%            0.800%
power, TT, workload    67.8 mW           67.7 mW
mutants, all           25 of 30          26 of 30
mutants, control       15 of 20          17 of 20
gate simulation        fails at time 0   passes
=====================  ================  ================

Report lines::

  slack setup/func/SS 0.12969 ns (at least 0), u_regs.counter[2][0]$_SDFFE_PP0P_/QN to u_regs.counter[2][31]$_SDFFE_PP0P_/D
  slack hold/func/FF 0.016118 ns (at least 0), u_ebuf.g_bank[6].u_bank/rdata_q[49]$_DFF_P_/QN to u_ebuf.g_bank[6].u_bank/rdata_q[48]$_DFF_P_/SI
  ir drop/VDD 0.78529 % (at most 0.5), 5.5 mV at clkbuf_memory_0 (18.9, 25.65)
  ir drop/VSS 0.79971 % (at most 0.5), 5.6 mV at clkbuf_memory_3 (18.846, 137.7)
  structure unread_input: 11 unread inputs not listed under [[allow]]: cell_header[22] ... (now listed)

A later layout of the ingress was made after this run and has not been signed off.
