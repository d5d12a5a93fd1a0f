route-18: the partition's grid from its hot spots, shift-mode hold beside the functional mode
=============================================================================================

``route-18`` is the build of commit ``d2bfdce``: the partition rebuilt from its
power grid and the top from its floorplan on the new views, in the build
folder of ``route-17``. It changes three things, each traced below to its
cause on ``route-17``'s databases first:

- The partition's M5 straps stand a pair every 1.35 um instead of 2.7 um, so
  the IR stand-in passes.
- The top's shift-mode hold repair at global routing runs with the
  functional mode loaded beside it, so that no shift hold buffer breaks a
  functional path's setup. This was the top's "84 ps lost between global
  routing and routing" in ``route-17``.
- A last ECO round at the top repairs shift-mode hold on the routed and
  extracted wires, with both modes loaded.

The partition's IR drop
-----------------------

``scripts/ir_drop`` on ``route-17``'s partition read 0.826% (VDD) and 0.843%
(VSS) against 0.8%. Its drop map (``scripts/drop_map``, the largest drop of
the pins in each 0.54 um pixel, red at the limit, white above it):

.. image:: ppr_channel_drop_route-17.png

Most of the core stays under 1 mV. The misses are two small spots on the M1
rails, south of the read-address register file (``_27727_``, x 53 um, y
8.6 um) and at the east edge (``_21035_``, x 94 um, y 8.9 um). The cells
there are the compare unit's adder trees (``XNOR2x2``, ``XOR2x2``,
``MAJx2``), which draw the most power of any cells in the partition at this
check's activity (up to 80.5 uW each, against 23.6 uW for a ``BUFx12`` clock
leaf; a scratch session's ``sta::instance_power`` at the check's input
activity of 0.1, propagated by OpenSTA). The drop is
local, in the rails and the M2 to M5 via stacks between two straps, not in
the M5 and M6 mesh: the average drop is 0.32 mV.

Two scratch sessions on ``route-17``'s routed database, each grid rebuilt by
``flow/pdn.tcl`` with its straps and vias removed first, then the stand-in:

==========================  ==============  ==============  ================
M5 pitch (a pair every)     VDD             VSS             worst point
==========================  ==============  ==============  ================
2.7 um (``route-17``)       0.826%          0.843%          the adder trees
1.35 um                     0.515%          0.510%          the register file's pin
==========================  ==============  ==============  ================

The first row equals the check on the committed database, so the rebuilt
grid is the one the flow makes. The same session with each register file
set to the specification's 1 mW for IR analysis (``set_pdnsim_inst_power``)
gave 0.83% and 0.84% again, so the register files do not set the drop.

``flow/ppr_channel.cfg.tcl`` sets the M5 pitch to 1.35 um. At global routing
M5 is 11.1% used (``route-17``: 7.3%), M3 46.3% (43.5%), with no overflow;
detailed routing took 1,064 s (645 s) over 9,854, 1,891, 1,655, 77, 12, 11
and 0 violations.

The routed partition's stand-in:

.. image:: ppr_channel_drop_route-18.png

``scripts/ir_drop`` on ``route-18``'s partition (in ``make signoff``'s own
checks, run by hand, below): 0.514% (VDD) and 0.498% (VSS), the worst at the
read-address register file's supply pins, at its Liberty power of 5.53 mW
(the specification assumes 1 mW per two-clock macro for IR). The adder
trees' spots read 2.96 mV (``_21169_``, VDD) and 3.10 mV (``_27615_``, VSS),
against 5.78 and 5.90 mV before. Sign-off's own ``ir`` and ``power`` checks still stop
on the locked ``macro_mw`` of 0.0 (``tool:`` rows, tried again with
``--only power,ir`` on ``route-17``'s partition at the start of this round
and in the runs below: the same refusal, 326 s into the run).

The top's drop in sign-off (``ir``, record run below), from its
``ir/NET.voltage.csv`` (red at 1.2%):

.. image:: dampier_ppr_drop_route-18.png

0.489% (VDD) at ``clkbuf_leaf_9_clock_trunk_leaves0_net`` (3.9, 101.0 um)
and 0.493% (VSS) at the east edge's leaf. The top's worst plus the
partition's stand-in stays under 2% on each rail (1.00% and 0.99%).

Shift-mode hold beside the functional mode
------------------------------------------

``route-17``'s top read setup +10.8 ps after the repair at global routing
and -73.2 ps after routing; the record called it 84 ps lost to routing and
did not trace it. The loss lies mostly in the stage itself. The global
routing stage runs two sessions: ``flow/groute.tcl`` repairs the functional
mode and reports its setup (the +10.8 ps), and ``flow/shift_hold.tcl`` then
repaired shift-mode hold alone, with the shift SDC loaded, and reported
setup in shift mode only (10 ns period). Scratch sessions on
``route-17``'s databases at SS, one corner loaded:

