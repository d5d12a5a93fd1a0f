route-2: partition rebuilt and signed off in full
=================================================

The partition was rebuilt from placement after ``route-1``'s sign-off run,
with the port nets renamed and ``scan_en`` and ``test_mode`` buffered, and then
run through ``signoff run signoff/ppr_channel.toml`` in full.

======================  ==========  ==========  =========
Figure                  CTS         global      routed,
                                    route       extracted
======================  ==========  ==========  =========
setup WNS at SS         -95.0 ps    +7.0 ps     -32.4 ps
setup TNS               -554 ps     0           -201 ps
hold WNS                +3.6 ps     +4.5 ps     +1.0 ps
overflow                            0
DRC                                             0
cells                   25,638      25,649      25,649
======================  ==========  ==========  =========

The read tap has five HB4xp67 in front of each capture register (hold +96.8
ps at SS and +10.2 ps at FF before repair). Detailed routing took 17 minutes
on 8 threads; global routing used 29.3% of the tracks, M2 most (51%).

Sign-off
--------

``SIGNOFF FAIL``: 20 checks passed (lock, placement, grid, size, structure,
design, LVS, parasitics, corners, equivalence, routing, clocks, constrained,
exceptions, SDC, bench, coverage, macros, DRC; power in a second run with the
fixed bench, 10.2 mW). What failed:

::

    fail setup/func/SS: -0.032374 ns (at least 0), tap_rddata[79] to u_channel_tap.u_compare.tap_data[79]_reg/D; 12 of 8522 endpoints miss
    fail slew/func/SS: 2 pins over; worst delay_1_u_channel_tap_u_compare_tap_data__191___reg/A 0.1602 ns (at most 0.16)
    fail synchroniser/armed_reg: ... stage 1 of 2 (u_read_address_fifo.u_pop_sync.stage_one[5]_reg) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, ...
    fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 5244 errors, first: channel 0 sample 20: dfi row 00007, host sent 4f967 three cycles earlier
    fail registers: 287 of 4257 registers' next states differ from the RTL
    fail drop/VDD: 1.0734 % (at most 0.8), 7.51 mV at u_read_address_fifo.u_ram.u_ram (47.968, 19.92)
    fail all: 83.333 % (at least 85), 25 of 30 caught

- Setup: the read tap's delay chains (``plan.rst``, Read tap hold) leave no
  window at this ``clk_ch`` insertion (245 ps mean at SS).
- Crossings: the stitch put the lockup latch of chain 0 behind a
  synchronizer's first stage. A fix to the stitch stage was written and taken
  back, because it changes the chain and so the whole layout; it goes in with
  the next rebuild.
- Gate-level simulation: from all ones and from random starts the channel
  leaves power-up fenced. The command path's reset branch keeps a fence by
  reading ``fence_ready``, which has no reset, so a random power-up value of 1
  runs the core-reset recovery and holds the host out (forcing
  ``fence_ready`` to 0 at start passes the synthesized and the RTL netlist
  alike; the RTL fails the same way from all ones). The RTL bench passes only
  because sign-off runs it from zeros. The fix treats a core reset that
  overlaps the channel's own reset as a cold reset; it needs a line in the
  interface first, and a rebuild.
- RTL proof: 287 registers differ. Synthesis merged equal registers (203 RTL
  registers have no partner, among them write-data stage copies), and the
  power-up dependence above adds to it. Not yet separated.
- IR drop: 1.07% at the read-address register file, whose 1 mW lands on the
  M5 and M6 straps alone.
- Mutants: 25 of 30 on the workload run alone. The partition's configuration
  now runs all eleven bench runs; that result is not in yet.

Own checks on this database: ``scripts/scan_shift`` passes both chains (1,524
flops and a latch, 2,670 flops), ``scripts/clock_table`` (partition alone)
gives ``clk_ch`` 245 ps mean and 259.5 ps latest insertion at SS with 24.5 ps
of skew, ``clk_core`` 127 ps and ``clk_core_test`` 156 ps, and the root gate's
enable +539 ps setup and +146 ps hold at FF; ``scripts/flat_timing`` (partition
alone) agrees with the flow's setup figure (-32.4 ps) and finds shift mode
clean. Utilization is 61.0% of the core after routing (55.0% at placement).

The picture ``ppr_channel_route.png`` is drawn by ``flow/image.py`` from this
run's ``final.def``: the rows filled with fill and decap cells, the two
register files with their pin wiring (the read-address file in the centre, the
record file at the north-east corner).
