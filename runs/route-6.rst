route-6: the top routed and streamed on the partition of route-5
=================================================================

The top was rebuilt from synthesis on the views of ``route-5`` with ``make
finish LEVEL=dampier_ppr VIEWS_FROM=finish`` (8 threads), with the balancing
stage, the delay cells for hold repair and a hold margin of 5 ps decided in
``cts-4``. Synthesis now keeps equal registers apart at the top too (5,382
flops became 5,439). The outline derived for 50% is 489.46 x 163.08 um
(38,523 um2 of cells, macros and partitions, 49.3% of the core).

======================  ==========  ==========  ==========  ==========  =========
Figure                  placement   CTS         global      global      routed,
                                                route       route,      extracted
                                                            repaired
======================  ==========  ==========  ==========  ==========  =========
setup WNS at SS         -117.4 ps   -57.7 ps    -51.5 ps    -0.0 ps     -19.7 ps
setup TNS               -17,662 ps  -79.8 ps    -805.6 ps   0           -56.8 ps
hold WNS                +18.2 ps    -13.9 ps    -61.3 ps    +4.0 ps     -5.7 ps
overflow                                        0           0
DRC                                                                     0
cells                   35,347      42,198      42,198      42,923      42,923
======================  ==========  ==========  ==========  ==========  =========

- Placement: the worst paths are the read-tap inputs into the partitions'
  pins. With ideal clocks, OpenSTA takes the views' clock-tree insertion off
  the required time (``macro clock tree delay`` -193 ps) while the setup
  arcs already hold the partition's delay chains, so these paths read 117 ps
  short; after the tree, with propagated clocks, they meet.
- Clock tree: the tree builder left 413.5 to 695.3 ps (skew 281.8 ps at the
  estimate); balancing added 1,197 buffers and brought the sinks to 549.6 to
  667.2 ps. Hold repair then needed 5,234 cells for 3,115 endpoints (most of
  them delay cells), against 13,967 buffers in ``route-3``.
- Global routing used 15.1% of the tracks with no overflow anywhere (the
  west edge overflowed in ``route-3``). Detailed routing took 43 minutes on 8
  threads and ended with no violation.

Sign-off
--------

``signoff run signoff/dampier_ppr.toml`` in full, the first at the top. The
failures found:

::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    fail unlisted/func: 4 crossings with no [[crossing]] entry: rst_ch0_n (asynchronous) to u_channel0.rst_ch_n (clk_ch0), ...
    fail reset/rst_core_n: rst_core_n reaches u_channel0.rst_core_n, which is no flip-flop, ...
    fail slew/func/SS: 92 pins over; worst u_lane2.ram_write_data[149]_reg/CLK 0.3613 ns (at most 0.16)
    fail setup/func/SS: -0.019682 ns (at least 0), u_channel1/rec_valid to u_lane1.ram_address[0]_reg/D; 5 of 13428 endpoints miss
    fail hold/func/FF: -0.00439 ns (at least 0), u_repair_log.ram_write_data[24]_reg/QN to u_repair_log.u_log_ram.u_macro/wd_in[24]; 7 of 13418 endpoints miss
    fail hold/shift/SS: -0.50402 ns (at least 0), apb_write_data[29]_reg/QN to cfg_wdata[29]_reg/D; 81 of 13420 endpoints miss
    fail output_hold/shift/SS: -0.391 ns (at least 0), apb_write_data[26]_reg/QN to scan_out[9]; 35 of 1733 endpoints miss
    fail registers: 4 of 5449 registers' next states differ from the synthesised netlist: cfg_valid[0]_reg, cfg_valid[1]_reg, u_edge_ch0.fence_ready_out_reg, u_edge_ch1.fence_ready_out_reg
    fail final/test=idle: fails from seed1, seed2, seed3, ones: BENCH FAIL 10 errors, first: APB  read of 104 got no pready in 3001 cycles

and the causes and fixes, all in the next run (``route-7``):

- The APB byte-address bits 1 and 0 are unread by design (the interface
  ignores them): listed under ``[[allow]]``.
- The partitions' reset pins are no flip-flops at the top; each partition
  synchronizes its resets itself, which its own sign-off checks: a crossing
  entry of scheme ``other`` takes them.
