route-19: the ECO's port reference and fresh global routes, one flow for both shift-mode repairs
==================================================================================================

``route-19`` is the build of commit ``0691cea`` (flow commits ``f977bb1`` and
``0691cea``), both levels rebuilt from the floorplan by ``make signoff`` in
the main checkout. It answers the two gaps that ``route-18`` left untraced,
each traced first in scratch sessions on ``route-18``'s databases, and merges
the code that ``flow/eco_shift.tcl`` repeated.

The four-scene session's 25 ps
-------------------------------

``route-18``'s four-scene session (``flow/shift_hold.tcl``) read functional
setup at SS -5.3 ps where ``flow/groute.tcl`` had just reported +20.3 ps on
the same placement. Scratch sessions on ``route-18``'s ``groute.odb`` (after
the shift-mode repair), each with a fresh ``global_route``:

.. list-table::
   :header-rows: 1

   * - Session
     - func setup, SS
     - func hold, FF
   * - two corners, functional SDC read before the estimates
     - -7.3 ps (``host_row[5]_reg/D``)
     - +5.3 ps
   * - two corners, functional SDC read after the estimates
     - -8.3 ps (same)
     - +6.5 ps
   * - four scenes, written SDCs (``flow/shift_hold.tcl``'s)
     - -7.3 ps (same)
     - +5.3 ps

So the four scenes and the written SDCs read what a two-corner session reads;
the gap is the global routes. ``flow/groute.tcl`` reports on its own
incremental routes, and every later session (the four-scene session, the
route stage) routes the placement afresh. The routed top read -21.7 ps at SS
(``host_row[13]_reg/D``), closer to the fresh routes' figure.

The database keeps the global routes of the session that wrote it
(``grt::have_routes`` reads 1 in a fresh session on ``groute.odb``, and 0 on
``cts.odb``; 43,349 of 43,359 nets have guides). Estimated on those stored
routes without routing again, a fresh session reads exactly what the
four-scene session read after its repair (-5.3 ps at SS, +5.0 ps hold at
FF). Two ways to close the gap, judged in scratch runs:

- Route on the stored routes (``flow/route.tcl`` without its
  ``global_route``), from ``route-18``'s ``groute.odb``, extracted and timed
  in two corners: setup -32.3 ps at SS
  (``u_return_bus.middle_data[253]_reg/D``), hold -0.8 ps at FF, against
  -21.7 ps and +1.7 ps for the same database routed on fresh routes
  (``route-18``'s route stage, timed by the same script). Left out.
- Repair again on fresh routes within the global routing stage:
  ``flow/groute.tcl`` now routes its repaired placement again from scratch
  and repairs setup and hold once more on those estimates. On
  ``route-18``'s partition (scratch run from its ``cts.odb``) the fresh
  routes read as the incremental ones (+16.5 and +16.4 ps) and the second
  pass added one hold cell; the top's figures are in the build below.

The build's top (below) gives the second way's figures:

======================================  ==============  ==============
Top, functional setup at SS             ``route-18``    ``route-19``
======================================  ==============  ==============
``flow/groute.tcl``, incremental        +20.3 ps        +19.8 ps
same placement, fresh routes            not run         -19.4 ps
after the repair on fresh routes        not run         +3.3 ps (incremental)
four-scene session, fresh routes        -5.3 ps         -7.3 ps
routed (flow's session)                 -17.8 ps        -14.6 ps
after the ECO's rounds                  +10.7 ps        +2.0 ps
sign-off                                +6.4 ps         +4.1 ps
======================================  ==============  ==============

The second pass did not close the gap: its own repair read +3.3 ps on the
incremental routes that it made, and the next fresh routing (the four-scene
session's) read -7.3 ps again, at ``u_lane0.read_bypass_reg/D``. Each fresh
routing of a repaired placement reads 10 to 39 ps below the incremental
routes of the session that repaired it. The path that the fresh routes
slowed is ``u_channel0/rec_valid`` to ``u_lane0.read_bypass_reg/D``, whose
``AOI211x1`` drives 4.3 fF at 102 ps of slew (``reports/fresh.timing.rpt``).
Routing lost 7.3 ps from the four-scene session's figure (``route-18``:
12.5 ps), and the ECO's first round closed it; the sign-off slack is 2.3 ps
below ``route-18``'s. The pass stays in the flow, since the build of
``route-19`` is made with it and costs 40 s at the top; whether it pays is
not shown by one build. Why the incremental routes read better than fresh
ones (the incremental router keeps the unchanged nets' routes from before
the repair) is not traced further.

The ECO's 2.6 ps
-----------------

``route-18``'s ECO rounds read functional setup +10.7 ps where its shift
round read +8.1 ps on a database that differed by no cell on the path.
``at_mean_arrival`` picks the register nearest the mean clock arrival when
the SDC is read, and the ECO's sessions read the SDC before the extracted
wires, while sign-off and ``flow/mode_sdc.tcl`` read the wires first.
Scratch sessions on ``route-18``'s final ECO database, two corners, placement
estimates and the SPEF over them:

.. list-table::
   :header-rows: 1

   * - Order
     - ``clk_core`` reference
     - func setup, SS
     - func hold, FF
   * - SDC, then wires (the ECO's)
     - ``lane_result[10]_reg``
     - +9.39 ps
     - +5.29 ps
   * - wires, then SDC (sign-off's)
     - ``u_lane0.compute_data[76]_reg``
     - +6.01 ps
     - +5.29 ps

Both at ``host_row[41]_reg/D``, where sign-off read +6.4 ps. ``eco_open``
(``flow/eco_common.tcl``) now reads the round's SPEF before the constraints.
In ``route-19`` the ECO's last reading (+3.1 ps after the shift round, +4.7 ps
in ``flow/finish.tcl``, which still reads the SDC first) against sign-off's
+4.1 ps. A session of ``flow/eco_route.tcl`` (a round routed again after a
stop) still reads the SDC before any wire, since its database has no SPEF
yet; it only reports. The global routing stage also reads its SDC before any
estimate; there the order moved the worst setup by 1.0 ps (first table).

One flow for both shift-mode repairs
------------------------------------

- ``flow/scenes.tcl`` opens a stage with both modes as four scenes and
  reports them; ``flow/shift_hold.tcl`` and ``flow/eco_shift.tcl`` share it.
- ``flow/eco_common.tcl`` holds the rounds' snapshot, legalization of the
  changed cells, the nets to route again and the routing of a round
  (``eco_snapshot``, ``eco_place_changes``, ``eco_changed_nets``,
  ``eco_route_changes``, ``eco_route_round``); ``flow/eco.tcl`` and
  ``flow/eco_shift.tcl`` share them.
- ``flow/mode_sdc.tcl`` writes each mode's constraints from either stage
  (``SDC_STAGE``); ``flow/write_mode_sdc.tcl`` is gone.
- The shift round runs inside ``flow/eco.sh`` (``ECO_SHIFT=1`` at the top),
  so that a routing that stops on a pin without access is routed again in
  fresh sessions (``flow/eco_route.tcl``), as in the other rounds.
- ``duplicates`` lists no pair between these files any more (it listed
  ``eco.tcl`` with ``eco_shift.tcl`` and ``eco_shift.tcl`` with
  ``shift_hold.tcl`` on ``fd5e6ae``).
- The shift round was tried before the build on ``route-18``'s final ECO
  database (scratch): at the stage's hold margin of 6 ps it read func setup
  +6.4 ps at SS and shift hold +5.3 ps at FF and its repair changed nothing;
  at a margin of 8 ps, set in a scratch copy of the script, it changed 26
  cells, routed 1,159 nets again and wrote the database, exit status 0.
- ``flow/shift_hold.tcl`` now starts the incremental global routing before
  its repair, as ``flow/eco.tcl`` does.
- ``check_wired`` (``flow/common.tcl``) stops a stage when a net with two
  pins or more has no wire after routing; the route stage and the ECO use
  it. On the partition's ``cts.odb`` (no routing), a scratch session read
  ``bad_input: 24791 nets have no wire after routing`` and stopped; it passes
  in both levels' routing of ``route-19``. The route stage would also stop on
  a database without global routes (``grt::have_routes``), though it routes
  afresh.

Partition
---------

- Rebuilt from the floorplan (``flow/common.tcl`` changed): global placement
  +106.5 ps, placement +62.1 ps, clock tree +36.3 ps and hold +5.0 ps, as in
  ``route-18``.
- Global routing (108 s): +16.6 ps before repair; +16.5 ps and +5.0 ps on
  the incremental routes; +16.4 ps and +4.9 ps on fresh routes, and +16.4 ps
  and +5.2 ps after the second pass (one hold cell).
- Routing (740 s): setup +39.5 ps, hold -4.1 ps, 3 slew violations.
- ECO (444 s): round 1 changed 40 cells and routed 1,821 nets again, to
  +39.7 ps and +0.9 ps (at ``u_record_fifo.u_ram.u_ram/wen_in``, FF, the
  register file's 50 ps hold); round 2 found nothing to repair, since it
  repairs only a miss. The flow's +0.9 ps is sign-off's +3.3 ps on the same
  pin.
- 24,746 cells (``route-18``: 24,742).

Top build
---------

- Rebuilt from the floorplan on the new views: global placement +3.5 ps,
  placement +5.6 ps (``route-18``: +23.4 ps), clock tree (212 s) +0.6 ps and
  hold +0.3 ps.
- Global routing (319 s, the stage's four sessions): -46.5 ps before repair,
  then the figures of the table above; the four-scene session read shift
  hold -14.7 ps at FF (``host_col[13]_reg/D``) and its repair ended at
  +4.2 ps, func FF hold +7.9 ps.
- Routing (1,148 s): 11,597, 1,733, 1,135, 17, 1, 1 and 0 violations; setup
  -14.6 ps, hold -2.8 ps, 20 slew violations.
- ECO (1,476 s): round 1 repaired the slew violations and setup with 47 new
  or resized cells and routed 3,487 nets again: +2.0 ps, hold +4.4 ps. Round 2
  found nothing. The shift round read shift hold +3.4 ps at FF
  (``host_row[58]_reg/D``), changed 3 cells, routed 124 nets again at the
  first attempt and ended at func setup +3.1 ps, hold +4.4 ps in both modes at
  FF.
- 39,119 cells (``route-18``: 39,114).

Sign-off
--------

``make signoff`` in the main checkout (``NUM_THREADS`` 12, the Makefile's),
then ``make record``'s two commands at once, then whole runs of both levels
at once.

``make signoff``'s runs, the partition's beside the top's build:

::

    SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dampier_ppr (not signed off): 28 passed; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults

``record`` passed in both against ``route-18``'s rows. The record runs:

::

    SIGNOFF OPEN dampier_ppr (not signed off): 27 passed; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.004105 hold_slack_ns=0.005738 timed_endpoints=28996 ... power_mw=29.958 ...
    SIGNOFF OPEN ppr_channel (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.039672 hold_slack_ns=0.003341 timed_endpoints=18549 ...

Whole runs after the record runs, both at once, against the new rows of
``runs/signoff.csv``:

::

    SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dampier_ppr (not signed off): 28 passed; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults

``record`` passes at both levels (19 of 19 and 20 of 20).

Top: setup +4.1 ps (``host_ch0_row[18]`` to ``host_row[18]_reg/D``, func SS;
``route-18``: +6.4 ps), hold +5.7 ps (``cfg_wdata[13]_reg/QN`` to
``u_return_bus.middle_data[422]_reg/SI``, FF, both modes; +5.9 ps);
clock-pin slew 35.5 ps at TT (39.5 ps); port registers within 43.2 ps of the
mean at SS (34.3 ps; limit 47.15 ps); power 29.96 mW; IR 0.580% (VDD, at
``hold23152``) and 0.492% (VSS) against 1.2% (0.489% and 0.493%). With the
partition's stand-in, 1.09% and 0.99% against 2%. ``sdc`` stays open on its
``tool:`` row (-min 229.2 ps), and ``levels`` follows the partition.

The top's drop map from the record run's ``ir/NET.voltage.csv``
(``scripts/drop_map --limit 1.2 --pixel 1.08 --scale 1``, VDD left, VSS
right, red at 1.2%):

.. image:: dampier_ppr_drop_route-19.png

No spot stands out: the worst VDD pin, ``hold23152`` at (392.1, 159.8) um,
lies in the north band between two fail-row SRAMs, where ``route-18`` had no
hold cell. Why it reads 0.09 points more than ``route-18``'s worst was not
traced.

Partition: setup +39.7 ps, hold +3.3 ps, clock-pin slew 35.4 ps at TT;
``power`` and ``ir`` still stop on the locked ``macro_mw`` of 0.0. Tried
again at the start of this round with ``--only power,ir`` on ``route-18``'s
partition: "power.macro_mw: fakeregfile_32x46 must be a macro of the layout,
with a power above zero", 307 s into the run, and in every whole run of
``route-19``.

Own checks
----------

The own checks of ``make signoff``:

======================  =====================================================
Check                   Result
======================  =====================================================
flat timing             PASS, both modes at SS and FF: func setup +4.1 ps at
                        SS, hold +3.3 ps at FF (``route-18``: +5.9 ps); shift
                        setup +285.6 ps at SS, hold +5.7 ps at FF
clock table             PASS, 30 rows; ``clk_core`` 435.2 to 519.5 ps at SS,
                        skew 84.3 ps (``route-18``: 67.2 ps), 46.5 ps at FF;
                        ``clk_ch`` skew 26.7 ps
scan shift              PASS, both levels (the top's ten chains, 22,863 flops
                        and 4 lockup latches)
gated share             PASS, 69.2%
SLVT share              PASS, 0%
utilization             PASS, 54.5% and 49.5%
floorplan               PASS, both levels
IR stand-in             PASS, 0.514% and 0.498% against 0.8%
======================  =====================================================

Before and after
----------------

=============================================  ==============  ==============
Figure                                         ``route-18``    ``route-19``
=============================================  ==============  ==============
top setup, sign-off                            +6.4 ps         +4.1 ps
top hold, sign-off                             +5.9 ps         +5.7 ps
partition setup and hold, sign-off             +39.7, +3.3 ps  +39.7, +3.3 ps
top routed setup (flow)                        -17.8 ps        -14.6 ps
top: ECO round 1, shift round, sign-off        +10.7, +6.8,    +2.0, +3.1,
\                                              +6.4 ps         +4.1 ps
flat ``clk_core`` skew at SS                   67.2 ps         84.3 ps
port registers off the mean (top, SS)          34.3 ps         43.2 ps
top IR (VDD, VSS)                              0.489, 0.493%   0.580, 0.492%
top cells                                      39,114          39,119
=============================================  ==============  ==============

The timing margins, the clock spread and the port registers moved the wrong
way by a few ps, within the run-to-run spread of a rebuild from the
floorplan: the top's placement read +5.6 ps against +23.4 ps before any of
this round's changes could act (they start at global routing). The clock
spread's growth (the latest ``clk_core`` sink 15.5 ps later) is not traced.

Next
----

- The partition's power and IR: ``tool:`` rows, and with them ``levels``.
- The top's ``sdc`` row.
- The gap between a session's incremental routes and a fresh routing of the
  same placement (10 to 39 ps at the top, none at the partition).
- The top's ``clk_core`` spread (84.3 ps against 67.2 ps) and the port
  registers (43.2 ps of 47.15 ps).
