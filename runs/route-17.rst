route-17: shift mode clocked through the gates, test controls buffered at their ports
======================================================================================

``route-17`` is the build of commit ``8768fc0`` in the build folder of
``route-16``: one ``make signoff NUM_THREADS=12`` that rebuilt the partition
from placement and the top from its power grid. A first ``make signoff`` on
``0b511d0`` (below, "first attempt") stopped in the top's ECO, and its
partition sign-off showed the unbuffered ``test_mode`` port, which
``8768fc0`` fixes at placement. The top's sign-off and the own checks were
started by hand once the top's finish ended, with the commands that
``make signoff`` runs: make skips them when the partition's run fails, and it
failed on its ``record`` row alone (see Sign-off). ``bd4912f`` changed the scan
shift check after the build (below); it reads no stage's input.

Shift mode: the gates' test pin left to the timer
--------------------------------------------------

``route-16`` found that the shift SDCs' case analysis on ``test_mode`` held
every clock gate's ``SE`` at 1, and that OpenSTA then disables the gate's
``CLK`` to ``GCLK`` arc ("CLK GCLK constant SE=1"), so that the gated
registers saw falling edges only. ``0b511d0`` changes both shift SDCs:

- Top: case analysis 1 on the six clock muxes' select pins
  (``u_top_clocks.u_mux_*.u_mux/B2`` and the select inverters' inputs)
  instead of the ``test_mode`` port. The port's other loads are the six gates'
  ``SE`` pins and the four partitions' ``test_mode`` pins.
- Partition: no case analysis on ``test_mode``, whose only load is the root
  gate's ``SE``.
- At both levels ``test_mode`` is then a static input: ``set_max_delay 943
  -ignore_clock_latency`` from the port and ``set_false_path -hold``, each
  with its reason. Sign-off's ``constrained`` check notes it as "timed by
  set_max_delay alone"; OpenSTA's ``check_setup`` lists the gates' ``SE``
  pins as unconstrained endpoints, while the flat check's reports time them
  by the bound (``test_mode`` to ``u_top_clocks.gate_test3.u_icg/SE``, +547 ps
  at FF).

Register clock pins with a rising edge in shift mode at SS, the flow's STA
(``openroad``) on ``route-16``'s final databases, outside make:

============================================  =================  =================
Session                                       committed SDC      ``0b511d0``
============================================  =================  =================
top on the views                              1,446 of 5,380     5,380 of 5,380
partition                                     1,714 of 4,383     4,383 of 4,383
flat (``scripts/flat_timing``)                4,542 of 22,900    22,900 of 22,900
============================================  =================  =================

On ``route-17``'s top, the same session times 13,991 endpoints in shift mode
at SS with the new SDC and 3,817 with ``13daf0d``'s; none that the old SDC
timed goes untimed.

Before building, sign-off's ``sdc``, ``constrained``, ``exceptions`` and
``slack`` checks ran with the new SDCs on ``route-16``'s layout (``--only``,
own output folders): all passed at both levels, ``sdc`` at the top only open on
its ``tool:`` row, top setup +1.7 ps and hold +3.7 ps as before.

``route-16``'s record gave shift hold at FF of -1.4 and -0.4 ps on
``host_row[57]_reg/D`` and ``host_row[58]_reg/D`` for a probe of this SDC.
That probe's FF session read the SS SPEF; the sign-off's ``slack`` on the same
layout with the same SDC passes.

With every register clocked in shift mode, the sign-off's effective SDCs pick
the same port reference registers in shift mode as in func mode
(``u_lane3.ram_write_data[122]_reg`` at SS, ``u_lane3.read_mask[25]_reg`` at
FF, for ``scan_clk``), and the flat check's picks equal them.

The flat check's shift-mode crossings
-------------------------------------

On ``route-16``'s layout with the new SDCs the flat check then failed shift
setup by -2,394 ps at SS: ``scan_in[7]`` into
``u_channel3/u_record_fifo.u_write_sync.data_in[5]_reg/SI`` and the other
three channel chains in and out. Flat, the check applies each partition's
crossing exceptions (``set_max_delay 943 -ignore_clock_latency`` between its
core and channel clocks) between ``scan_clk`` and each copy's
``scan_clk_ch<c>``, and those caught the top's chain ports, which the top
budgets on ``scan_clk`` at 2,000 ps. The top has no ``scan_clk_ch`` and times
those ports into the partitions' pins at the scan period; a top port lies in
no partition's scope. ``8768fc0`` applies the exceptions in shift mode between
registers only: the core trees' registers and each copy's channel-tree
registers. OpenSTA's ``all_registers -clock scan_clk`` returns all 22,900
registers, those of the generated clocks too, so the core set is ``scan_clk``'s
registers less those of every other clock (a first version without that put
a channel-tree path under the core period bound, seen in its report as
``result_key[15]_reg`` to ``remove_hit_reg/D`` in the path delay group).
On ``route-16``'s layout the check then passed both modes at SS and FF (shift
setup +233.5 ps, hold +3.7 ps at FF).

