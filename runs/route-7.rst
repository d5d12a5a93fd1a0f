route-7: the top rebuilt from its clock tree and signed off
===========================================================

The top was rebuilt from its clock tree on ``route-6``'s placement (same
synthesis, floorplan and placement; the partition's views of ``route-5``)
with ``make finish LEVEL=dampier_ppr VIEWS_FROM=finish`` (8 threads) and the
fixes that ``route-6``'s sign-off called for: balancing moves no register,
hold margin 10 ps, setup margin 20 ps in the repair at global routing, and
the top's sign-off configuration and shift constraints as in ``route-6.rst``.

A first try of this run still moved registers of late leaves within 20 um;
a check of every register's clock root between placement and the tree found
three ungated registers on the analysis gate's tree, and that try was stopped
in detailed routing. In this run the same check finds no register whose root
changed.

======================  ==========  ==========  ==========  =========
Figure                  CTS         global      global      routed,
                                    route       route,      extracted
                                                repaired
======================  ==========  ==========  ==========  =========
setup WNS at SS         -57.7 ps    -36.9 ps    +1.3 ps     -18.4 ps
setup TNS               -89.5 ps    -1,658 ps   0           -55.1 ps
hold WNS                -15.0 ps    -47.0 ps    +6.2 ps     -2.3 ps
overflow                            0           0
DRC                                                         0
cells                   43,217      43,217      43,953      43,953
======================  ==========  ==========  ==========  =========

::

    Clock balance clk_core, after the tree builder: 5369 sinks, 413.5 to 695.3 ps, mean 493.9 ps, skew 281.8 ps
    Clock balance clk_core: target 575.5 ps (99% of the sinks)
    Clock balance clk_core: gate, partition padded, 54 buffers so far
    Clock balance clk_core: leaf padded, 1197 buffers so far
    Clock balance clk_core, balanced: 5369 sinks, 549.6 to 735.9 ps, mean 574.0 ps, skew 186.3 ps
    [INFO RSZ-0046] Found 3926 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6252 hold buffers.

Without the moves, the late leaves that the tree builder left (up to 695 ps
at the estimate) stay late, so the balanced spread is wider than
``route-6``'s. Global routing used 15.1% of the tracks with no overflow;
detailed routing took 42 minutes on 8 threads and ended with no violation.
The repair at global routing reached +1.3 ps of its 20 ps margin, and
detailed routing took 20 ps again.

Sign-off
--------

``signoff run signoff/dampier_ppr.toml`` in full. Passed: lock, size,
placement, structure, design, grid, equivalence, LVS, bench, crossings,
macros, coverage, parasitics, corners, power, the RTL proof, gate-level
simulation (zeros, all ones and three random starts, on all eleven bench
runs), constrained, exceptions, SDC, DRC, mutants (28 of 30, control 16 of
20) and goals: 23 checks. Coverage is 99.1% of lines and 98.4% of branches,
power 30.2 mW at the workload. The run was not recorded (``--record``), so
the ``record`` check has no row to compare. What failed:

::

    fail slew/func/SS: 62 pins over; worst u_lane2.ram_write_data[149]_reg/CLK 0.358 ns (at most 0.16)
    fail setup/func/SS: -0.018377 ns (at least 0), u_channel1/rec_valid to u_lane1.ram_address[0]_reg/D; 4 of 13428 endpoints miss
    fail hold/func/SS: -0.001304 ns (at least 0), u_lane1.ram_write_data[47]_reg/QN to u_lane1.compute_data[111]_reg/SI; 3 of 13418 endpoints miss
    fail hold/func/FF: -0.001409 ns (at least 0), u_lane1.ram_write_reg/QN to u_lane1.u_table.u_macro/we_in; 3 of 13418 endpoints miss
    fail drop/VDD: 5.132 % (at most 1.2), 35.9 mV at place13851 (331.938, 113.94)
    fail drop/VSS: 3.787 % (at most 1.2), 26.5 mV at place13766 (330.318, 114.21)
    fail port_skew/func/SS/clk_core: 0.14539 ns (at most 0.04715), u_return_bus.middle_data[222]_reg/CLK at 0.6376, mean 0.4922; 14 of 1174 port registers over
    fail slew/func/TT: 344.33 ps (at most 60), u_lane2.ram_write_data[149]_reg/CLK; 52 of 5443 pins over

