route-12: the top's ECO routed again in fresh sessions
=====================================================

``route-12`` continues ``route-11``'s build folder (commit ``8b4aa63``) with
one change, to the ECO stage. Every stage before it was unchanged and was
not run again (``inputs unchanged``). The top's ECO ran at 8 threads and the
partition's at 4, side by side; the commands were ``make -o route eco
LEVEL=dampier_ppr NUM_THREADS=8`` (``-o route`` keeps ``make`` from walking
the top's chain, whose first step would have waited for the partition's
views) and ``make finish views LEVEL=ppr_channel VIEWS_FROM=finish
NUM_THREADS=4``.

Cause
-----

``route-11``'s top ECO stopped on a pin without an access point
(``DRT-1231``) in the third iteration of its incremental detailed routing
and then destroyed every wire and routed again in the same session. That
second routing started from the first one's state:

::

    [ERROR DRT-1231] Pin u_lane1.read_state\[0\]_reg/SE does not have access point
        Completing 40% with 323 violations.
    ECO: the detailed router stopped (DRT-1231), every net is routed again
    ...
        Completing 10% with 323 violations.
    ...
    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 323.

Its count began at the 323 violations where the stopped routing had left off
and stood at 323 through all 64 iterations, while the route stage, which
runs the same commands in a fresh session, ended with none. A second
``detailed_route`` in one session routes incrementally on the router's state
from the first call (the router keeps its design between calls, so that a
repair after routing is routed incrementally), and after a stop that state is
stale. The violations were therefore not read as a placement fault.

The failing cell itself was not changed by the ECO, and no new or resized
cell stands within 3 um of it. What the ECO changed next to it is its clock
net: ``clknet_leaf_31_clock_analysis_tap1_net`` lost its wires, since the
stage routes again every net of every cell within ``eco_neighbour_halo``
(1 um) of a changed cell, clock nets included (checked on ``route.odb``
against the round's placed database: every other net of the cell and every
cell within 3 um are the same). Counted on the placed databases, the top's
first round left 4,775 nets unrouted, 86 of them clock nets, among them
trunk nets (``clock_trunk_west_net``, ``clock_analysis_tap0_net``,
``clock_trunk_tap1_repeater1_net``) and 80-odd leaves; the partition's
rounds left 222 and 54 nets, 11 and 2 of them clock leaves. Routing a trunk
or a leaf again moves its arrivals after the tree was balanced, and
``route-11``'s failed routing had its violations beside the trunk's leaf
nets. That the rerouted leaf takes the scan-enable pin's access is not
shown. Keeping clock nets out of the neighbours' nets changes the
partition's ECO result, and with it the views from which the top is built,
so it is left for a run that can build the top again.

Change
------

- The ECO round (``flow/eco.tcl``) keeps its placed database before routing
  (``eco.unrouted.odb``, ``eco2.unrouted.odb``) and routes once in its own
  session. If the router stops on a pin without an access point, the session
  writes the pin to ``eco.access.txt`` and ends with status 3.
- ``flow/eco_route.tcl`` then routes the round again in a fresh session: it
  destroys the wires around every recorded pin's cell (the answer to that
  error in the ASAP7 notes of ``signoff help closing``), routes globally and
  in detail, and on another stop records that pin too and ends with status 3.
  After ``eco_access_retries`` (2) such attempts it routes every net, and
  that attempt may not stop.
- ``flow/eco.sh`` runs the two rounds and the fresh sessions; the procedures
  both sessions share are in ``flow/eco_common.tcl``. The control flow was
  run with a stand-in for the tool (stops twice, then routes; stops, then
  fails) before the real run.
- ``bd03413``'s retry looked the failing pin up after removing the
  backslashes from its name, which the database keeps
  (``u_lane1.read_state\[0\]_reg/SE``), so it would have found no pin; the
  name is now used as the router prints it.

Partition
---------

