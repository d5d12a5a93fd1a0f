route-8: the partition rebuilt for closure
==========================================

The partition was rebuilt from synthesis with ``make finish views
LEVEL=ppr_channel VIEWS_FROM=finish`` (8 threads) and signed off with
``signoff run signoff/ppr_channel.toml --record`` (3 processes). What changed
since ``route-5``:

- The read tap counts its budget from the mean arrival of the partition's
  ``clk_ch`` registers, and its delay chains are gone (design review S4).
- Synthesis maps register arrays word by word (``memory_collect`` and
  ``memory_map`` only), so ``dq_count`` and ``quarter_count`` keep their RTL
  names.
- A ``START`` accepted during a retest no longer loads its settings into the
  running retest (design review S5, bench run ``retest_start``).
- The register files get M5 straps of their own at a 1.08 um pitch, and the
  macro grid's halo ends one row inside the rows' cut.
- The outline is fixed at its frozen size (96.336 x 72.90 um); from the new
  netlist the floorplan would have made it 96.77 um wide.
- An ECO stage runs between routing and finish.

Flow figures
------------

======================  ==========  ==========  ==========  ==========
Figure                  global      global      routed,     after the
                        route       route,      extracted   ECO
                                    repaired
======================  ==========  ==========  ==========  ==========
setup WNS at SS         -13.9 ps    +10.3 ps    +79.8 ps    +55.6 ps
hold WNS                -0.5 ps     +5.6 ps     -4.5 ps     -2.3 ps
cells                   24,827      24,836      24,836      24,861
======================  ==========  ==========  ==========  ==========

The ECO found 32 hold misses on the extracted routing, added 5 hold buffers
and resized 20 cells, and routed the design again.

Sign-off
--------

::

    PASS  rtl          7 of 7 items passed, 1641 s
    PASS  electrical   19 of 19 items passed, 1007 s
    PASS  slack        42 of 42 items passed, 1008 s
    FAIL  routing      5 of 13 items passed, 1305 s
    FAIL  drc          2 of 7 items passed, 2308 s
    FAIL  lvs          6 of 7 items passed, 126 s
    ERROR power        0 of 1 items passed, 1642 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero
    SIGNOFF FAIL ppr_channel (not signed off): 23 passed; failed: routing, power, drc, lvs; open: ir

Setup +4.7 ps and hold +5.1 ps over 18,548 endpoints. The RTL proof passes
(was 11 registers open; 19 of 13,788 compare points rest on 20,000 random
cycles), and so does the slew limit now that the chains are gone (was 253 ps
on 57 pins). Coverage, gate-level simulation from every start, crossings,
equivalence, mutants (run on the bench before the closure's new checks) and
the die-area goal (7,022.9 um2) pass.

What failed and why:

- Routing, DRC and LVS: the ECO's second routing ran ``pin_access`` in the
  same session as ``detailed_route``. The router then wrote 19,484 stacked
  vias as two via names at one point (``( * 22059 ) VIA23 VIA12``), which the
  stream and the sign-off rules read differently from the database: 8,188
  Min_Area on M2, corner spacing on M2 to M5, and two wrong-way M2 wires
  missing from the stream. The routed database before the ECO has no such via
  (its DEF was written again and searched). ``flow/eco.tcl`` no longer runs
  ``pin_access``; the partition has not been rebuilt with it.
- Power and IR: the command refuses the locked ``macro_mw`` of 0.0 for the
  register files (``tool:`` rows in ``signoff/pending``). A scratch
  configuration without those two entries read 0.54% (VDD) and 0.52% (VSS)
  on ``route-5``'s routing with this run's grid; ``scripts/ir_drop`` reads
  0.81% and 1.02% at a default activity that draws twice the workload's
  power.

The partition's timing views of this run are the ones the top's ``route-9``
was built on.