- Clock-pin slew: the leaf buffer ``clkbuf_leaf_62_clock_analysis`` in lane
  3 also drives two lane-2 registers, lane 2's ``ram_write`` register and
  lane 2's fail-row SRAM, 80 to 96 um away. The registers were on that leaf
  when the tree builder finished (balancing moves none), and the SRAM joined
  the leaf of its nearest former partner. A repair that hands far registers to
  a leaf of the same gate within reach, and the SRAM to its own lane's leaf,
  is the fix.
- Port registers: the return bus's middle stage sits on late leaves that the
  tree builder left up to 145 ps after the mean; balancing lifts early
  branches only.
- Setup and hold: as in ``route-6``, detailed routing took about 20 ps from
  the repaired paths; the hold misses are 1.3 to 1.4 ps.
- IR drop: the worst nodes are standard-cell rails beside lane 2's fail-row
  SRAM; the SRAMs carry the limits' 3 mW each. The grid around the north
  band's macros is not yet analysed.

Own checks on this run
----------------------

``scripts/scan_shift`` (top, the partition's final netlist in each copy): all
ten chains shift, 22,967 flops and 4 lockup latches, in 444 s.

``scripts/clock_table``, flat across both levels (both final netlists, each
copy's SPEF), late arrivals in ps without OCV derates:

::

    corner clock            regs      min     mean      max     skew  insertion     skew status
    ss     clk_core        12217    449.9    529.3    646.9    197.0        600      100   FAIL
    ss     clk_ch0          2673    268.5    279.5    292.6     24.1        350       80   PASS
    ss     clk_ch1          2673    269.5    280.5    293.6     24.1        350       80   PASS
    ss     clk_ch2          2673    268.4    279.3    292.5     24.1        350       80   PASS
    ss     clk_ch3          2673    268.5    279.4    292.5     24.0        350       80   PASS
    ss     clk_apb            82    123.2    131.3    134.4     11.2          -        -      -
    ff     clk_core        12217    277.0    309.1    410.7    133.7        600      100   FAIL
    ff     clk_ch0          2673    152.1    159.8    169.3     17.2        350       80   PASS
    ff     clk_ch1          2673    152.5    160.2    169.7     17.2        350       80   PASS
    ff     clk_ch2          2673    152.0    159.7    169.2     17.2        350       80   PASS
    ff     clk_ch3          2673    152.0    159.7    169.2     17.2        350       80   PASS
    ff     clk_apb            82     69.0     78.3     81.9     12.9          -        -      -

Every clock gate's enable meets setup and hold at SS and FF (the least:
``gate_test0`` +286.8 ps of setup at SS, ``gate_log`` +111.5 ps of hold at
FF). ``clk_core`` misses both targets: the leaves that the tree builder left
late (up to 695 ps at the estimate) stay late, and routed parasitics spread
the balanced branches further. ``clk_ch`` meets both.

``scripts/flat_timing`` (both netlists, each copy's SPEF, with the
partitions' crossing exceptions):

::

    mode   corner  setup WNS   setup TNS   viol   hold WNS    hold TNS   viol    time
    func   ss         -206.0    -98470.3   1123       -1.3        -2.9      3    225s
    shift  ss          589.1         0.0      0        8.5         0.0      0     79s
    func   ff          205.4         0.0      0       -1.4        -3.2      3    247s
    shift  ff          757.5         0.0      0        4.1         0.0      0    106s
    Slack in ps, TNS summed over violating endpoints.

The 1,123 setup misses lead with the read tap's bits in all four copies, up to
-206 ps (design review S4, ``route-6.rst``). Hold misses by at most 1.4 ps on
three endpoints at FF (a fail-row SRAM's write enable and two scan inputs in
lane 0).
