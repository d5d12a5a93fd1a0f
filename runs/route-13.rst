route-13: both levels rebuilt with the slew, ECO, shift and lockup changes
==========================================================================

``route-13`` is ``make signoff NUM_THREADS=12`` on commit ``9d37c01`` in
``route-12``'s build folder. It builds what ``route-12`` left unbuilt
(``d867916``) and one change made for it (``d27177b``):

- global routing and the ECO lift the case analysis on ``scan_en`` and
  ``test_mode`` around ``repair_design``, for the 69 scan-enable pins over
  160 ps in ``route-12``'s top;
- the ECO routes a neighbour's clock net again only where a changed cell is
  on it;
- the top's shift constraints cut every path from the read taps (sign-off
  ``constrained``);
- each scan lockup latch leaves its leaf for the net that drives the leaf's
  buffer (``flow/cts.tcl``), for the flat ``clk_core`` skew.

The partition's stages ran again from the clock tree on (its placement found
its inputs unchanged), and the top's from the floorplan on, since the
partition's views changed.

Lockup latches
--------------

``route-12``'s flat ``clk_core`` skew at SS was 106.3 ps (limit 100 ps):
432.1 ps at the top's host port registers to 538.4 ps at
``u_channel1/scan_lockup_0_0``, while the flops alone spanned 83.5 ps. The
clock table takes a low-transparent latch at its falling edge, and on
``route-12``'s partition alone (SS, routed SPEF, derates off) that edge
reached the latch 11 ps after the rising one did (155.1 ps rising,
166.3 ps falling less the half period, on ``clknet_leaf_67_clk_core``, whose
ten flops read 154.3 to 155.1 ps). The flat design adds the top's share of
the difference, 23 ps in all. Each partition has one such latch, the top
none.

The clock-tree stage now moves each ``scan_lockup_*`` latch's clock pin from
its leaf to the net that drives the leaf's buffer, one stage earlier. The
latch then opens and closes earlier than the last flop of its segment, which
adds to the flop-to-latch hold margin; the latch-to-flop path keeps half a
cycle. The partition's clock-tree stage in a scratch copy of ``route-12``'s
folder, before this build, gave the same slack (+36.6 ps setup, +4.9 ps
hold) with one cell more:

::

    CTS: scan_lockup_0_0 moved from clknet_leaf_67_clk_core to clknet_3_2__leaf_clk_core

On this build's routed partition (SS, SPEF, derates off), the latch's falling
edge arrives at 135.6 ps and the ``clk_core`` flops' rising edges at 146.6 to
162.5 ps, so the latch is no longer the partition's latest sink.

Partition
---------

======================  ==========  ==========  =======================
Stage (flow)            Setup (SS)  Hold (FF)   Note
======================  ==========  ==========  =======================
clock tree              +36.6 ps    +4.9 ps     98 s
global routing          +18.1 ps    -0.5 ps     9 slew repairs, 12 buffers, 199 s
routed, extracted       +32.6 ps    +1.8 ps     1,604 s
ECO                     +32.6 ps    +1.8 ps     nothing to repair, 101 s
======================  ==========  ==========  =======================

The routed partition met setup, hold, slew and capacitance, so the ECO's
rounds repaired nothing and copied the routed database (``ECO: round 1: the
design meets (setup 32.6 ps, hold 1.8 ps), nothing to repair``).

Sign-off, beside the top's flow:

::

    OPEN  power        0 of 1 items passed, 940 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 940 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero [open: tool: ...]
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=3739.6 wire_length_um=1.3251e+05 period_ns=0.943 setup_slack_ns=0.033395 hold_slack_ns=0.004008 ...
    SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +33.4 ps and hold +4.0 ps (``route-12``: +38.1 and +4.1 ps). The
``tool:`` rows for power and IR were tried again, as the notes for this
command version ask, and stop on the same refusal of the locked
``macro_mw`` of 0.0.

``make record``'s partition run (``signoff run signoff/ppr_channel.toml
--record --only bench,size,placement,routing,slack,exceptions``) ran while
the top's ECO routed, since the partition's build was final; it renewed the
partition's rows of ``runs/signoff.csv``.

