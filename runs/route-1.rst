route-1: partition clock tree, routing and GDS
==============================================

``ppr_channel`` at ``MERGE_DEPTH`` 20 was taken from ``place-6`` through the
clock tree, global and detailed routing, fill, extraction and GDS with
``make finish LEVEL=ppr_channel``.

Clock tree
----------

The first tree left the read tap 221 to 269 ps short of hold at the capture
registers, and hold repair stopped on its buffer limit:

::

    [INFO RSZ-0046] Found 1218 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 4839 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tap is timed at the pin, from the ``clk_ch`` edge at the partition's pin,
because the top has no ``clk_ch`` register. Its data can arrive a whole
``clk_ch`` tree ahead of the capture edge. Four arrangements were tried on the
same placement:

========================================================  ===========  ============  ======
Arrangement                                               setup (SS)   hold (FF)     hold
                                                                                     buffers
========================================================  ===========  ============  ======
hold repair alone, BUFx2                                  not reached  -69 ps left   4,839
tap registers on an early branch from the root gate       not reached  -140 ps       5,323
  (115 ps at FF), hold repair                                          before repair
chain of HB4xp67 behind the port buffer, spread to the    -85.7 ps     met           809
  register, BUFx2 to finish
chain at the register, five HB4xp67                       -45.3 ps     +14.1 ps      809
========================================================  ===========  ============  ======

The early branch also moved the hold miss to the 305 ``mismatch`` registers
behind the tap, and would break the 80 ps ``clk_ch`` skew, so it was dropped.
The last arrangement is in ``flow/cts.tcl``: the chain is grown one cell at a
time from the hold slack that a cell gains at each corner (+78 ps at SS, +42 ps
at FF), and placed at the register, where the loads are smallest. Each
picosecond of hold at FF costs three to four of setup at SS, so the window
closes at about 150 ps of ``clk_ch`` insertion at FF. The ``clk_ch`` tree has
four levels below the root gate and two buffers between the pin and the gate
(clustering options of 30 and 40 sinks gave the same insertion within 10 ps).

The SRAM clock pins were taken off the nets for the build and joined the
nearest register's leaf net afterwards.

Routing
-------

::

    Total           836630        239205           28.59%             0 /  0 /  0
    repaired: worst setup slack 6.5 ps, total negative slack 0.0 ps
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The first ``detailed_route`` stopped on its deprecated layer options
(DRT-0509); routing is now a stage of its own after global routing and repair.
Detailed routing took 36 minutes on 8 threads. Fill first stopped on
``DPL-0050`` (no RVT filler), and now takes fillers of every placed flavor.

======================  ==========  ==========  =========  ==========
Figure                  CTS         global      routed,    target
                                    route       extracted
======================  ==========  ==========  =========  ==========
setup WNS at SS         -45.3 ps    +6.5 ps     -34.2 ps   0
setup TNS               -261 ps     0           -190 ps    0
hold WNS                                        +1.3 ps    0
overflow                            0                      0
DRC                                             0          0
cells                   25,184      25,202      25,202     about 22,000
======================  ==========  ==========  =========  ==========

Slack here is the flow's own, with both corners loaded; the sign-off run
times each corner alone. Every failing setup path is a read tap bit. The
3,000 cells over ``place-6`` are the 1,280 chain cells, 809 hold buffers on
the SRAM inputs and core ports, and the tree.

Sign-off on this database
-------------------------

A full ``signoff run`` of this database found two faults of the flow, which
made it the last run of this kind:

::

    fail drivers: 49 nets with drivers that can fight not listed under [[allow]] what = "drivers": dfi_wrdata[14], ...
    fail slew/func/SS: 4195 pins over; worst u_channel_tap.u_compare.mismatch[238]_reg/SE 97.71 ns (at most 0.16)

- Port buffering had left 49 core-side nets with their port's name, so the
  written netlist shorted each ``dfi_wrdata`` buffer's input to its output.
  The placement and finish stages now rename such nets (49 at placement).
- ``scan_en`` reached its 4,195 flops unbuffered, because case analysis made it
  a constant that ``repair_design`` leaves alone. Placement now lifts the case
  analysis on ``scan_en`` and ``test_mode`` while it repairs the design.

It also found shift-mode hold misses of up to 205 ps on the functional paths
between ``scan_clk`` and ``scan_clk_ch`` (Gray pointers into their
synchronizers). No chain crosses between the two clocks, so the partition's
``shift`` SDC now bounds those paths as ``func`` does, without a hold check.
