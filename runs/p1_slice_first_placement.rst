P1: first placement of the slice
================================

The first slice RTL (8 clients) was placed on the planned floorplan: four 256x128 macros at mid height in
two facing pairs, 163 x 139.86 um. Setup missed by 105 ps with a TNS of -60.4 ns over about 930 endpoints.

Of the failing endpoints, 643 started at the ``cfg_clear`` port (input budget 376 ps) and ran through about
600 ps of refill logic (for example into ``u_refill.available[62]``), and 52 more went into the release
counters. ``slice_id``, which the top ties per instance, drove the release, region and register logic
through deep logic on another 234 endpoints. The descriptor lookup (``u_refill.lookup_slot`` to
``current_info``) missed by up to 87 ps.

Fix: ``core_rst_n``, ``cfg_clear``, ``bist_mode`` and ``bist_start`` are registered once at the port,
the slice match and chain node number are registered, and ``cfg_clear`` was taken out of the refill and
release picks (commits 68c8b28 and 5a9a206). Run P2 is the result.

=====================  ============  ============
figure                 P1            P2
=====================  ============  ============
clients                8             6
setup WNS              -105.0 ps     +23.3 ps
setup TNS              -60,412 ps    0
placed cells           36,167        32,053
=====================  ============  ============

The P1 reports were not kept, so the figures above are those written down at the time.