The partition's two rounds ran again, since the stage's scripts changed;
neither router stopped, and the result is ``route-11``'s byte for byte: the
finish stage and the views found their inputs unchanged (``ppr_channel eco:
done in 4648 s``, ``ppr_channel finish: inputs unchanged``, ``ppr_channel
views: inputs unchanged``). Its first round reported the same counts as in
``route-11`` (394, 55, 54 and 0 violations by iteration; +36.2 ps setup and
-0.9 ps hold), so ``route-11``'s sign-off of the partition stands for this
build. Its hand-written checksum of ``route-11`` is now replaced by one that
``make`` wrote.

Top
---

The top's ECO stage took 9,640 s (2 h 41 min) at 8 threads. Its first round
repaired as in ``route-11`` (the same 82 cells: 42 slew buffers in 34 nets,
14 buffers removed and 12 cells resized for setup, 22 hold buffers) and
routed the same 4,768 nets in its own session, which stopped on the same pin
50 minutes in, after iterations of 5,891 and 371 violations:

::

    [ERROR DRT-1231] Pin u_lane1.read_state\[0\]_reg/SE does not have access point
    ECO: the detailed router stopped on u_lane1.read_state\[0\]_reg/SE (DRT-1231)
    ECO: round 1 routes again in a fresh session
    ECO: round 1, attempt 2: 62 nets around 1 pins without access routed again
    [INFO DRT-0199]   Number of violations = 8448.
    [INFO DRT-0199]   Number of violations = 405.
    [INFO DRT-0199]   Number of violations = 242.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:06:11, elapsed time = 00:51:14, memory = 19535.66 (MB), peak = 22248.79 (MB)
    eco1: worst setup slack 5.0 ps, total negative slack 0.0 ps, worst hold slack 1.4 ps
    ECO: routed slew violations 70, capacitance violations 0

The fresh session routed clean in 51 minutes. The second round removed one
buffer, resized one cell, added three slew buffers in two nets and one
buffer for hold (5 cells), routed 175 nets again in its own session without
a stop (721, 77, 71, 4, 4 and 0 violations; 43 minutes) and ended at:

::

    eco2: worst setup slack 5.0 ps, total negative slack 0.0 ps, worst hold slack 2.8 ps
    eco2: 39408 cells (5363 registers, 14591 buffers), 5359 taps and endcaps; LVT 64.3%, RVT 35.7%, SLVT 0.0%
    ECO: slew violations 69, capacitance violations 0 after routing

========================  ==============  ==============  ==========
Stage (flow, extracted)   Setup (SS)      Hold (FF)       Slew
========================  ==============  ==============  ==========
routed                    -34.9 ps        -6.5 ps         85 pins
ECO, first round          +5.0 ps         +1.4 ps         70 pins
ECO, second round         +5.0 ps         +2.8 ps         69 pins
========================  ==============  ==============  ==========

Slew after the ECO
------------------

The ECO's slew repair found 34 of the routed design's 85 pins and fixed
those; what it left is the scan-enable trees, mostly the repair log's. Read
on the routed database with the routed SPEF and again on global-route
estimates (``report_net``, SS):

=============================  ===============  ================  ================
Net (driver)                   Wire cap, SPEF   Wire cap, est.    Slew at a load
=============================  ===============  ================  ================
``net22002`` (BUFx2, 16 SE)    4.9 fF           6.3 fF            175 ps, est. 179
``net15963`` (BUFx3, 100 um)   24.7 fF          19.6 fF           174 ps, est. 128
``net13188`` (BUFx3, 85 um)    21.7 fF          18.4 fF           172 ps, est. 142
``net12563`` (BUFx2, 68 um)    18.3 fF          12.9 fF           166 ps, est. 117
=============================  ===============  ================  ================

Two causes. The long single nets route with 18 to 42% more wire capacitance
than global routing estimates, which the 10% margin at global routing does
not cover; the ECO, which reads the SPEF, repaired them. The scan-enable
nets miss on the estimates too (179 ps), and no repair after placement
touches them: the functional constraints hold ``scan_en`` and ``test_mode``
at 0 by case analysis, and ``repair_design`` leaves constant nets alone,
while the slew check reads them all the same. The placement stage lifts the
case while it builds those trees; global routing and the ECO did not.

A probe on this build's routed database, the ECO's first round up to its
slew repair with the case lifted around ``repair_design`` (a scratch copy,
not routed), found 39 nets instead of 34, inserted 52 buffers and left no
slew violation on its estimates:

