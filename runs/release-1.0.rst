release-1.0: both levels from a clean checkout, with the release bars
=====================================================================

Release 1.0 is commit ``67175ba``. Its build started from a clean clone of
commit 4571eb7 with an empty ``build/`` (12 threads a stage) and went on in
the same folder through three flow commits that the build itself asked for:

- ``9cd9795``: the first ``make release`` stopped at the top's placement,
  because the sub-make kept the partition's ``FUNC_SDC`` from its caller;
  each sub-make now names its level's SDC files. No stage had run on the
  wrong file (the floorplan, scan and grid stages read no SDC).
- ``353690c``: the partition's ECO stage, as in ``route-8``, wrote its
  database after an extraction, which reorders the wires and drops the
  router's patches (an extracted and rewritten ``route.odb`` has 19,318
  stacked vias written as two via names, against none before). The stage now
  copies the routed database when timing meets and writes before its closing
  extraction when it routes. The partition's ECO and finish stages ran again;
  nothing before them changed.
- ``e1df0e6``, ``fa00cfb`` and ``67175ba``: ``runs/signoff.csv`` and
  ``signoff/pending`` only.

Every stage of the build is keyed by the checksum of its inputs, so the
folder holds what a clean run of the release commit builds; that claim rests
on the stamps, and a second clean run was not made.

Commands, in the clone (``/tmp/release``, ``build`` a link to an empty
folder):

::

    make release                      # stopped at the top's gplace (FUNC_SDC), see above
    make finish views LEVEL=ppr_channel VIEWS_FROM=finish    # after 353690c
    make finish LEVEL=dampier_ppr VIEWS_FROM=finish
    signoff run signoff/dampier_ppr.toml --record --only bench
    signoff run signoff/ppr_channel.toml --record --only size,placement,routing,slack,exceptions
    signoff run signoff/ppr_channel.toml --release -j 3
    signoff run signoff/dampier_ppr.toml --record --only size,placement,routing,slack,exceptions
    signoff run signoff/dampier_ppr.toml --release      # started 90 s after the record run, see below
    the own checks of 'make signoff' (OWN_CHECKS), make gate-table RUN=release-1.0, make picture
    make handoff                      # after b2f7596, see Hand-off

