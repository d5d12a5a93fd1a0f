route-9: the top with the scripted clk_core trunk
=================================================

The top was rebuilt from synthesis on the partition's views of ``route-8``
with ``make -o partition-views finish LEVEL=dampier_ppr VIEWS_FROM=finish``
(12 threads). What changed since ``route-7``:

- The ``clk_core`` trunk is built by ``flow/trunk.tcl`` (``cts-5``): placed
  BUFx12 from the clock mux to a hub at the analysis region's centroid, a
  spine 4 um over the partitions' pins with a tap per partition, the same
  split over the four lanes below ``gate_analysis``, a buffer beside each of
  ``gate_analysis`` and ``gate_log``, and a repeater every 50 um. The tree
  builder runs on the subtree roots only, macros join a leaf of their own
  module, and sinks more than 40 um from their leaf move to a nearer leaf of
  the same tree net.
- The read taps count from the partition's ``clk_ch`` pin plus the mean
  insertion that the partition's timing view states (design review S4).
- The macro grid's halo ends one row inside the rows' cut, the SRAMs get M5
  straps of their own, and one M7 pair runs over each partition's middle.
- The outline is fixed at its frozen size (489.456 x 163.08 um).

Figures
-------

======================  ==========  ==========  ==========  ==========
Figure                  clock tree  global      global      routed,
                                    route       route,      extracted
                                                repaired
======================  ==========  ==========  ==========  ==========
setup WNS at SS         -138.1 ps   -25.7 ps    -14.1 ps    -18.6 ps
setup TNS               -188.4 ps   -129.3 ps   -14.1 ps    -267.5 ps
hold WNS                +5.6 ps     -22.6 ps    -6.9 ps     -19.3 ps
overflow                            0           0
cells                   39,806      39,806      39,909      39,909
======================  ==========  ==========  ==========  ==========

Detailed routing took 32 minutes on 12 threads and ended with no violation.
The routed figures are the finish stage's (extracted, written as SPEF and read
back), from ``flow/finish.tcl`` run on ``route.odb`` in a scratch folder.

::

    Clock balance clk_core, after the tree builder: 5289 sinks, 220.0 to 551.2 ps, mean 462.2 ps, skew 331.2 ps
    Clock balance clk_core, balanced: 5289 sinks, 538.4 to 561.1 ps, mean 550.2 ps, skew 22.7 ps
    [INFO RSZ-0032] Inserted 3224 hold buffers.

Buffers and inverters of the top by purpose, from the final netlists:

=========================================  ==========  ==========
Purpose                                    route-7     route-9
=========================================  ==========  ==========
port buffers                               3,473       3,473
clock tree (trunk, tree builder, loads)    406         445
balancing                                  1,197       671
hold                                       6,944       3,290
repair and logic                           11,496      11,476
=========================================  ==========  ==========

The hold buffers fell by half with the spread of the clock arrivals.

What did not work in this run
-----------------------------

- Balancing again on the global routes: on global-routing parasitics the
  branches spread to 497 to 585 ps (87.5 ps), and a second balancing brought
  them to 557.7 to 601.6 ps (43.9 ps), but the repair after it stopped three
  times with ``EST-0104 inconsistent parasitics state``, whether the design
  was routed incrementally around the balancing or in full after it. The
  second balancing was taken out.
- The ECO stage judged the routed design on an extraction that it did not
  write and read back, and read a hold miss of 113.3 ps where the SPEF gives
  19.3 ps. It was stopped during its second routing. ``flow/eco.tcl`` now
  reads the extraction back from SPEF; the stage has not run at the top since.

Not run: the sign-off command on this layout and the stream. The top's last
sign-off run is ``route-7``. ``scripts/scan_shift`` passes all ten top chains
(22,863 flops, 4 lockup latches, with the partition's ``route-8`` netlist in
each copy) and both partition chains (4,376 flops, 1 lockup latch).

Own checks
----------

``scripts/clock_table`` and ``scripts/flat_timing``, flat across both levels
(the top's routed database after the finish stage's extraction and each
partition copy's SPEF of ``route-8``):

::

    corner clock            regs      min     mean      max     skew  insertion     skew status
    ss     clk_core        12113    453.0    529.2    594.8    141.8        600      100   FAIL
    ss     clk_ch0          2673    264.4    274.6    294.3     29.9        350       80   PASS
    ff     clk_core        12113    277.1    314.3    335.7     58.6        600      100   PASS
    ff     clk_ch0          2673    150.2    157.3    171.0     20.8        350       80   PASS

    flat_timing: FAIL: dampier_ppr flat, func ss setup -20.3 ps TNS -372.4 ps, hold -19.3 ps TNS -52.4 ps;
    shift ss setup 579.2 ps, hold 26.0 ps; func ff setup 209.7 ps, hold -12.8 ps TNS -45.5 ps;
    shift ff setup 753.0 ps, hold 5.9 ps

Every gate enable meets setup and hold at SS and FF (least: ``gate_analysis``
+234.7 ps of setup at SS, ``gate_log`` +169.7 ps of hold at FF). The gate
table (``runs/gate_table.rst``) gives each gate's figures.

=======================================  ==============  ==============
Figure, flat                             route-7         route-9
=======================================  ==============  ==============
``clk_core`` insertion, latest at SS     646.9 ps        594.8 ps
``clk_core`` skew at SS                  197.0 ps        141.8 ps
``clk_core`` skew at FF                  133.7 ps        58.6 ps
read tap, setup at SS                    -206.0 ps       met
func setup WNS at SS                     -206.0 ps       -20.3 ps
func hold WNS                            -1.4 ps (FF)    -19.3 ps (SS)
=======================================  ==============  ==============

The read tap meets setup and hold at both corners (design review S4). The
setup misses left are the return bus's inputs into its middle stage
(``ret_in_data`` to ``u_return_bus.middle_data``), and the hold misses are
scan inputs of lane 0 fed from the return bus's middle stage: the west
return-bus column hangs on tap 0's ungated subtree, whose leaves sit at the
early end of the spread. ``clk_core`` meets its insertion limit at both
corners and its skew at FF; at SS the spread of 141.8 ps is 42 ps over.

Flat timing needed one change: the top's read-tap constraints name the
partition's ``clk_ch`` pin as a reference pin, which is hierarchical in the
flat netlist, and OpenSTA crashed on it (exit -11). ``scripts/flat_design.tcl``
now gives the first cell input behind such a pin as the reference. The top's
constraints also take the view of the session's own corner when only one is
loaded: with the fast view's insertion as the minimum at SS, the tap read a
hold miss of 11.5 ps that the partition's own run, which counts from its SS
mean, does not have.

Own checks on the netlists: ``scripts/gated_share`` 69.2% (7,673 of 11,083
core registers), ``scripts/slvt_share`` 0%, ``scripts/utilization`` 50.6% at
the top and 56.1% in the partition (target 54% within 2 points, miss),
``scripts/floorplan_check`` passes at both levels.