Top
---

========================  ==============  ==============  ==============
Stage (flow)              Setup (SS)      Hold (FF)       Note
========================  ==============  ==============  ==============
placement                 +3.6 ps         +18.6 ps        294 s
clock tree                +0.7 ps         +5.0 ps         431 s
global routing, repaired  +2.9 ps         +8.2 ps         64 slew repairs (109 buffers); shift hold +8.9 ps; 0 overflow; 691 s
routed, extracted         -14.2 ps        -6.5 ps         31 slew violations on the SPEF; 3,182 s
========================  ==============  ==============  ==============

With the case on ``scan_en`` and ``test_mode`` lifted around its slew
repair, global routing found 64 slew violations and inserted 109 buffers in
63 nets (``route-12``: 46 nets). After routing, the ECO's first round read
31 slew violations on the SPEF (``route-12``: 85), repaired 34 nets with 46
buffers, one setup endpoint and four hold endpoints (one hold buffer): 51 new
or resized cells, and 3,472 nets to route again (``route-12``: 82 cells and
4,768 nets, clock nets among them).

Its detailed routing stopped again on a pin without an access point, 30
minutes in, after iterations of 4,923 and 317 violations:

::

    [ERROR DRT-1231] Pin u_repair_scheduler.summary\[25\]_reg/SI does not have access point
    ECO: the detailed router stopped on u_repair_scheduler.summary\[25\]_reg/SI (DRT-1231)
    ECO: round 1 routes again in a fresh session
    ECO: round 1, attempt 2: 74 nets around 1 pins without access routed again

This time no clock net explains it. The round's placed database
(``eco.unrouted.odb``) and the routed one (``route.odb``), each listed in a
session of its own, have the same 470 cells, at the same places, within
5 um of the failing flop, and the net on its ``SI`` pin keeps its wires in
both: nothing within 5 um of the pin was changed, moved or unrouted. Both
stops so far (``route-11``/``route-12`` on ``u_lane1.read_state[0]_reg/SE``,
and this one) came in the router's first run, in the session that had just
repaired the design, on a pin that the ECO did not touch, and both routed
clean in a fresh session. That points at the repair session's state rather
than the placement; routing every round in a fresh session from the start
would save the stopped attempt (30 to 50 minutes at the top). Not changed in
this build, since the scripts are shared with the partition's finished
stages.

The fresh session (attempt 2, 74 nets around the pin destroyed besides the
round's) stopped in the same place, on another flop that the ECO had not
touched, and the third attempt (143 nets around both pins) routed clean:

::

    [INFO DRT-0199]   Number of violations = 6856.
    [INFO DRT-0199]   Number of violations = 405.
    [ERROR DRT-1231] Pin u_lane3.compute_key\[6\]_reg/SE does not have access point
    ECO: round 1, attempt 3: 143 nets around 2 pins without access routed again
    [INFO DRT-0199]   Number of violations = 7184.
    [INFO DRT-0199]   Number of violations = 401.
    [INFO DRT-0199]   Number of violations = 235.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:39:14, elapsed time = 00:33:13, memory = 20762.34 (MB), peak = 24204.73 (MB)
    eco: worst setup slack 10.6 ps, total negative slack 0.0 ps, worst hold slack -5.1 ps
    ECO: slew violations 11, capacitance violations 0 after routing

The second pin is like the first: the same 521 cells at the same places
within 5 um of it in the placed and the routed databases, and its
scan-enable net (``net22138``) keeps its wires. Both are ``SDFHx1`` flops in
``MX`` orientation. So the fresh session is not the cure that ``route-12``
took it for: each of the three attempts ran the router's first two
iterations over the whole die (about 14 minutes each at 12 threads, whatever
the number of nets), and the first two stopped at the start of the third,
where the router first revisits workers with violations. The round took
1 h 48 min of routing to place 51 cells.

Round 2 then stopped in its slew repair, before it changed anything:

::

    eco1: worst setup slack 10.6 ps, total negative slack 0.0 ps, worst hold slack -5.1 ps
    ECO: routed slew violations 11, capacitance violations 0
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'cfg_addr\[4\]_reg/QN' and net '_00022_' at grid (225435, 100035): found route to 7 pins, expected 8
    Error: eco.tcl, 54 RSZ-0074
    ECO: round 2 failed with status 1

``repair_design`` builds each net's tree from the session's global routes,
and the global routing of the ECO's own routed database reached only seven
of that net's eight loads (the same session warns ``EST-0026 Missing route
to pin`` on two port buffers). In ``route-12`` the same repair ran with the
case analysis set and left the constant scan-enable nets alone; this round's
repair walks every net. The ECO stage failed, so ``make signoff`` stopped
before the top's finish stage and its sign-off (``make: *** [Makefile:225:
signoff] Error 1``), after printing the partition's sign-off.