A run with ``--record`` cannot also be a release run ("CI and releases compare
figures with the record; write it in a run of your own"), so each level's
figures were recorded by a run of their own. The top's release run started
90 s after its record run and read the record that run had written by then
(its ``record`` check comes last); that record is what ``67175ba`` commits.
The top's record run left out the ``power`` and ``constrained`` checks, so
two of its figures (``power_mw``, ``timed_endpoints``) were missing from the
record and the top's ``record`` check fails on them; they were recorded
afterwards (commit after the release).

The ``lock`` check reads N/A in the clone ("there is no ../shared/lock"); the
locked limits are the committed copies, which ``signoff lock`` in the
working repository compares.

Verdicts
--------

::

    SIGNOFF FAIL ppr_channel (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dampier_ppr (not signed off): 22 passed; failed: ir, slack, clocks, electrical, sdc, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.0 is not signed off at either level.

Partition ``ppr_channel``
-------------------------

``signoff run signoff/ppr_channel.toml --release -j 3`` (2,518 s):

::

    PASS  lvs          7 of 7 items passed, 99 s
    PASS  routing      6 of 6 items passed, 512 s
    PASS  electrical   19 of 19 items passed, 562 s
    PASS  slack        42 of 42 items passed, 564 s
    PASS  clocks       19 of 19 items passed, 1132 s
    ERROR power        0 of 1 items passed, 1270 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero [open: tool: ...]
    ERROR ir           0 of 1 items passed, 1270 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 2250 s
    PASS  drc          3 of 3 items passed, 2253 s
    PASS  mutants      2 of 2 items passed, 2511 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL ppr_channel (not signed off): 26 passed; failed: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check that runs passes. The two that fail are the command's refusal of
the locked ``macro_mw`` of 0.0 for the register files (``tool:`` rows in
``signoff/pending``); under ``--release`` an open item fails.

======================================  ==============  ==============
Figure (sign-off)                       route-8         release 1.0
======================================  ==============  ==============
setup slack (worst mode and corner)     +4.7 ps         +36.6 ps
hold slack                              +5.1 ps         +3.9 ps
routing, DRC, LVS                       fail (ECO)      pass
clock skew / port skew                                  30.1 / 14.8 ps
clock-pin slew                                          42.6 ps
placed cells                            24,861          24,624
cell area                               3,754.9 um2     3,737.6 um2
wire length                             133,037 um      132,477 um
======================================  ==============  ==============

The flow's own figures: routed setup +32.0 ps and hold -1.0 ps, then the ECO
stage (4 new or resized cells, routed again) +35.8 ps and +3.1 ps.

Top ``dampier_ppr``
-------------------

``signoff run signoff/dampier_ppr.toml --release`` (2,680 s), the failing
items:

::

    FAIL  electrical   7 of 19 items passed, 378 s
            fail slew/func/SS: 130 pins over; worst place16096/A 0.4559 ns (at most 0.16), wire25112/Y 0.4543 ns (at most 0.16)
            fail fanout/func/SS: 1 pins over; worst clkbuf_3_5__f_clock_trunk_leaves1_net/Y 34 (at most 32)
    FAIL  slack        37 of 42 items passed, 380 s
            fail setup/func/SS: -0.15318 ns (at least 0), u_channel0/rec_valid to u_lane0.read_bypass_reg/D; 7 of 13268 endpoints miss, by 0.4503 ns in all
            fail output_setup/func/SS: -0.03328 ns (at least 0), u_channel3/scan_out[1] to scan_out[7]; 1 of 1733 endpoints miss, by 0.03328 ns in all
            fail hold/shift/SS: -0.022593 ns (at least 0), tap_ch3_rddata[105] to u_channel3/tap_rddata[105]; 72 of 13258 endpoints miss, by 0.6076 ns in all
            fail hold/shift/FF: -0.035436 ns (at least 0), tap_ch3_rddata[105] to u_channel3/tap_rddata[105]; 280 of 13258 endpoints miss, by 5.436 ns in all
    FAIL  ir           2 of 3 items passed, 1898 s
            fail pending/*: nothing fails under the pending row dampier_ppr:ir: remove the row
    FAIL  clocks       14 of 16 items passed, 2154 s
            fail slew/func/TT: 61.885 ps (at most 60), apb_pslverr_reg/CLK; 10 of 5363 pins over
    FAIL  sdc          27 of 28 items passed, 2171 s
            fail input_delay/func: tap_ch0_rddata[0], tap_ch0_rddata[100], tap_ch0_rddata[101] and 1025 more: [0.2108, 0.5408] ns against the mean clock arrival at SS (min at most 0, max at least 0.33)
    FAIL  levels       0 of 1 items passed, 0 s
            fail ppr_channel: .../signoff/ppr_channel/report.json says FAIL
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): power_mw, timed_endpoints

LVS, DRC, routing, power, the grid, macros, gate-level simulation, the
bench, coverage and mutants pass. Each failure and its cause:

- ``slack`` setup and ``electrical`` slew: the routed top read -4.7 ps of
  setup and +3.5 ps of hold (flow, extracted). The ECO stage then repaired
  with the kit's delay cells allowed from its start, and its slew repair put
  two HB1xp67 as wire buffers on lane 0's table-address path (100.8 and
  133.8 ps, 192 and 210 ps of slew); after the full second routing the path
  read -153.2 ps. ``flow/eco.tcl`` now allows the delay cells for the hold
  repair only (commit after the release); the top is not rebuilt with it.
- ``slack`` shift hold on the read-tap inputs: the flow repairs hold in the
  functional mode only, where the tap counts from the partition's ``clk_ch``
  mean plus insertion; the shift constraints count the same inputs from the
  scan clock's mean, and the repair never sees them. Flat timing, which
  times through the partition's netlist, meets them in both modes.
- ``slack`` on ``scan_out[7]``: in the functional mode the budget of a
  channel chain's end counts from the ``clk_chN`` port's edge (the command's
  mean arrival leaves the partitions out), while the chain ends 270 ps deep
  in partition 3, 350 um from the west edge.
- ``ir``: the drop passes (0.50% VDD, 0.48% VSS against 1.2%); the row
  written for ``route-7``'s 5.13% had nothing left under it and is removed.
- ``clocks``: the port-register window and the skew pass (``route-7``: up to
  145 ps off the mean); 10 pins on the ``clk_apb`` tree read 61.9 ps of slew
  at TT against 60 ps.
- ``sdc``: the predicted ``tool:`` item: the command judges the tap inputs
  against its own mean of ``clk_chN`` at this level, which leaves the
  partitions out and so is the port edge.
- ``levels``: the partition's run fails on its two ``tool:`` rows.
- ``record``: two figures missing from the record (above).

============================================  ==============  ==============
Figure                                        route-7         release 1.0
                                              (sign-off)      (sign-off)
============================================  ==============  ==============
setup, func SS                                -18.4 ps        -153.2 ps
hold, func                                    -1.4 ps         +1.0 ps (FF)
hold, shift                                                   -35.4 ps (FF)
static drop VDD / VSS                         5.13 / 3.79%    0.50 / 0.48%
port registers off the mean                   145 ps          within 47 ps
clock-pin slew at TT                          344 ps          61.9 ps
power at the workload                                         29.6 mW
placed cells                                                  39,066
============================================  ==============  ==============

The flow's own figures (SS, extracted from the ``cts`` stage on):

======================  ==========  ==========  ==========  ==========  ==========
Figure                  clock tree  global      global      routed      after the
                                    route       route,                  ECO stage
                                                repaired
======================  ==========  ==========  ==========  ==========  ==========
setup WNS               -52.5 ps    -29.8 ps    -28.6 ps    -4.7 ps     -153.2 ps
hold WNS                +6.1 ps     -11.0 ps    +8.4 ps     +3.5 ps     -0.1 ps
cells                   38,833      38,833      39,032      39,032      39,066
======================  ==========  ==========  ==========  ==========  ==========

The tree stage balanced ``clk_core`` to 457.7 to 516.8 ps (59.1 ps, M5
estimate) and inserted 2,625 hold buffers (``route-9``: 3,224). Global routing
had no overflow; detailed routing took 1,997 s and ended clean, as did the
ECO's second routing.


Own checks
----------

The own checks of ``make signoff`` on the same build (``OWN_CHECKS``):

::

    scan_shift: PASS: ppr_channel, 2 chains, 4376 flops, 1 lockup latch, each shifted for twice its length and 64 cycles
    scan_shift: PASS: dampier_ppr, 10 chains, 22863 flops, 4 lockup latches, each shifted for twice its length and 64 cycles
    clock_table: FAIL: dampier_ppr flat, 1 of 30 rows miss, 0 faults; clk_core skew 102.8 ps at ss
    flat_timing: FAIL: dampier_ppr flat, func ss setup -165.1 ps TNS -528.0 ps, hold 17.7 ps TNS 0.0 ps; shift ss setup 568.9 ps TNS 0.0 ps, hold 6.0 ps TNS 0.0 ps; func ff setup 214.4 ps TNS 0.0 ps, hold 0.6 ps TNS 0.0 ps; shift ff setup 743.9 ps TNS 0.0 ps, hold -9.8 ps TNS -19.3 ps
    gated_share: PASS: 7673 of 11083 core registers of dampier_ppr (69.2%) behind a regional gate, 1026 aside (*u_return_bus* ret_out_*); target 60%
    slvt_share: PASS: 0 of 137562 cells of dampier_ppr (0.0%) are SLVT, limit 25% (L 108059, R 29503)
    utilization: FAIL: ppr_channel 56.1% (cells, taps, macros and partitions 3849.6 um2 over a core of 6856.8 um2), target 54% within 2 points
    utilization: PASS: dampier_ppr 50.6% (cells, taps, macros and partitions 39518.1 um2 over a core of 78083.2 um2), target 50% within 2 points
    floorplan_check: PASS: ppr_channel, 0 faults
    floorplan_check: PASS: dampier_ppr, 0 faults
    ir_drop: FAIL: ppr_channel, VDD 0.814% and VSS 1.033% over 0.80%

Flat clock table:

::

    corner clock            regs      min     mean      max     skew  insertion     skew status
    ss     clk_core        12113    434.5    478.9    537.3    102.8        600      100   FAIL
    ss     clk_ch0          2673    262.9    274.1    293.9     31.0        350       80   PASS
    ff     clk_core        12113    253.4    286.7    319.4     66.0        600      100   PASS
    ff     clk_ch0          2673    149.4    157.1    170.9     21.5        350       80   PASS

=====================================  ==============  ==============
Figure, flat                           route-9         release 1.0
=====================================  ==============  ==============
``clk_core`` insertion, latest at SS   594.8 ps        537.3 ps
``clk_core`` skew at SS                141.8 ps        102.8 ps
``clk_core`` skew at FF                58.6 ps         66.0 ps
func setup WNS at SS                   -20.3 ps        -165.1 ps
func hold WNS                          -19.3 ps (SS)   +0.6 ps (FF)
shift hold WNS                         +5.9 ps (FF)    -9.8 ps (FF)
=====================================  ==============  ==============

The flat func setup misses are the ECO's lane paths (six of nine), the
return bus's middle stage into ``ret_out_data[459]`` (-15.8 ps) and
``host_ch0_col[13]`` (-5.1 ps); the shift hold misses are five host inputs
into the port registers. The gate table (``runs/gate_table.rst``) was written
from this build by ``make gate-table RUN=release-1.0``; every gate enable
meets setup and hold at SS and FF. The pictures ``runs/*_layout.png`` are
this build's (``make picture``).

Hand-off
--------

The first ``make handoff`` on this build wrote the partition's twelve views
and stopped at the top's SS and TT timing models: the top's SDC sets a global
``corner`` while it scans the session's libraries, which overwrote the
script's own. ``flow/handoff.tcl`` keeps its corner under another name
(``b2f7596``, after the release); the run with it is below.

``make handoff`` at ``b2f7596`` on this build (140 s) wrote every view of
both levels:

::

    ppr_channel handoff: 12 files in build/handoff/ppr_channel
    dampier_ppr handoff: 12 files in build/handoff/dampier_ppr

Each level has its GDS, LEF abstract, Liberty at SS, TT and FF, netlists with
and without supply pins, SPEF of both extraction corners, the SDC of both
modes and a README; none is committed.

Not run
-------

- A second clean build of the release commit: the build's identity with a
  clean run rests on the content-keyed stages (above).
- The fixed ECO stage as part of a build. A trial of it (``b2f7596``'s
  ``flow/eco.tcl``, 8 threads, in a scratch folder on this build's
  ``route.odb``) ran after the release: 37 new or resized cells, no delay
  cell as a wire buffer, the second routing clean, and then setup -27.7 ps
  (``scan_out[7]``; lane 0's table address -12.2 ps) and hold -5.1 ps,
  against -4.7 ps and +3.5 ps before the stage. Routing every net again moves
  more slack than the repair gains; the next step is to route only the nets
  that the repair touched.
