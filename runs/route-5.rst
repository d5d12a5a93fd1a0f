route-5: partition rebuilt on the fixed RTL and signed off in full
==================================================================

The partition was rebuilt from synthesis with ``make finish views
LEVEL=ppr_channel VIEWS_FROM=finish`` (8 threads) on the RTL of commit
458bc8a, with four changes that ``route-2``'s sign-off run called for:

- synthesis keeps equal registers apart and state machines in their RTL
  encoding (Yosys's script written out with ``-keepdc``, no ``fsm`` pass):
  4,194 flops became 4,382, 3,310 um2 of cells became 3,354 um2, and the die
  grew from 95.90 x 72.36 um to 96.34 x 72.90 um (7,023 um2) at the same 54%;
- the stitch stage keeps synchronizer first stages off lockup latches;
- each read-tap bit gets a delay chain sized to its own hold (``route-2``
  gave every bit five cells, and the bits' hold at FF then spread from 30 to
  111 ps), with the cells legalized before every measurement;
- M5 straps at 2.7 um instead of 5.4 um, for the register files' drop.

A first try of the per-bit chains measured each step with the new cells
stacked on their register: the chains came out at 5 to 7 cells with +155 ps
of setup at the estimate, and -110 ps after legalization spread them. That
run was stopped after global routing; legalizing inside the loop gave 3 to 7
cells (mostly 4 and 5) and +95.8 ps:

::

    Delay cell at ss: +80.8 ps of hold
    Delay cell at ff: +42.3 ps of hold
    Delay chains: 256 registers, cells a register and count 3 1 4 120 5 112 6 22 7 1, worst hold 15.3 ps, worst setup at SS 95.8 ps

The partition's stages from the clock tree on were run twice, since the
clock tree script changed for the top in between; the second run's views and
netlist are byte-identical to the first's.

======================  ==========  ==========  ==========  =========
Figure                  placement   CTS         global      routed,
                                                route       extracted
======================  ==========  ==========  ==========  =========
setup WNS at SS         +86.8 ps    +14.8 ps    -18.4 ps,   +7.5 ps
                                                +25.1 ps
                                                repaired
setup TNS               0           0           -40.9 ps,   0
                                                0
hold WNS                +14.8 ps    +4.5 ps     +5.1 ps     +0.9 ps
overflow                                        0
DRC                                                         0
cells                   23,296      25,189      25,221      25,221
======================  ==========  ==========  ==========  =========

Global routing used 30.6% of the tracks (M2 50.6%, M3 45.8%). Detailed
routing took 21 minutes on 8 threads and ended with no violation and no
antenna finding.

Sign-off
--------

``signoff run signoff/ppr_channel.toml`` in full: 22 checks passed (lock,
placement, grid, size, structure, design, LVS, equivalence, routing, macros,
bench, parasitics, corners, coverage, power, constrained, clocks,
exceptions, SDC, DRC, mutants, goals). Compared with ``route-2``, the read-tap
setup (setup now +7.5 ps at SS, hold +3.5 ps at FF over the whole partition), gate-level simulation from all ones
and random starts, and the scan lockup behind a synchronizer are mended, and
the mutants bar is met. What stays open:

::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: core_reset_level_reg (clk_core) to u_channel_tap.u_core_reset_sync.stage_one_reg (clk_ch)
    fail slew/func/SS: 57 pins over; worst delay_2_u_channel_tap_u_compare_tap_data__166___reg/A 0.2531 ns (at most 0.16)
    fail registers: 11 of 4410 registers' next states differ from the RTL: u_channel_tap.u_compare.dq_count[1][0], ...
    fail drop/VDD: 1.2721 % (at most 0.8), 8.9 mV at u_read_address_fifo.u_ram.u_ram (48.184, 19.92)
    fail drop/VSS: 1.3106 % (at most 0.8), 9.17 mV at u_read_address_fifo.u_ram.u_ram (48.184, 19.152)

- Crossings: synthesis no longer merges ``core_reset_level`` into its equal
  ``core_force``, so the reset level that crosses into ``clk_ch`` has its own
  name; the configuration's reset entry names it now, and ``--only
  crossings`` passes.
- Slew: legalization spreads the chain cells, and ``HB4xp67`` drives the wires
  between them slowly; the slew repair after the chains sees placement
  estimates only.
- RTL proof: 287 registers at ``route-2``, 11 now. The rest are two arrays of
  the tap's compare unit that the memory pass names differently from the RTL
  (``dq_count[1]`` is ``dq_count[0][4]`` to ``[0][7]`` in the netlist).
- IR drop: worse than ``route-2`` (1.07%) with twice the M5 straps. The
  read-address register file is 5 um wide, so only two M5 straps of each net
  cross its M4 pins, and its current runs along 0.12 um M5 (3.9 ohm/um) to
  the M6 straps. Sign-off loads it with its Liberty power at the workload
  (5.76 mW) plus the limits' ``macro_mw`` of 1.0 mW (6.76 mW in the IR run),
  where the requirements assume 1 mW for a two-clock macro.

Power at the workload is 25.4 mW, of which 13.5 mW are the two register
files' Liberty power (their clock pins' internal power) and 5.9 mW the clock
tree. Sign-off's clock figures: ``clock_latency_ns`` 0.565, ``clock_skew_ns``
0.044, ``port_skew_ns`` 0.021.

The picture ``ppr_channel_route.png`` is drawn by ``flow/image.py`` from this
run's ``final.def``: the read-address register file at the centre with its
halo, the record file at the north-east corner.