==========================================  ==============================
Session                                     ``host_ch0_col[15]`` to ``host_col[15]_reg/D``
==========================================  ==============================
``groute.odb``, global-route estimates      -58.1 ps
``route.odb``, extracted (``route.spef``)   -73.2 ps
==========================================  ==============================

The path is the input port, ``hold25092`` (``HB4xp67``, 110.0 ps),
``hold22350`` (120.6 ps), the port buffer ``input18195`` (42.4 ps) and
``hold22351`` (107.3 ps). ``hold25092`` is the highest-numbered cell on it,
one of the 74 that the shift-mode repair inserted. So about 69 ps of the 84
came from that repair, which could not see the functional setup, and 15 ps
from the estimates: extracted, the capture register's clock arrives 38.9 ps
earlier (412.3 against 451.2 ps) and the launch reference 19.5 ps earlier
(493.5 against 513.0 ps). The capture register is 81 ps before the reference
at SS, and after it at FF by 30 ps in func and 48 ps in shift mode. Hold on
the same path, extracted at FF: +93.8 ps in func and +76.0 ps in shift mode,
so one of the three delay cells (about 36 ps each at FF) was more than the
path needed.

``flow/shift_hold.tcl`` now repairs with both modes loaded as four scenes
(OpenSTA's modes: func and shift at SS and FF), so that the resizer's hold
repair keeps functional setup (``-setup_margin``, the setup repair's 20 ps).
Read into a second mode, the shift SDC stops at its first budget: the
sign-off helper's ``at_mean_arrival`` refuses "scan_in[1] already has an
input delay with a reference pin, which OpenSTA can't replace or unset",
seeing the functional mode's budgets. ``flow/mode_sdc.tcl`` therefore writes
each mode's constraints in a session of its own (``write_sdc``, every budget
with its reference pin), and the four-scene session reads the written files.

Trials, each from a global routing stage's functional repair, then the new
session and then the route stage's own global routing (scratch sessions;
"func SS" is functional setup at SS and "shift FF" shift-mode hold at FF in
the four-scene session, on global-route estimates):

.. list-table::
   :header-rows: 1

   * - Trial
     - hold cells added
     - func SS
     - shift FF
     - route stage's global routing
   * - ``route-17``'s clock tree, margin 10 ps
     - not counted
     - +6.3 to -14.2 ps
     - -5.6 to +2.6 ps
     - not run
   * - ``route-18``'s clock tree, functional repair only
     - 0
     - -5.3 ps
     - -14.0 ps
     - passes
   * - ``route-18``'s, margin 10 ps (first build)
     - 181
     - -5.3 ps
     - -8.1 ps
     - stops, ``GRT-0116``
   * - ``route-18``'s, margin 5 ps
     - 91
     - -5.3 ps
     - +4.8 ps
     - passes
   * - ``route-18``'s, margin 10 ps, delay cells padded by a site
     - 181
     - -64.1 ps
     - +3.1 ps
     - passes

On ``route-17``'s clock tree the repair's summary counted 2 cells resized and
2 buffers, and functional setup fell from +6.3 to -14.2 ps at
``ret_in_data[444]`` into ``u_return_bus.middle_data[444]_reg/D``, where a
hold cell drives 9.9 fF at 181 ps of slew after legalization; that path was
not traced further. In this OpenSTA the repair's summary table counts
nothing in a session with several modes (0 buffers where the cell count rose
by 181), so the table above counts cells from the database.

``route-18``'s clock tree needs more shift-mode hold than ``route-17``'s
(-14.0 ps at FF before the repair, 182 endpoints within the 10 ps margin,
against -4.9 ps and 74): the worst, ``host_ch1_row[17]`` into
``host_row[37]_reg/D``, has its capture clock 62.4 ps after the reference at
FF. In the first build with a 10 ps margin, the repair put 181 ``HB4xp67`` at
the return bus inputs on the west edge, and the route stage's global routing
stopped:

::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Four gcells at x 3.99 to 4.56 um, y 95.8 to 100.3 um, each one track over
(horizontal). An 8 by 8 um window there holds 189 ``HB4xp67``, 17 port
buffers and the return bus's input registers. The margin is now 5 ps
(``flow/dampier_ppr.cfg.tcl``). Padding the delay cells moved those already
placed and cost 59 ps of functional setup, so it was left out.