- Equivalence and gate-level simulation: the balancing stage handed the
  registers of a few late leaves to the nearest leaf at the target, and some
  of those leaves lay under the analysis gate. Four ungated registers
  (``cfg_valid[0]``, ``cfg_valid[1]`` and two ``fence_ready`` outputs) thus
  became gated by ``gate_analysis``: their next state depends on its enable,
  which the equivalence check found, and from a random start the first
  channel-register access waits for a ``cfg_valid`` that never comes (the
  synthesized netlist passes the same runs, and zeros hide it). Three of the
  moved registers also sat 90 um from their new leaf, which broke the clock
  slew limit (92 pins, 361 ps). A first try of the next run kept such moves
  within 20 um, and the check of each register's clock root between
  placement and the tree still found three registers moved onto the analysis
  gate (``cfg_valid[1]``, both ``fence_ready`` outputs); that run was
  stopped in detailed routing. Balancing now moves no register at all.
- Shift mode: scan_clk reaches the APB registers through a tree about 400 ps
  shorter than ``clk_core``'s, and chain 9 and the APB ports were counted from
  the core registers' mean arrival. The shift constraints now give the APB
  tree a clock of its own behind its mux, with the APB ports and chain 9
  counted from it; no chain crosses between the two and no flop takes D in
  shift, so hold between them has no meaning. Cutting the data inputs'
  hold in shift as well (26 ps short on the host inputs here) was tried and
  taken back: sign-off allows that only for an asynchronous input, as the
  early run in CI showed. With the hold margin at 10 ps, the host inputs meet
  hold in shift in ``route-7``.
- Setup: detailed routing took 20 ps from paths that global routing's repair
  had left at zero; repair at global routing keeps 20 ps now. Hold at FF:
  the margin goes back to 10 ps.

Checked on this run's database before the next one: the new shift
constraints, with the data inputs' hold cut as then written, left hold at
-13.4 ps at FF on two scan inputs only.

Own checks on this run
----------------------

- ``scripts/scan_shift`` (top, with the partition's final netlist in each
  copy): all ten chains shift, 22,967 flops and 4 lockup latches, in 472 s;
  the partition's two chains pass on its own final netlist.
- ``scripts/clock_table``, flat across both levels (both netlists, each
  copy's SPEF), without OCV derates:

  ::

      ss     clk_core        12217    453.8    530.3    602.8    149.0        600      100   FAIL
      ss     clk_ch0          2673    268.6    279.5    292.6     24.0        350       80   PASS
      ff     clk_core        12217    280.9    310.0    391.2    110.3        600      100   FAIL
      ff     clk_ch0          2673    152.1    159.8    169.3     17.2        350       80   PASS

  The balanced spread at the estimate (118 ps) grew with routed parasitics.
  Every gate enable meets setup and hold at both corners (the least:
  ``gate_test0`` +276.7 ps setup at SS, ``gate_log`` +128.7 ps hold at FF).
- ``scripts/flat_timing``: its first run found -287 ps of hold on the
  partitions' Gray-pointer crossings, because flat timing read the top's
  constraints only; it now applies each partition's crossing exceptions
  between the core clock and that copy's channel clock (and in shift mode
  gives each copy's channel tree the partition's ``scan_clk_ch``). Then:

  ::

      func ss setup -206.0 ps TNS -97963.0 ps, hold 1.6 ps; shift ss setup 591.8 ps, hold 7.7 ps
      func ff setup 211.9 ps, hold -4.4 ps TNS -10.7 ps; shift ff setup 761.1 ps, hold -0.2 ps

  The setup miss is every read-tap bit. Flat, the top's tap budget counts
  from the mean arrival of ``clk_ch<c>``'s registers, which sit in the
  partition (about 280 ps after the port edge at SS), as the budgets are
  defined; the partition's own constraints and the top's run on the views
  count it from the clock's edge at the pin, and the delay chains were sized
  for that. By the budget's definition the flat reading stands, and the
  chains are about 206 ps too long: the partition's tap budget should count
  from its registers' mean arrival, which needs no delay chain at all.
