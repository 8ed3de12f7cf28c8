S1: slice size against the number of clients
============================================

The requirements give the cell counts as estimates until trial synthesis and let ``CLIENTS`` move
between 6 and 12 to bring the design near them. The slice of commit 68c8b28 was synthesized with the
team's synthesis script and the ``func`` constraints at the slow corner, changing only ``CLIENTS``.

=========  ======  =========  ==============  =================
clients    cells   registers  area (um2)      worst slack (ps)
=========  ======  =========  ==============  =================
6          28,525  10,226     10,447.9        -52.6
8          32,100  11,606     n/a             -60 (estimate)
12         39,795  14,368     12,558.3        -34.5
=========  ======  =========  ==============  =================

The 8-client figure comes from the same script on the same RTL with the hierarchy kept, in a run that
did not record the area. Macros are 5,504 um2 of each area figure.

The plan expects 22,000 cells for a slice. Storage alone (write buffer, four-word prefetch FIFOs, one
descriptor per slot, input and read registers) is about 9,200 flops at 8 clients, and the prefetch
FIFOs with their two 64-bit lane multiplexers are the largest block (9,700 cells). Six clients is the
accepted size nearest the plan, so ``CLIENTS`` was set to 6 (commit 135089d). The ingress measured
10,990 cells against 19,000 planned; the client count barely moves it.