First attempt
-------------

``make signoff`` on ``0b511d0``: the partition's stages were unchanged, and its
sign-off ran beside the top's build. The top's global routing repaired shift
hold from -16.7 ps to +8.9 ps with 40 hold buffers (func: -10.5 to +21.1 ps,
88 hold buffers). Routed: setup -12.0 ps, hold -0.2 ps, 22 slew violations.
The ECO stopped at the setup repair's first move:

::

    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -11.995 | -9300.3 | -12.0 | 9 | host_row\[10\]_reg/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Two scratch sessions of the ECO's first round on that routed database, 6
threads each: the committed script stopped the same way; with
``-skip_buffer_removal`` the setup repair went from -12.0 to +15.3 ps by three
threshold-voltage swaps, hold from -0.2 to +6.0 ps with three buffers, and the
round went on to route (stopped there, since the result was known).
``8768fc0`` removes no buffer in the ECO's setup repair.

The partition's sign-off in that attempt failed ``electrical``:

::

    FAIL  electrical   18 of 19 items passed, 98 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

While case analysis held it constant the port was not judged. A scratch
session on the partition's stitched database showed the cause: with the case
set, ``buffer_ports`` buffered 361 inputs and passed over ``test_mode`` and
``scan_en``; lifted first, it buffered 363. ``8768fc0`` lifts the case before
``buffer_ports`` at placement, at both levels, so both levels rebuilt.

Partition
---------

- Placement: 363 input and 399 output buffers; setup +82.9 ps.
- Clock tree (59 s): 1,332 hold buffers, setup +8.7 ps, hold +4.0 ps.
- Global routing (98 s): -12.3 ps before repair, +11.9 ps and +5.2 ps after.
- Routing (645 s): 8,640, 1,192, 955, 21, 1 and 0 violations.
- ECO: routed +31.3 ps, hold -3.9 ps; one round of 66 cells, routed at the
  first attempt: +31.8 ps, hold +3.1 ps; the second round found nothing.
- 24,733 cells (``route-16``: 24,711).

Top build
---------

- Rebuilt from the power grid (the floorplan ran again on the new views and
  wrote the same database).
- Clock tree (226 s).
- Global routing (273 s): -30.9 ps before repair, +10.8 ps and +9.9 ps after
  (103 hold buffers); shift hold -4.9 ps before its repair, +8.8 ps after (74
  hold buffers).
- Routing (1,380 s): 11,782, 1,684, 1,234, 28, 8, 8, 1, 1 and 0 violations;
  setup -73.2 ps in the flow, hold -1.6 ps, 24 slew violations.
- ECO (903 s): round 1 repaired 30 slew violations with 34 buffers, setup
  -73.2 to +8.8 ps by six threshold-voltage swaps (worst endpoint before:
  ``host_col[15]_reg/D``) and hold with 16 buffers; 59 new or resized cells,
  5,341 nets routed again at the first attempt; +8.5 ps and +6.3 ps after
  routing, no slew or capacitance violation. Round 2 found nothing.
- 39,144 cells (``route-16``: 38,920). Buffers by purpose, counted by
  instance name in ``final.v``:

====================================  ===========  ===========
Buffers and delay cells (top)         route-16     route-17
====================================  ===========  ===========
trunk (``clock_trunk_*`` and kin)      36           36
tree (``clkbuf_*``, ``clkload*``)     352          349
leaf copies                           6            6
balance (``clock_balance_*``)         368          378
hold (``hold*``)                      2,538        2,703
port (``input*``, ``output*``)        3,473        3,475
repair (the rest)                     7,341        7,381
====================================  ===========  ===========

The two new port buffers are ``test_mode``'s and ``scan_en``'s. The hold
buffers rose by 165. This build's global routing added 103 (func) and 74
(shift); the first attempt's, on ``route-16``'s clock tree and the new SDCs,
added 88 and 40.

Global routing to routing took 84 ps of setup at the top (+10.8 to
-73.2 ps); ``route-16`` lost 24 ps. The ECO repaired the slew violations
first and then needed six swaps for setup; which wires cost the 84 ps was not
traced.

Sign-off
--------

Partition, in ``make signoff``:

::

    SIGNOFF FAIL ppr_channel (not signed off): 26 passed; failed: record; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=3740.7 wire_length_um=1.3267e+05 period_ns=0.943 setup_slack_ns=0.03483 hold_slack_ns=0.005012 timed_endpoints=18549 exceptions=17 excepted_endpoints=134 ...

- ``electrical`` passes (``test_mode`` now has its input buffer).
- ``record`` failed on the exceptions that ``0b511d0`` adds (17 against 16
  recorded, 134 excepted endpoints against 132). A record run of the checks
  that give the figures (``--record --only
  bench,size,placement,routing,slack,exceptions``, as ``make record`` ran
  them) renewed the rows, and a run of those checks with ``record`` then
  passed it (17 of 17).