Probe: round 2's repair on a copy of this round's database (``eco.odb``,
``eco.spef``), with placement estimates in place of the global routes under
the SPEF, stopped before routing (``flow/eco.tcl`` with that one line
changed and an exit after the repair), ran without the error:

::

    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |   4.372 |   0.000 | u_lane1.pending_count[6]_reg/SI
    PROBE: slew violations after repair 0, capacitance 0
    probe: worst setup slack 10.6 ps, total negative slack 0.0 ps, worst hold slack 4.4 ps

The hold misses were on scan-in nets that the slew repair buffered, so the
hold repair found nothing left to do. A first try of the same probe read
the SPEF once more after the repair and reported four slew violations and
-0.7 ps of hold; that read put the old wires back on the nets the repair
had changed (``STA-1651 ... not connected to net`` on each of them), so
those figures were not taken. The change (placement estimates under the
SPEF, global routes kept for the incremental routing) is committed after
this build as ``flow/eco.tcl``; it is judged only before routing, on this
one round, and is not built.

Probe, continued: the whole of round 2 (``flow/eco.tcl`` as committed in
``9b39f9b``, ``ECO_ROUND=2``, 8 threads) on the same scratch copy, run by
hand after this record was first written, placed 8 cells, routed 1,497 nets
again without a stop (1,725, 104 and 87 violations, then 4, 4 and 0; 40 minutes) and ended at:

::

    eco2: worst setup slack 10.1 ps, total negative slack 0.0 ps, worst hold slack -0.6 ps
    ECO: slew violations 0, capacitance violations 0 after routing

Slew is closed on the routed wires; hold, +4.4 ps on the repair's estimates,
is -0.6 ps once routed and extracted. A database built this way is not
``make``'s and was not signed off; it says that the top's ECO needs more
hold margin than its 3 ps, or a third round, to close hold after routing.

Top, stage by stage, against ``route-12``:

========================  ==================  ==================
Figure (flow, extracted)  route-12            route-13
========================  ==================  ==================
routed: setup, hold       -34.9 ps, -6.5 ps   -14.2 ps, -6.5 ps
routed: slew violations   85                  31
ECO round 1: cells        82                  51
ECO round 1: nets routed  4,768               3,472 (then 74 and 143 more)
ECO round 1: routing      50 + 51 min         30 + 28 + 33 min
after round 1             +5.0 ps, +1.4 ps,   +10.6 ps, -5.1 ps,
                          70 slew             11 slew
round 2                   5 cells, 43 min     stopped (RSZ-0074)
========================  ==================  ==================

Probe: the first round's result, finished by hand
-------------------------------------------------

To read the lockup-latch change flat before the next build, the first
round's database (``eco.odb``, ``eco.spef``) was copied to a scratch folder
and ``flow/finish.tcl`` run on it there by hand (not by ``make``, no GDS),
and ``scripts/clock_table --build`` read that with the partition's final
netlist and SPEF. These figures come from a database that ``make`` has not
built and that still misses hold by 5.1 ps in the flow, so they stand for
nothing signed; they show where the tree stands:

::

    corner clock            regs      min     mean      max     skew  insertion     skew status
    ss     clk_core        12113    435.0    479.5    511.6     76.6        600      100   PASS
    ff     clk_core        12113    254.9    287.0    305.3     50.4        600      100   PASS
    clock_table: PASS: dampier_ppr flat at ss ff, 30 rows met; worst clk_core 511.6 ps insertion 76.6 ps skew, ...