::

    [INFO RSZ-0034] Found 39 slew violations.
    [INFO RSZ-0038] Inserted 52 buffers in 39 nets.
    PROBE: slew violations after repair_design 0

Sign-off
--------

``make signoff`` then ran on this build (the partition's stages and the
top's up to its ECO found their inputs unchanged; the top's finish stage ran,
307 s): the partition's full sign-off beside the top's finish, then the
top's full sign-off beside the own checks. Both without the release bars.

Partition: ``SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open:
power, ir``, as in ``route-11`` (same build), setup +38.1 ps and hold
+4.1 ps. Power and IR stop on the locked ``macro_mw`` of 0.0 again
(``tool:`` rows, retried with signoff 1.6d, also alone with ``--only
power,ir``).

Top, the tool's own lines for what is not a plain pass:

::

    OPEN  electrical   17 of 19 items passed, 164 s
            fail slew/func/SS: 69 pins over; worst u_repair_log.queue[2][24]_reg/SE 0.1751 ns (at most 0.16), ...
            fail slew/shift/SS: 69 pins over; worst u_repair_log.queue[2][24]_reg/SE 0.1751 ns (at most 0.16), ...
    FAIL  slack        42 of 43 items passed, 167 s
            fail pending/*: nothing fails under the pending row dampier_ppr:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 1458 s
            fail pending/*: nothing fails under the pending row dampier_ppr:clocks: remove the row
    FAIL  constrained  18 of 19 items passed, 1459 s
            fail port_hold: 1028 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): tap_ch0_rddata[0], ...
    OPEN  sdc          26 of 28 items passed, 1471 s   (the tool: row, unchanged)
    PASS  drc          3 of 3 items passed, 1727 s
    PASS  mutants      2 of 2 items passed, 1808 s
    OPEN  levels       0 of 1 items passed, 0 s   (the partition's OPEN)
    FAIL  record       16 of 20 items passed, 0 s
            fail excepted_endpoints: 1326, recorded as 298 (within 0.02)
            fail exceptions: 17, recorded as 16 (within 0.02)
            fail hold_slack_ns: 2.5e-05, recorded as -0.035436 (within 0.0189)
            fail setup_slack_ns: 0.016042, recorded as -0.15318 (within 0.0189)
    figures: ... cell_area_um2=5131.5 ... power_mw=29.852 period_ns=0.943 setup_slack_ns=0.016042 hold_slack_ns=2.5e-05 ...
    SIGNOFF FAIL dampier_ppr (not signed off): 23 passed; failed: slack, clocks, constrained, record; open: electrical, sdc, levels

The top meets setup (+16.0 ps) and hold (+0.025 ps) in every mode and
corner, and its clocks check passes, clock-pin slew at TT included; both
fail only because their pending rows now hold nothing, and the rows are
gone. ``record`` compares with ``runs/signoff.csv``, which still held
release 1.0's figures and exception counts (the shift-mode exceptions of
``route-10`` added one); ``make record``'s two runs then renewed it from
this build (the two commands of ``make record``, one after the other, with
the constraints that the build was made with; top: setup +16.0 ps, hold
+0.025 ps, 17 exceptions over 1,326 endpoints). ``constrained`` is new since release 1.0: ``route-10`` took hold
off the read-tap inputs in shift mode and left them timed for setup, and a
clocked port keeps its hold check. Since nothing that the taps carry is
captured in shift mode, the shift constraints now cut every path from them.

=====================================  ====================  ====================
Figure (top, sign-off)                 release 1.0           route-12
=====================================  ====================  ====================
setup                                  -153.2 ps             +16.0 ps
hold                                   -35.4 ps (shift, FF)  +0.025 ps
slew over 160 ps at SS                 130 pins              69 pins
clock-pin slew at TT                   61.9 ps on 10 pins    met
checks passed                          23                    23
failed or open                         slack, electrical,    electrical,
                                       clocks, sdc, ir,      constrained, sdc,
                                       levels, record        levels, record
=====================================  ====================  ====================

Own checks on this build (``make signoff``):

::

    scan_shift: PASS: ppr_channel, 2 chains, 4376 flops, 1 lockup latch, ...
    scan_shift: PASS: dampier_ppr, 10 chains, 22863 flops, 4 lockup latches, ...
    clock_table: FAIL: dampier_ppr flat, 1 of 30 rows miss, 0 faults; clk_core skew 106.3 ps at ss
    flat_timing: PASS: dampier_ppr flat, func ss setup 4.4 ps TNS 0.0 ps, hold 14.6 ps TNS 0.0 ps; shift ss setup 565.7 ps TNS 0.0 ps, hold 25.8 ps TNS 0.0 ps; func ff setup 217.3 ps TNS 0.0 ps, hold 0.3 ps TNS 0.0 ps; shift ff setup 741.9 ps TNS 0.0 ps, hold 1.4 ps TNS 0.0 ps
    gated_share: PASS: 7673 of 11083 core registers of dampier_ppr (69.2%) behind a regional gate, ...
    slvt_share: PASS: 0 of 137924 cells of dampier_ppr (0.0%) are SLVT, limit 25% (L 108173, R 29751)
    utilization: FAIL: ppr_channel 56.1% (...), target 54% within 2 points
    utilization: PASS: dampier_ppr 50.6% (...), target 50% within 2 points
    floorplan_check: PASS: ppr_channel, 0 faults
    floorplan_check: PASS: dampier_ppr, 0 faults

Flat timing meets setup and hold in both modes at SS and FF for the first
time (release 1.0: func setup -165.1 ps, shift hold -9.8 ps). The clock
table's ``clk_core`` row at SS reads 432.1 to 538.4 ps. A probe that lists
the arrivals (the table's session with the list added) finds the earliest
registers to be the top's host port registers on the ungated trunk
(``host_row[79]_reg`` at 432.1 ps) and the latest the four partitions' scan
lockup latches at their falling edge (``u_channel1/scan_lockup_0_0`` at
538.4 ps, the others at 525.1 to 536.1 ps); the latest flop is
``u_channel1/read_entry[43]_reg`` at 515.6 ps, so the flops alone span
83.5 ps. The check counts a latch at its active edge and stays as it is;
the latches' falling-edge arrival is the target for a later run.

Changes after this build
------------------------

Committed after ``route-12``'s sign-off and not yet built; each changes the
partition's or the top's stages, so the next ``make`` builds both levels from
global routing on:

- Global routing and the ECO lift the case analysis on ``scan_en`` and
  ``test_mode`` around ``repair_design`` (``flow/groute.tcl``,
  ``flow/eco.tcl``), for the 69 scan-enable pins above. Judged at global
  routing: the top's global-route stage run again in a scratch folder on this
  build's clock tree with the change (``make -o cts groute``, 6 threads)
  found 57 nets to repair instead of 46 and inserted 89 buffers instead of
  74, with the same timing after repair (+18.0 ps setup, +8.4 ps hold;
  shift-mode hold +8.0 ps). Counted afterwards on fresh global-route
  estimates, this build's ``groute.odb`` has 91 slew violations at SS, among
  them the ``test_mode`` selects of the clock muxes at up to 190 ps, and the
  scratch one 5, all on long single nets of repair buffers (at most
  179.8 ps), which the ECO repairs on the SPEF.
- The ECO routes a neighbour's clock net again only where a changed cell is
  on it (``eco_dirty_nets`` in ``flow/eco_common.tcl``). A scratch run of the
  partition's ECO on this build's routing routed 210 nets instead of 221
  (364, 51, 50 and 0 violations), read setup +36.5 ps and hold +0.4 ps after
  its first round (this build: -0.9 ps) and found nothing to repair in its
  second. Not run on the top.
- The top's shift constraints cut every path from the read taps instead of
  their hold only (``constraints/dampier_ppr.shift.sdc``), for
  ``constrained``. With that file, ``signoff run --only
  constrained,exceptions,sdc,slack`` on this build's layout (its own output
  folder) gave ``PASS  constrained  19 of 19 items passed``, ``PASS
  exceptions  3 of 3 items passed`` and the unchanged ``tool:`` row under
  ``sdc``; its ``slack`` failed only on the pending row that held nothing.
