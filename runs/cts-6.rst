cts-6: the clock wire estimate behind the top's flat skew
=========================================================

``route-9`` met the ``clk_core`` insertion limit but left 141.8 ps of flat
skew at SS against 100 ps (``runs/route-9.rst``), though its tree stage had
balanced the sinks to 22.7 ps. This record finds where the spread comes from
and tests the fix on ``route-9``'s placement. Flow commit of the fix: the one
that adds this record.

Where the spread is
-------------------

Every ``clk_core`` register of the flat design (both levels, ``route-9``'s
extraction and ``route-8``'s partition SPEF), late arrival at SS without OCV
derates, from a scratch OpenSTA session that lists each register:

- the earliest are the top's port registers: ``host_row`` and
  ``host_col`` at 453.0 to 461.6 ps, then the return bus (464.1 to 491.9 ps),
  ``cfg_wdata`` and ``ret_out_data`` (474 to 480 ps);
- the partitions' registers and the lanes' results sit at 540 to 550 ps;
- the 4 latest are the partitions' scan lockup latches (591.6 to 594.8 ps),
  measured at their falling edge;
- 616 of 12,113 registers arrive before 480 ps, 1,306 before 500 ps.

The same clock paths timed at the tree stage (``cts.odb``, placement
estimate) and after extraction (``final.odb`` with its SPEF), SS, the
capture clock's arrival at the register's clock pin:

==========================  ==============  ==========  ==========
Register                    tree stage      extracted   change
==========================  ==============  ==========  ==========
``host_row[79]_reg``        535.2 ps        453.0 ps    -82.2 ps
``host_col[48]_reg``        535.5 ps        453.1 ps    -82.4 ps
``cfg_wdata[14]_reg``       537.3 ps        474.4 ps    -62.9 ps
``lane_result[183]_reg``    554.2 ps        550.3 ps    -3.9 ps
a ``u_channel3`` register   514.9 ps        508.8 ps    -6.1 ps
==========================  ==============  ==========  ==========

Along ``host_row[79]_reg``'s path every wire was estimated at two to three
times its extracted delay (for example 17.7 ps against 6.5 ps into the first
tree buffer under tap 3, 32.0 ps against 9.3 ps into the balancing buffer).

Cause
-----

``flow/cts.tcl`` set the clock wire estimate to M5 before the tree builder,
but ``read_constraints`` (``flow/common.tcl``) sources the platform's
``setRC.tcl`` each time, and the tree stage reads its constraints again before
balancing. Balancing and every later estimate therefore used the platform's
average clock wire, 51 ohm/um against M5's 19. The top's own registers hang on
long leaf wires, and the partitions' registers mostly on the partition's
internal insertion, which the timing view fixes; so the top's own leaves were
padded to a target that their wires never reached once extracted.

Fix
---

``read_constraints`` sets ``set_wire_rc -clock -layer M5`` after the
platform's file, so every session estimates clock wires on M5.

Trial on ``route-9``'s placement
--------------------------------

``flow/cts.tcl`` and ``flow/groute.tcl`` run on ``route-9``'s ``place.odb``
in a scratch folder (8 threads), and the clock summary of ``flow/balance.tcl``
taken on the global routes of both:

::

    Clock balance clk_core, after the tree builder: 5289 sinks, 214.9 to 469.2 ps, mean 431.5 ps, skew 254.3 ps
    Clock balance clk_core: target 468.5 ps (99% of the sinks)
    Clock balance clk_core, balanced: 5289 sinks, 458.5 to 489.8 ps, mean 469.8 ps, skew 31.3 ps
    [INFO RSZ-0032] Inserted 2591 hold buffers.

=====================================  ==============  ==============
Figure (SS)                            route-9         trial
=====================================  ==============  ==============
balanced at the tree stage             22.7 ps         31.3 ps
on global routes                       497.5 to        473.5 to
                                       585.0 ps        517.9 ps
skew on global routes                  87.5 ps         44.4 ps
hold buffers at the tree stage         3,224           2,591
setup WNS after global-route repair    -14.1 ps        -22.4 ps
=====================================  ==============  ==============

The global-route skew halves and the latest arrival falls by 67 ps. The
worst setup path after the global-route repair is now ``scan_out[7]`` from
``u_channel3`` (a long wire to the port, 117 ps on one repeater's wire), and
is left to routing and the ECO stage. The summary counts each partition pin
at its view's mean insertion, so the partitions' lockup latches (falling
edge, about 45 ps after the partitions' mean) are not in it; the flat clock
table counts them.

The fix went into the release run (``runs/release-1.0.rst``), which rebuilds
both levels from a clean checkout.
