cts-4: top clock tree trials on the placement of route-3
========================================================

Trial sessions on ``build/dampier_ppr/place.odb`` of ``route-3`` (the top on
the partition's views of ``route-2``), running ``flow/cts.tcl`` up to the new
balancing stage and then hold repair alone, to find what the top's tree and
hold repair need before the next full run. The tree builder's own result
(same options as ``route-3``) was saved once and every later trial started
from it.

The tree builder's branches
---------------------------

``flow/balance.tcl`` times each branch point of ``clk_core`` by the mean
arrival of the registers below it (nominal delays at SS, placement
parasitics; a partition counts at its pin plus the mean of the
``min_clock_tree_path`` and ``max_clock_tree_path`` of its view). After the
tree builder:

==========================================  ======  =========================
Branch                                      Sinks   Arrival at SS (ps)
==========================================  ======  =========================
ungated registers, west return-bus column   240     573 to 579 (leaf means)
``gate_analysis``                           3,865   mean 474.7, latest 515.9
``gate_log``                                80      mean 497.3, latest 513.1
``gate_test0`` .. ``gate_test3`` (pins)     4       411.2 to 464.5
partitions' ``clk_core`` pins               4       458.6 to 523.9
one register behind a long-wire buffer      1       649.8
==========================================  ======  =========================

The return-bus column at the west edge is the latest large branch; the
analysis lanes and the partitions' test clocks arrive 60 to 170 ps earlier.

Balancing
---------

Each branch point that arrives early gets ``BUFx2`` cells in front of it,
gates and partition pins first (a gate by its latest register), then every
leaf buffer (by its mean), until it is within 10 ps of the target; a leaf
far later than the target with at most four registers handed them to the
nearest leaf at the target (a step taken out after ``route-6``, where it
moved ungated registers onto a gated tree). With the target at the 95th percentile of the
sinks (562 ps) the analysis lanes' late leaves were lifted past it (skew 142
ps, 551 to 693 ps); the gates were then judged by their latest register and
the target set to the 99th percentile:

::

    Clock balance clk_core, after the tree builder: 5312 sinks, 411.2 to 649.8 ps, mean 492.6 ps, skew 238.6 ps
    Clock balance clk_core: target 578.2 ps (99% of the sinks)
    Clock balance clk_core: gate, partition padded, 54 buffers so far
    Clock balance clk_core: leaf padded, 702 buffers so far
    Clock balance clk_core: 2 registers of late leaves moved to leaves at the target
    Clock balance clk_core, balanced: 5312 sinks, 566.0 to 634.7 ps, mean 578.7 ps, skew 68.7 ps

Hold repair
-----------

Hold repair on the balanced tree, with the margin of ``route-3`` (10 ps) and
buffers only, still found 3,454 endpoints and inserted 10,262 buffers. The
skew was not the cause. Before repair, the endpoints within 10 ps of a miss
were:

- 1,533 scan inputs (1,081 of them with 0 to 10 ps of slack, that is within
  the margin only);
- 584 register inputs behind ports: all 512 ``ret_in_data`` bits (to -71 ps),
  the host row and column inputs (to -84 ps) and ``ret_in_valid``. Their
  inputs are timed from the register nearest the mean arrival, and the 5%
  derates on 578 ps of tree put about 58 ps between that register's early
  edge and the capture register's late one;
- about 1,050 SRAM data, address and enable inputs (``wd_in``, ``addr_in``,
  ``ce_in``), which need their hold at every corner.

With the margin at 5 ps and the kit's delay cells (``HB1xp67`` to
``HB4xp67``) allowed for hold repair alone:

::

    [INFO RSZ-0046] Found 2818 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3643 hold buffers.
    worst slack min 5.00
    HOLDCELLS HB4xp67_ASAP7_75t_R 3472 BUFx2_ASAP7_75t_R 171

Decisions for the next top run (``route-6``): the balancing stage with the
target at the 99th percentile, hold margin 5 ps, and the delay cells for hold
repair at the top. Setup after the tree was -222 ps at
``u_channel3/scan_out[1]`` (an unbuffered 360 um wire to the west edge in this
trial, which ran no setup repair) and -63 ps from ``u_channel3/rec_valid`` into
lane 3; the full run repairs setup after the tree.
