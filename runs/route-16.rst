route-16: the partition's views at the top's clock slew, and leaf buffers of their own for macro clock pins
==============================================================================================================

``route-16`` is one ``make signoff NUM_THREADS=12`` in the build folder of
``route-15``. It started on commit ``1ed8897``; two fixes followed while it
ran, each judged before the stage that reads it began:

- ``c58b171``, before the partition's views: the views are written at the
  clock slew that the top delivers at each clock pin.
- ``c055d7c``, after the top's first clock tree and global routing on the new
  views: every macro clock pin, and register pins beyond the leaf reach that
  no nearer leaf can take, get a copy of their leaf buffer. The first top
  build was stopped in its ECO, and ``make signoff`` went on from the top's
  clock tree.

So the partition comes from ``c58b171`` (its ECO with the scripts of
``152d3b8`` and later), and the top from ``c055d7c``. No file that a stage
reads changed after ``c055d7c``. After the build, ``a30ce2f`` changed the flat
timing check (below), which ran again on the same databases; the clock table
ran again with it and read the same figures.

The flat setup miss: the views' clock slew
-------------------------------------------

``route-15``'s one flat miss (-0.4 ps at SS, ``u_channel0/test_clock_request_reg``
to ``u_lane0.read_bypass_reg/D``) read +11.1 ps at the top. The same path on
the top's final database with the partition's SS view (OpenSTA in
``openroad``, the flow's SDC and SPEF) leaves the partition through
``rec_valid``:

=======================================  ============  ============
``route-15``, SS                          flat          views
=======================================  ============  ============
``u_channel0/clk_core`` pin               362.6 ps      364.9 ps
pin to ``rec_valid`` (fall)               439.0 ps      425.5 ps
arrival at ``read_bypass_reg/D``          1321.0 ps     1309.5 ps
slack                                     -0.4 ps       +11.1 ps
=======================================  ============  ============

The view's arc from ``clk_core`` to ``rec_valid`` is a table of the output's
load only. ``flow/views.tcl`` wrote it with the clock ports ideal (0 ps of
slew, since the driving cells are taken out of the views' SDC), while the top
drives the pin from a BUFx2 balance buffer at 46.2 ps (SS). The first clock
buffer inside the partition is then about 13 ps faster in the view than in
place. Written again from ``route-15``'s own partition with 46 ps at
``clk_core`` (a scratch run of ``flow/views.tcl``), the arc's table moves
12.5 to 12.8 ps later (``cell_fall`` at 1.44 fF: 404.9 to 417.7 ps), which
puts the view's 425.5 ps at about 438 ps, 1 ps from flat.

The top's slew at the twelve clock pins of the four copies, read on
``route-15``'s final database (rise / fall, worst copy):

======  ==================  ====================  =================
Corner  ``clk_core``        ``clk_core_test``     ``clk_ch``
======  ==================  ====================  =================
SS      46.6 / 35.6 ps      43.0 / 33.0 ps        59.8 / 47.4 ps
TT      30.9 / 25.7 ps      28.6 / 23.8 ps        40.7 / 34.3 ps
FF      22.7 / 20.0 ps      21.0 / 18.5 ps        30.6 / 27.5 ps
======  ==================  ====================  =================

``c58b171`` writes each view at these figures, rounded up
(``flow/ppr_channel.cfg.tcl``, VIEWS; ``doc/budgets.rst``, Clock pin slew).
A later clock edge in the view moves every clock-to-output arc and clock
tree path later, and the inputs' setup and hold constraints with it. The
views' clock tree paths (rising, min to max), ``route-15`` against
``route-16``:

=====================  ============================  ============================
Pin                    SS (ps)                       FF (ps)
=====================  ============================  ============================
``clk_core``           96.8-138.5 to 109.0-151.0     61.3-86.1 to 65.8-90.8
``clk_core_test``      126.0-150.8 to 137.8-162.8    76.8-94.3 to 81.1-98.6
``clk_ch``             193.5-231.3 to 209.1-247.4    115.7-139.4 to 121.8-145.6
=====================  ============================  ============================

Partition
---------

The partition's ECO ran with the current scripts (they had changed since
``route-15``'s partition): 53 new or resized cells, routed at the first
attempt (3,090, 172, 92, 6, 6 and 0 violations), setup +32.1 ps and hold
+2.5 ps in the flow; the second round found nothing to repair. The stage
ran twice in this build: the first ``make`` ran it, and the top's call of
``partition-views`` ran it again because the cfg file gained its VIEWS
section while the first run read it, which moved the checksum of its ECO
section by a blank line. Both runs wrote the same database (the finish and
views stages found it unchanged).

::

    SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=3738.9 wire_length_um=1.3247e+05 period_ns=0.943 setup_slack_ns=0.035445 hold_slack_ns=0.005955 ...

The power and IR rows stop on the locked ``macro_mw`` of 0.0 again
(``tool:`` rows; also tried alone on ``route-15``'s partition, 390 s, same
refusal).

Top: macro clock pins and far sinks
-----------------------------------

The top's first clock tree on the new views left one register clock pin over
60 ps at TT on the tree's estimates (a probe on ``cts.odb``, outside make):

::

    PIN u_lane0.u_table.u_macro/clk fakeram7_64x256 55.0 at (99.4, 114.8) net clknet_leaf_13_clock_analysis_tap0_net
    PIN u_lane1.u_table.u_macro/clk fakeram7_64x256 58.1 at (206.1, 114.8) net clknet_leaf_15_clock_analysis_tap1_net
    PIN u_lane2.u_table.u_macro/clk fakeram7_64x256 58.8 at (312.8, 114.8) net clknet_leaf_29_clock_analysis_tap2_net
    PIN u_lane3.u_table.u_macro/clk fakeram7_64x256 55.6 at (389.6, 114.8) net clknet_leaf_4_clock_analysis_tap3_net
    PIN u_register_file.request_synced_reg/CLK SDFHx2_ASAP7_75t_R 58.2 at (148.3, 105.6) net clknet_3_1__leaf_clock_trunk_leaves1_net
    PIN u_register_file.u_request_sync.stage_one_reg/CLK SDFHx1_ASAP7_75t_L 61.4 at (145.7, 125.5) net clknet_3_1__leaf_clock_trunk_leaves1_net

The four fail-row SRAMs hang on a leaf of 25 registers each, 26 to 29 um from
the leaf buffer, and a ``fakeram7_64x256`` clock pin takes 25 fF (its
Liberty), about as much as the leaf's registers and wire together.
``route-15`` read those pins at 64 to 65.5 ps after routing. The two
register-file synchronizer flops sit 55 and 78 um from a leaf buffer that is
centred on its ten sinks (2.4 um off), and no other leaf of their tree net
had room nearer. ``c055d7c`` gives each macro clock pin, and each leaf's
register pins still beyond the 40 um reach, a copy of their leaf buffer,
driven from the same net and placed at their centre: six copies here (the
four table SRAMs, the repair log's SRAM and the two synchronizers). Judged on
this build's placement through global routing, outside make, 4 threads:

=========================================  ===============  ===============
Top, clock tree and global routing         without          with copies
=========================================  ===============  ===============
worst register clock pin at TT, estimate   61.4 ps          42.2 ps
pins over 60 ps at TT, estimate            1                0
worst register clock pin at SS, estimate   70.7 ps          62.2 ps
``clk_core`` after balancing               458.1-498.2 ps   458.9-498.2 ps
hold violations before the CTS repair      2,238            1,954
hold buffers at the clock tree             2,722            2,328
global routing, repaired                   +20.8, +9.5 ps   +21.1, +7.8 ps
=========================================  ===============  ===============

The build without the copies had reached its ECO; it was stopped and
``make signoff`` went on from the top's clock tree, whose stages ran as in
the scratch judgment (the same log lines and figures).

Top build
---------

- Clock tree (253 s): setup +0.4 ps, hold repaired with 2,328 buffers.
- Global routing (359 s): -10.5 ps before repair, +21.1 ps and +7.8 ps after,
  shift-mode hold +8.9 ps; no overflow (14.7% of the routing resources).
- Routing (1,334 s): 11,889, 1,753, 1,248, 33, 9, 9 and 0 violations;
  setup -3.1 ps in the flow.
- A probe of the routed database with its extracted SPEF (OpenSTA at TT,
  outside make): no register clock pin over 60 ps, worst 44.8 ps
  (``route-15``: 167.4 ps in sign-off).
- ECO (929 s): round 1 placed 40 new or resized cells (20 routed slew
  violations before it), routed 4,174 nets again at the first attempt
  (5,073, 257, 98, 6, 6 and 0 violations), and read setup +7.6 ps and hold
  +5.7 ps; round 2 found nothing to repair.
- 38,920 cells (``route-15``: 39,100). Buffers by purpose, counted by instance
  name in ``final.v``:

====================================  ===========  ===========
Buffers and delay cells (top)         route-15     route-16
====================================  ===========  ===========
trunk (``clock_trunk_*`` and kin)      36           36
tree (``clkbuf_*``, ``clkload*``)     359          352
leaf copies                           0            6
balance (``clock_balance_*``)         351          368
hold (``hold*``)                      2,797        2,538
port (``input*``, ``output*``)        3,473        3,473
repair (the rest)                     7,271        7,341
====================================  ===========  ===========

Sign-off
--------

::

    SIGNOFF FAIL dampier_ppr (not signed off): 25 passed; failed: clocks, electrical, record; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=5090.1 wire_length_um=5.8858e+05 power_mw=29.781 period_ns=0.943 setup_slack_ns=0.001745 hold_slack_ns=0.003702 timed_endpoints=28982 ...

- ``clocks`` and ``electrical`` failed only on their pending rows ("nothing
  fails under the pending row ... remove the row"): clock-pin slew at TT is
  45.2 ps (``clock_slew_ps``) against 60 ps, and every slew is within 160 ps
  at SS. The rows are removed.
- ``slack`` passes at every corner in both modes: setup +1.7 ps, hold +3.7 ps
  (shift, FF).
- ``routing``, ``drc`` (167 of 833 windows), ``lvs``, ``parasitics``,
  ``power`` (29.8 mW) and ``ir`` (0.52%) pass.
- ``record`` compared the top's timed endpoints with an old row (30,010); the
  record run that followed (``--record --only
  bench,size,placement,routing,slack,exceptions``) renewed the top's rows of
  ``runs/signoff.csv``, and the partition's record run renewed its rows.
- ``sdc`` and ``levels`` stay open on their ``tool:`` rows.

With the pending rows renewed, the checks that read them ran again on the same
build (``--only lock,electrical,clocks,sdc,levels,record``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 69 s
    PASS  clocks       16 of 16 items passed, 543 s
    OPEN  sdc          26 of 28 items passed, 545 s
            fail input_delay/func: scan_in[1], scan_in[3], scan_in[5] and 1 more: [0.2282, 0.3282] ns against the mean clock arrival at SS (min at most 0, max at least 0.1); tap_ch0_rddata[0], ... and 1025 more: [0.2282, 0.5582] ns ... [open: tool: ...]
    OPEN  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: the checks that ran gave no figure

``record`` cannot run without the checks that give its figures. A run of
``--only bench,size,placement,routing,slack,exceptions,record`` on the same
build, after the record runs, compared them with the renewed rows:

::

    PASS  exceptions   3 of 3 items passed, 521 s
    PASS  record       17 of 17 items passed, 0 s

Every check of the top's full run has now passed on this build except
``sdc`` and ``levels``, both open on ``tool:`` rows; no single run of the
command shows that, since the full run came before the pending rows were
renewed.

Own checks
----------

======================  =====================================================
Check                   Result
======================  =====================================================
scan shift              PASS, both levels (the top's ten chains, 22,863 flops
                        and 4 lockup latches)
clock table             PASS, 30 rows; ``clk_core`` 434.3 to 512.9 ps at SS,
                        skew 78.6 ps (``route-15``: 84.1 ps), 41.5 ps at FF
                        (57.3 ps); ``clk_ch`` 29.3 ps at most
flat timing             FAIL: func mode met (setup +1.7 ps at SS after
                        ``a30ce2f``, hold +6.1 ps at FF; before it -9.9 ps,
                        below); shift mode leaves 18,358 of 22,900 register
                        clock pins without a rising clock edge (last section)
gated share             PASS, 69.2%
SLVT share              PASS, 0%
utilization             PASS, 54.5% and 49.5%
floorplan and scan      PASS, both levels
IR stand-in             FAIL, 0.814% and 0.840% against 0.8% (activity 0.1)
======================  =====================================================

``route-15``'s flat miss on ``rec_valid`` is gone: the top's own timing now
reads the partition's real clock-to-output, and its repair closed the path.
The first flat run failed on a host input instead:

::

    PATH setup -9.9 host_ch0_row[10] host_row[10]_reg/D clk_core clk_core

The top's sign-off reads the same path at +1.7 ps. Its port budget counts
from ``at_mean_arrival clk_core``, the register nearest the mean arrival of
the level's registers. The sign-off times the partitions by their views, as
macros, which ``at_mean_arrival`` leaves out with the SRAMs, and chose
``u_lane3.ram_write_data[122]_reg`` at SS and ``u_lane3.read_mask[25]_reg``
at FF. Flat, the copies' 6,832 ``clk_core`` registers count too, and at SS they are the
late ones (the clock table's latest, 512.9 ps, is a partition register): the
flat reference was ``u_channel2/last_column[0]_reg``, 504.6 ps late at SS.
The difference is in the reference, not in the path. ``a30ce2f`` has the flat
check replace a reference that ``at_mean_arrival`` chose with the register it
would choose among the top's own registers. Its choices in func mode are the
sign-off's at both corners (checked against the sign-off's
``timing/func/*/effective.sdc``). In shift mode they are not: the helper,
run in OpenSTA's ``sta`` as the flat check runs it, finds 1,356 of the 5,286
top registers that ``scan_clk`` reaches, and picks
``core_read_data[18]_reg`` (SS) and ``host_col[43]_reg`` (FF), where the
sign-off picks the func mode's registers. That is not traced. The shift
budgets are 2 ns wide, and the flat shift figures are setup +550.2 ps and
hold +5.5 ps (at FF, a host input). A bad input, a top without registers
of its own, stops the check (``tests/cases/flat_timing_reference``).

The host input carries three hold cells (``hold22918`` from the clock tree's
repair, ``hold24733`` and ``hold24780`` from global routing), 258 ps at SS,
while its hold slack is +71 ps in func mode and +55 ps in shift mode at FF in
the sign-off. That delay is what leaves its setup at +1.7 ps; it is not
removed here.

Shift mode: the gated registers have no clock edge
--------------------------------------------------

The shift-mode reference above led to a probe of the registers' clock
arrivals in shift mode. In the flat session, the gated lane register
``u_lane3.ram_write_data[122]_reg`` had no rising arrival and
``report_checks -path_delay min -to`` its ``SI`` found no path;
``report_disabled_edges`` lists the clock gates' arcs:

::

    u_top_clocks.gate_analysis.u_icg CLK GCLK constant SE=1
    u_top_clocks.gate_analysis.u_icg CLK GCLK when: !ENA*!SE constant SE=1
    u_channel0/u_channel_tap.u_root_gate.u_icg CLK GCLK constant SE=1

The shift SDCs hold ``scan_en`` at 1 by case analysis, so that every flop
takes its scan input and every gate opens through its test pin (``SE``).
OpenSTA then disables the gate's ``CLK`` to ``GCLK`` arc, and only the
falling edge passes. Counted on the same databases (``arrival_max_rise`` of
every register clock pin, outside make):

=================================================  ===================
Session, shift mode, SS                            no rising edge
=================================================  ===================
flat, ``sta`` (the flat check's tool)              18,358 of 22,900
flat, ``openroad`` with ``link_design -hier``      18,358 of 22,900
top on the views, ``openroad`` (the flow's STA)    3,934 of 5,380
partition, ``openroad`` (the flow's STA)           2,669 of 4,383
=================================================  ===================

In func mode every register clock pin has its rising edge. So in shift mode
the top's shift-mode hold repair at global routing (``flow/shift_hold.tcl``)
and the flat check have timed only the ungated registers, and the ECO repairs
func mode only: the chains' shift hold through the gated registers was not
checked by our own STA. ``scripts/scan_shift`` simulates the chains with the
kit's zero-delay models (each flop output one step late), so it checks their
order and connections, not hold. The sign-off's
``slack`` passes shift mode at both levels and lists, for example, hold of
``u_lane3.ram_write_data[122]_reg/SI`` at +28.0 ps at FF; how its sessions
reach that register was not examined (the command is the sign-off, and is
not audited here).

The flat check now counts the register clock pins that no rising edge
reaches and fails on any (``4f51697``; a bad input with a
stopped clock fails it, ``tests/cases/flat_timing_unclocked``). On this build
it fails in shift mode at SS and FF. Its slack figures in shift mode cover
the 4,542 registers that have a rising edge.

Next
----

- Shift mode: let the clock pass the gates. At the top the gates' ``SE``
  is ``test_mode`` itself, the net that also selects the clock muxes
  (``net21597`` drives ``u_top_clocks.u_mux_core``'s select and every gate's
  ``SE``), so case analysis on the flops' ``SE`` pins alone changed nothing
  (a probe on this build's final database: still 3,934 of 5,380). Case
  analysis on the six clock muxes' select pins (``B2`` and the select
  inverter's input) instead of the ``test_mode`` port leaves the gates'
  ``SE`` unknown, as in func mode. A probe of that SDC on this build's final
  database (the flow's STA, outside make): every one of the 5,380 register
  clock pins has its rising edge; shift-mode setup is met at SS and FF, and
  hold at FF reads -1.4 ps and -0.4 ps on two host inputs
  (``host_row[57]_reg/D``, ``host_row[58]_reg/D``), where the same session
  with the committed SDC reads +7.6 ps. The mean arrival that the shift
  budgets count from now includes the gated registers. Then rebuild the top
  from global routing, where its shift-mode hold repair reads the SDC, and
  read the partition's shift mode the same way (its gate's ``SE`` is its
  ``test_mode`` pin too). Two probes on the partition's final database (the
  flow's STA, outside make): holding the gate's ``ENA`` at 1 as well leaves
  the arc disabled (``CLK GCLK constant ENA=1 SE=1``, still 2,669 of 4,383
  without a rising edge), and dropping the case analysis on ``test_mode``,
  whose only load there is the gate's ``SE``, clocks all 4,383. A gate held
  open by constants is thus no way round it; the gates' ``SE`` has to stay
  unknown to the timer, and ``test_mode`` then needs its own constraint.

- The host inputs' hold cells: find why the repairs at the clock tree and at
  global routing put 60 ps more on them than routed hold needs.
- The shift-mode port reference of the flat check, after the clock fix
  above (the 1,356 registers that the helper found are the ungated ones that
  ``scan_clk`` reaches).
- The partition's power and IR: ``tool:`` rows; the stand-in stays a listed
  miss.