- ``power`` and ``ir`` stop on the locked ``macro_mw`` of 0.0 again (``tool:``
  rows).

Top, started by hand after the top's finish:

::

    SIGNOFF FAIL dampier_ppr (not signed off): 27 passed; failed: record; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults
    figures: ... cell_area_um2=5111.1 wire_length_um=5.9352e+05 power_mw=29.861 period_ns=0.943 setup_slack_ns=0.004645 hold_slack_ns=0.00622 timed_endpoints=28996 exceptions=19 excepted_endpoints=1354 max_delays_ns=1.413

- ``slack`` passes at every corner in both modes: setup +4.6 ps
  (``host_ch2_row[12]`` to ``host_row[52]_reg/D``, func SS), hold +6.2 ps
  (``u_return_bus.middle_data[25]_reg`` to ``middle_data[469]_reg/SI``, FF,
  both modes).
- ``clocks`` passes: clock-pin slew 48.1 ps at TT, port registers within
  40.1 ps of the mean at SS (limit 47.15 ps).
- ``electrical``, ``constrained``, ``exceptions``, ``routing``, ``drc``,
  ``lvs``, ``power`` (29.86 mW) and ``ir`` (0.48% and 0.49%) pass.
- ``record`` failed on the two exceptions that ``0b511d0`` adds (19 against
  17), their endpoints (1,354 against 1,326) and the timed endpoints (28,996
  against 30,010). The top's record run of the same six checks wrote 30,010
  timed endpoints again, while this whole run, like ``route-16``'s (28,982),
  counts about 1,000 fewer, so the next whole run would fail on that row
  again. ``make record`` now runs each level's whole sign-off with
  ``--record``, as the release run is whole; both levels' rows come from such
  runs (Record runs, below).
- ``sdc`` (the channel clocks' port budgets) and ``levels`` stay open on
  their ``tool:`` rows.

Record runs
-----------

Each level's whole sign-off with ``--record`` on the same build, which wrote
both levels' rows of ``runs/signoff.csv``:

::

    SIGNOFF OPEN ppr_channel (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN dampier_ppr (not signed off): 27 passed; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's row of timed endpoints is now 28,996, the whole run's figure.

Whole runs on the same build after the record runs, which compare against
those rows:

::

    SIGNOFF OPEN dampier_ppr (not signed off): 28 passed; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passes at both levels (20 of 20 and 19 of 19). The partition's run
was started by a ``make -n signoff`` meant as a dry run: make still runs
every recipe line that names ``$(MAKE)``, and that line starts the
partition's sign-off. The run went to its end; the top's sign-off that the
same line then started was stopped. A second whole partition run
(``--out build/signoff/check17-ppr_channel``), at the same time as the others
and the CI run, lost its routing check's ``openroad`` to the kernel's
out-of-memory killer (exit -9, ``dmesg``: "Out of memory: Killed process
29880 (openroad.bin)"). Its other checks matched, with ``record`` 19 of 19, and
it is not counted.

``make signoff`` now starts the top's sign-off whenever the top is built, so
a partition run that fails does not leave the top without one (in this
build it had failed on its ``record`` row alone).

Own checks
----------

======================  =====================================================
Check                   Result
======================  =====================================================
flat timing             PASS, both modes at SS and FF: func setup +4.6 ps at
                        SS, hold +5.8 ps at FF; shift setup +301.1 ps at SS,
                        hold +6.2 ps at FF; every register clock pin has its
                        rising edge
clock table             PASS, 30 rows; ``clk_core`` 433.9 to 512.8 ps at SS,
                        skew 78.9 ps, 42.1 ps at FF; ``clk_ch`` skew 27.5 ps
scan shift              PASS, both levels (the top's ten chains, 22,863 flops
                        and 4 lockup latches), after ``bd4912f``
gated share             PASS, 69.2%
SLVT share              PASS, 0%
utilization             PASS, 54.5% and 49.5%
floorplan               PASS, both levels
IR stand-in             FAIL (listed miss): 0.826% and 0.843% against 0.8%
======================  =====================================================

The scan shift check first failed both levels: it read the shift SDC's case
analysis on the ``test_mode`` and ``scan_en`` ports and required both at 1.
``bd4912f`` takes shift mode as ``test_mode`` at 1, as the integration notes
define it, and reads only ``scan_en``'s case from the SDC (a case on the
``test_mode`` port may only agree); a bad input that holds ``scan_en`` at 0
fails it (``tests/cases/scan_shift_unheld.sdc``). The check then passed both
levels on this build.

Next
----

- The partition's power and IR: ``tool:`` rows; the stand-in stays a listed
  miss.
- Global routing to routing at the top: 84 ps of setup lost on the host
  inputs; find which wires detour or change layer.
- The host inputs' hold cells (``route-16``, Next) are still not traced.
