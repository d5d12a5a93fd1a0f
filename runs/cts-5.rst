cts-5: a scripted clk_core trunk at the top
============================================

Three trials of the clock tree stage, each on ``route-7``'s placed database
(``place.odb``, the partition's views of the first closure build), with
``flow/cts.tcl`` and the new ``flow/trunk.tcl`` run by hand into a scratch
build folder (4 threads). They decided the trunk's shape before the top was
rebuilt. Figures are the balancing stage's own, at SS on placement parasitics
without derates.

Trunk
-----

``flow/trunk.tcl`` places buffers from the clock mux to a hub at the centre of
the analysis region, from there along a spine 4 um above the partitions'
``clk_core`` pins to a tap over each pin, and below ``gate_analysis`` the same
split over the four lanes. Each tap drives its partition's ``clk_core`` pin,
its ``gate_test<c>`` and one buffer that roots the tree builder's subtree of
the ungated registers nearest to it. The gates sit at the centroids of their
regions. The tree builder runs with ``-clk_nets`` on the subtree roots only,
and balancing then pads the early branches as before.

Trials
------

a. One BUFx12 per span, ungated registers on the tap nets themselves.

   ::

       Clock trunk: 14 buffers, 1356 registers and 4 partition pins on 4 taps, 3925 registers on 4 lane taps
       Clock balance clk_core, after the tree builder: 5369 sinks, 214.2 to 512.1 ps, mean 480.8 ps, skew 298.0 ps
       Clock balance clk_core, balanced: 5369 sinks, 498.0 to 728.6 ps, mean 510.7 ps, skew 230.7 ps

   The hub to the west spine buffer, 140 um of wire on one BUFx12, took
   128 ps. The tree builder hung the partition pin and the test gate on a
   buffer that also drove registers, so balancing padded ``gate_test1``
   once as a gate and ten times as a leaf (729 ps).

b. A repeater every 50 um, and a separate subtree root per tap.

   ::

       Clock trunk: 34 buffers, 1356 registers and 4 partition pins on 4 taps, 3925 registers on 4 lane taps
       Clock balance clk_core, after the tree builder: 5369 sinks, 197.5 to 537.6 ps, mean 468.5 ps, skew 340.1 ps
       Clock balance clk_core, balanced: 5369 sinks, 521.7 to 548.1 ps, mean 535 ps, skew 26.6 ps
       [INFO RSZ-0032] Inserted 3290 hold buffers.

   Global routing had no overflow, but on its parasitics the analysis lanes
   arrived 134 ps after the ungated leaves: ``gate_analysis`` (ICGx2) drove
   the two analysis spines' 18 fF directly (64 ps, 117 ps of slew), and the
   first repeater behind it took 57 ps.

c. A BUFx12 beside ``gate_analysis`` and ``gate_log``, which now drive
   nothing else.

   ::

       Clock balance clk_core, after the tree builder: 5369 sinks, 219.5 to 537.2 ps, mean 459.8 ps, skew 317.8 ps
       Clock balance clk_core, balanced: 5369 sinks, 522.3 to 545.1 ps, mean 536.5 ps, skew 22.8 ps
       cts: worst setup slack -70.9 ps, total negative slack -73.9 ps, worst hold slack -0.8 ps
       [INFO RSZ-0032] Inserted 6085 hold buffers.

   Trials a and b read the partition's views of ``route-5``, whose tap
   still had its delay chains. Trial c read the views of the first closure
   build of the partition, without them.

   Hold repair at the tree stage and again at global routing (9,925 cells)
   put delay cells on every read-tap bit in the strip under the partitions,
   and global routing needed more than 20 extra rounds and was stopped:

   ::

       MEAN clk_ch0 0.0 :: -clock clk_ch0
       ...
       74.4  135.4   library hold time

   The mean arrival of the command's ``sdc.tcl`` leaves macros out, so at
   the top ``clk_ch<c>``, whose registers all sit in the partitions, had no
   sink, and the tap's minimum counted from the port edge, 280 ps before the
   registers' mean. The top's constraints now count the tap from the
   partition's ``clk_ch`` pin plus the mean insertion its timing view states
   (126 ps at FF for the minimum, 210 ps at SS for the maximum).

Before and after
----------------

=====================================  ===========  ==========
Figure (SS, placement estimate)        route-7      trial c
=====================================  ===========  ==========
clk_core sinks, earliest to latest     549.6-735.9  522.3-545.1
skew                                   186.3 ps     22.8 ps
balancing buffers                      1,197        720
hold buffers at the tree stage         6,252        3,290 (trial b)
=====================================  ===========  ==========

Two changes went into the flow after trial c and were not tried here: the
branches are balanced again on the global routes before the repair there, and
the top's read-tap constraints above. What was not measured: routed and
extracted clock figures, which the next top run gives.
