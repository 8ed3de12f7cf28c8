P2 to P4: every level placed at 6 clients
=========================================

With ``CLIENTS`` at 6 and the port registers of P1 in place, every level was synthesized, floorplanned
and placed with the scripts of commit 39253f4. Partitions are 139.86 um tall (518 rows) so that the
top stays a 5:1 strip; the slice is 163 um wide and the ingress 60 um, which its 546 north-edge
cell-bus pins need.

=================  =========  =========  ==========  ===========  ============  =====
level              WNS (ps)   TNS (ps)   hold (ps)   SRAM inputs  utilization   SLVT
=================  =========  =========  ==========  ===========  ============  =====
slice (P2)         +23.3      0          +17.1       +212 ps      51.4%         2.5%
ingress (P3)       +99.0      0          +21.2       +253 ps      53.6%         1.0%
top (P4)           -44.0      -301       +19.3       n/a          n/a           4.4%
=================  =========  =========  ==========  ===========  ============  =====

The slice's worst path is the release counter's carry (``u_release.counter[7]`` to ``counter[8]``,
seven full adders in a row, 847 ps of arrival against 871 required). The ingress's is the carry of a
32-bit event counter in ``u_regs``.

At the top, the worst path runs from ``scan_sel`` through the scan-out multiplexer chain to
``scan_out_slice``, across most of the strip, against a token at-speed budget of 10% of the period at
each end. The placement check also stopped on 17 unconstrained endpoints: the sixteen
``scan_out_ingress`` pins, whose chains were not stitched yet (the partition's early abstract has no
arc to them), and the first flop of the ``bist_start`` synchronizer. These are constraint and scan
items, not layout ones, and stay open for the routed run.

Placed cell count of the whole design: 4 x 32,053 + 13,073 + 7,569 = 148,854, against the 117,000 that
the requirements estimate.