A smaller margin at global routing leaves the rest to the routed wires. On
``route-17``, shift-mode hold at FF read routed and extracted against the
global-route estimates (2,852 endpoints within 60 ps, scratch sessions): the
difference has a median of -0.5 ps, a tenth below -2.2 ps, a worst of
-14.8 ps and a best of +8.2 ps; on the 236 return-bus and host endpoints its
worst is -5.9 ps. So the ECO gets a last round at the top,
``flow/eco_shift.tcl``, after the functional rounds of ``flow/eco.sh``: both
modes as four scenes on the ECO's database and its SPEF, with constraints
that ``flow/write_mode_sdc.tcl`` writes from that database after reading the
SPEF (as sign-off reads it), a hold repair to the ECO's hold margin (6 ps)
that keeps functional setup at the ECO's setup margin (5 ps), and the
changed cells' nets routed again as in the other rounds. Tried first on
``route-17``'s final ECO database: the four-scene session read func setup
+4.6 ps at ``host_row[52]_reg/D`` and hold +6.3 ps at FF, as that build's
sign-off did (+4.6 and +6.2 ps); extraction, ``write_spef`` and the stage
report ran in it.

Partition
---------

- Rebuilt from the power grid (the grid stage took 25 s): global placement
  +106.5 ps, placement +62.1 ps, clock tree (77 s) +36.3 ps and hold
  +5.0 ps.
- Global routing (163 s): +16.6 ps before repair, +16.5 ps and +5.0 ps
  after (``route-17``: +11.9 ps and +5.2 ps). Usage M2 49.2%, M3 46.3%, M4
  22.3%, M5 11.1%, M6 5.1%, no overflow.
- Routing (1,064 s): 9,854, 1,891, 1,655, 77, 12, 11 and 0 violations;
  setup +36.6 ps, hold -2.4 ps.
- ECO (578 s): round 1 changed 37 cells and routed 1,613 nets again, to
  +37.0 ps and +5.8 ps; round 2 found nothing.
- 24,742 cells (``route-17``: 24,733).

Top build
---------

- Rebuilt from the floorplan on the new views: placement +23.4 ps; clock
  tree (316 s) +0.1 ps, hold +6.4 ps.
