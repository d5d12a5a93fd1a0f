route-3: top clock tree on the routed partition
===============================================

The top was rebuilt on the views of ``route-2`` (LEF and one Liberty file per
corner, each written in a session of its own from the routed and extracted
partition) and taken through its clock tree with ``make finish
LEVEL=dampier_ppr VIEWS_FROM=finish``. The partition's views give its clock
pins 117 ps (``clk_core``), 155 ps (``clk_core_test``) and 233 ps (``clk_ch``)
of insertion at SS.

A first tree on the views of the partition's *placement* is not a result: those
views carried the unbuffered ``clk_ch`` net as 3.3 ns of insertion and a
359 fF clock pin, and the tree builder padded ``clk_core`` to 3.4 ns to match.
Views for the top are written from the routed partition only.

Clock tree
----------

The tree builder made one tree per gated net (``clock_core_regs`` 1,430 sinks,
``clock_analysis`` 4,131, ``clock_log`` 87, ``clock_apb`` 88) and balanced them
coarsely:

::

    clk_core  270.40  687.49 latency   (first build: 278.38  715.26)
    clk_core          417.10 skew      (first build: 436.88)
    [INFO RSZ-0046] Found 3380 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13967 hold buffers.

The earliest registers are the analysis lanes behind ``gate_analysis``; the
latest are ungated registers at the die's edges (``cfg_valid``, the return
bus), behind five balancing buffers and a leaf of 204 ps. The return-bus port
registers at the west and east edges sit 250 ps after the mean arrival, where
their ports are timed, so hold repair filled the return bus and lanes with
buffers. Smaller clusters (24 sinks, 60 um, buffers every 80 um) cut the worst
hold before repair from -241 ps to -165 ps and the buffer count from 16,707
(stopped at its limit) to 13,967; ``-balance_levels`` changed nothing.

======================  ===============
Figure                  after the tree
======================  ===============
setup WNS at SS         -86.6 ps
setup TNS               -3,015 ps
hold WNS                -0.8 ps
``clk_core`` skew       417 ps (100 ps limit, flat)
``clk_core`` insertion  687 ps (600 ps limit, flat)
cells                   49,979 (25,040 buffers)
======================  ===============

The worst setup paths end at ``scan_out`` ports of the partitions' chains,
whose func-mode budget is a cycle less 100 ps. The top needs a designed
``clk_core`` trunk, as the plan says: a tree whose branches to the six gates,
the partitions' pins and the ungated registers are balanced by construction,
with the tree builder below each branch. The tree builder alone does not reach
the skew limit on this floorplan.

``scripts/scan_shift`` on this database, with the partition's final netlist in
each copy, passes all ten chains (22,158 flops, 4 lockup latches) in 514 s.

Global routing
--------------

Global routing then stopped on overflow, as the routing stage requires:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1218516        396065           32.50%            49 /  2 / 6955
    M3             1541364        288381           18.71%             0 / 56 / 7372
    M4             1183958        324969           27.45%            48 /  1 / 7158
    M6              831685        152937           18.39%            54 /  1 / 5744
    Total          6812953       1282116           18.82%            153 / 95 / 32124
    [ERROR GRT-0116] Global routing finished with congestion.

The die as a whole uses 19% of its tracks. All 2,144 congested regions in the
report lie within 25 um of the west edge, between y = 60 and 140 um: the
column of return-bus stage 1 beside its ports, which hold repair had filled
with buffers (the return bus is where the tree's skew hit hold hardest). The
overflow is a consequence of the clock tree, so the next run starts there:
a designed ``clk_core`` trunk that clocks the return-bus columns at the mean
arrival, after which the hold buffers and the congestion at the west edge
should go. Detailed routing, GDS and the top's sign-off run were not reached.