``route-12``'s flat ``clk_core`` at SS was 432.1 to 538.4 ps (106.3 ps);
the latest sink is now at 511.6 ps, 4 ps under ``route-12``'s latest flop
(515.6 ps), and the skew 76.6 ps.

``scripts/flat_timing --build`` on the same scratch folder:

::

    flat_timing: FAIL: dampier_ppr flat, func ss setup 5.1 ps TNS 0.0 ps, hold 4.2 ps TNS 0.0 ps; shift ss setup 573.0 ps TNS 0.0 ps, hold 26.9 ps TNS 0.0 ps; func ff setup 216.1 ps TNS 0.0 ps, hold -4.5 ps TNS -7.6 ps; shift ff setup 747.3 ps TNS 0.0 ps, hold 6.7 ps TNS 0.0 ps
    Worst hold paths, func at ff
         -4.5  u_return_bus.middle_data[405]_reg/QN -> u_lane0.compute_data[224]_reg/SI (clk_core to clk_core)
         -0.8  u_channel3/u_record_fifo.read_pointer[3]_reg/QN -> u_channel3/u_record_fifo.u_ram.u_ram/raddr_in[3] (clk_core to clk_core)
         -0.8  u_channel0/u_record_fifo.read_pointer[3]_reg/QN -> u_channel0/u_record_fifo.u_ram.u_ram/raddr_in[3] (clk_core to clk_core)

The -4.5 ps is the top's own hold miss after the first round (the flow read
-5.1 ps on the same path), which the second round was to repair. The
-0.8 ps paths lie inside the partitions, from the record FIFO's read pointer
to its register file's address, which the partition's own sign-off meets
(+4.0 ps at its worst endpoint); flat timing reads hold inside a block a few
picoseconds worse than the block alone (``route-12`` flat: +0.3 ps), and the
partition's flow closed hold with 1.8 ps. The partition's hold margin
(``cts_hold_margin`` 5 ps, met at the clock tree and eroded by routing) is
therefore thin for the flat check; that is open, not changed here.

Own checks
----------

On the partition (its final database is this build's):

::

    scan_shift: PASS: ppr_channel, 2 chains, 4376 flops, 1 lockup latch, each shifted for twice its length and 64 cycles, shift cones of 5358 of 24635 cells, 77 s
    floorplan_check: PASS: ppr_channel, 0 faults
    ir_drop: FAIL: ppr_channel, VDD 0.812% and VSS 1.034% over 0.80%
    utilization: PASS: ppr_channel 54.5% (cells, taps, macros and partitions 3736.3 um2 over a core of 6856.8 um2), target 54% within 2 points

``scripts/ir_drop`` stands in for the refused IR check at a default
activity that draws 53.7 mW, about twice the workload's power, and stays a
listed miss. Starting utilization is now read on the scan netlist in the
floorplan (``scan.odb``), where the locked limits define it ("54% starting
utilization of the frozen RTL's scan netlist"); the same script on the
placed database still reads 56.1%, as it did for ``route-12``. The top's own
checks need its finished build and did not run.

Next
----

- The ECO's repair now estimates the nets it changes by placement under the
  SPEF (committed after this build, judged on this round's database before
  routing only); the next build shows whether its routed result holds.
- Every ECO routing of the top costs about 30 minutes whatever it routes,
  and its stops on untouched pins cost a whole attempt each. Both stops came
  at the start of the router's third iteration, on scan flops in ``MX``
  orientation. Routing each round once with those stops in mind (for
  instance, destroying the wires of every scan-enable and scan-in pin's net
  beside the changed cells) is the next thing to judge; it is not tried.
- ``make signoff`` then builds the top from its ECO on. The partition's ECO
  ran again on the changed ``flow/eco.tcl`` after this record (118 s,
  nothing to repair) and wrote the same database byte for byte (``eco.odb``
  and ``final.odb`` checksums unchanged; finish and views ``inputs
  unchanged``), so the partition's stages and views are final for that
  commit.
- Flat hold inside the partitions (-0.8 ps at FF on the probe) asks for more
  hold margin in the partition's routing or ECO; it would rebuild both
  levels.