- Global routing (414 s, the stage's four sessions): the functional repair
  to +20.3 ps and +0.7 ps (97 slew buffers, one hold buffer); the four-scene
  session then read func setup -5.3 ps at SS (``u_lane0.ram_address[3]_reg/D``)
  and shift hold -14.0 ps at FF, and its repair added 91 hold cells: func
  SS -5.3 ps, shift FF +4.8 ps, func FF hold +5.0 ps.
- Routing (1,626 s): 12,196, 1,824, 1,190, 26, 6, 2, 2 and 0 violations;
  setup -17.8 ps in the flow's session, hold +1.7 ps, 18 slew violations.
  ``route-17`` lost 84 ps here; this build 38 ps against the flow's own
  +20.3 ps and 12.5 ps against the four-scene session's -5.3 ps.
- ECO (1,800 s): round 1 repaired the 18 slew violations and setup with 46
  new or resized cells and routed 3,955 nets again: +10.7 ps, hold +5.3 ps.
  Round 2 found nothing. The shift round read func setup +8.1 ps at SS and
  shift hold +2.6 ps at FF (``host_row[40]_reg/D``), changed 5 cells, routed
  95 nets again (44 violations, then 0), and ended at func setup +6.8 ps,
  hold +5.3 ps in both modes at FF.
- 39,114 cells (``route-17``: 39,144).

Buffers by instance name in ``final.v``, both builds counted here the same
way (buffers, delay cells and inverters; this count puts 26 more cells under
"tree" than ``route-17``'s table did):

====================================  ===========  ===========
Cells (top)                           route-17     route-18
====================================  ===========  ===========
trunk (``clock_trunk_*`` and kin)     36           36
tree (``clkbuf_*``, ``clkload*``)     375          381
leaf copies (``clock_leaf_split*``)   6            8
balance (``clock_balance_*``)         378          407
hold (``hold*``)                      2,703        2,696
port (``input*``, ``output*``)        3,475        3,475
====================================  ===========  ===========

The shift-mode repair at global routing added 91 hold cells (``route-17``:
74), and the functional repair one (103).

Sign-off
--------

The flow ran in a work tree of the same commit, ``make signoff
NUM_THREADS=12`` and then, after the stops described above, ``make finish
LEVEL=dampier_ppr VIEWS_FROM=finish NUM_THREADS=10``; the build folder was
then linked into the main checkout, where ``make finish`` found every stage
unchanged. The partition's sign-off in that first ``make signoff`` (in the
work tree, where the ``lock`` check has no ``../shared`` to compare and is
N/A):

::

    SIGNOFF OPEN ppr_channel (not signed off): 26 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Record runs in the main checkout, each level's whole sign-off with
``--record`` (``make record``'s commands, run one after the other by hand):

::

    SIGNOFF OPEN dampier_ppr (not signed off): 27 passed; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=5105.5 wire_length_um=5.9149e+05 power_mw=29.947 period_ns=0.943 setup_slack_ns=0.006371 hold_slack_ns=0.005891 timed_endpoints=28996 exceptions=19 ...
    SIGNOFF OPEN ppr_channel (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=3746.1 wire_length_um=1.3279e+05 period_ns=0.943 setup_slack_ns=0.039716 hold_slack_ns=0.003263 timed_endpoints=18549 exceptions=17 ...

Top:

- ``slack`` passes at every corner in both modes: setup +6.4 ps
  (``host_ch2_row[1]`` to ``host_row[41]_reg/D``, func SS; ``route-17``:
  +4.6 ps), hold +5.9 ps (``u_return_bus.middle_data[7]_reg/QN`` to
  ``middle_data[4]_reg/SI``, FF, both modes; ``route-17``: +6.2 ps).
- ``clocks`` passes: clock-pin slew 39.5 ps at TT (48.1 ps), port registers
  within 34.3 ps of the mean at SS (40.1 ps; limit 47.15 ps).
- ``power`` 29.95 mW (29.86 mW) and ``ir`` 0.489% and 0.493% (0.48% and
  0.49%) pass, as do ``electrical``, ``constrained``, ``exceptions``,
  ``routing``, ``drc`` and ``lvs``.
- ``sdc`` stays open on its ``tool:`` row (the channel clocks' port budgets,
  -min now 229.9 ps), and ``levels`` follows the partition.

Partition: setup +39.7 ps (``rec_ready`` to
``u_record_fifo.read_pointer[5]_reg/D``; ``route-17``: +34.8 ps), hold
+3.3 ps (``scan_in[1]`` to ``u_record_fifo.u_write_sync.data_in[5]_reg/SI``,
FF, both modes; +5.0 ps), clock-pin slew 37.8 ps at TT; ``power`` and ``ir``
open on their ``tool:`` rows.

Whole runs on the same build after the record runs, both at once, which
compare against the new rows of ``runs/signoff.csv``:

::

    SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dampier_ppr (not signed off): 28 passed; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults

``record`` passes at both levels (19 of 19 and 20 of 20).

Own checks
----------

The own checks of ``make signoff``, run by hand in the main checkout with
its commands while the top's record run ran:

======================  =====================================================
Check                   Result
======================  =====================================================
flat timing             PASS, both modes at SS and FF: func setup +6.4 ps at
                        SS, hold +5.9 ps at FF; shift setup +288.0 ps at SS,
                        hold +5.9 ps at FF
clock table             PASS, 30 rows; ``clk_core`` 436.8 to 504.0 ps at SS,
                        skew 67.2 ps (``route-17``: 78.9 ps), 42.6 ps at FF;
                        ``clk_ch`` skew 28.3 ps
scan shift              PASS, both levels (the top's ten chains, 22,863 flops
                        and 4 lockup latches)
gated share             PASS, 69.2%
SLVT share              PASS, 0%
utilization             PASS, 54.5% and 49.5%
floorplan               PASS, both levels
IR stand-in             PASS, 0.514% and 0.498% against 0.8% (``route-17``:
                        0.826% and 0.843%)
======================  =====================================================

Every own check passes, for the first time since the IR stand-in was
written.

Next
----

- The partition's power and IR: ``tool:`` rows, and with them ``levels``.
- The top's ``sdc`` row.
- ``flow/eco_shift.tcl`` repeats the four-scene session of
  ``flow/shift_hold.tcl`` and the changed-cell routing of ``flow/eco.tcl``
  (``duplicates``: two pairs). They were left apart because both shared
  files were frozen while this build ran (a change to
  ``flow/eco_common.tcl`` or ``flow/common.tcl`` reruns the partition's
  stages); merge them at the next rebuild of both levels.
- The four-scene session reads functional setup up to 25 ps lower than
  ``flow/groute.tcl``'s own two-corner session on the same database
  (-5.3 ps against +20.3 ps), and the ECO's rounds 2.6 ps higher than the
  shift round (+10.7 against +8.1 ps); the written SDCs, the fresh global
  routes and the corner sessions are candidates, not traced.
- In a session with several modes the resizer's hold summary counts no
  buffers; counts come from the database.
