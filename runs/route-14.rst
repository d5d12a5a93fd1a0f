route-14: the top's ECO with 6 ps of hold margin, and the core clock pin budget
===============================================================================

``route-14`` is ``make signoff NUM_THREADS=10`` on commit ``ae69a3e`` in
``route-13``'s build folder. The only change built is the top's ECO hold
margin (``eco_hold_margin`` 6 ps instead of 3 ps, ``flow/dampier_ppr.cfg.tcl``):
a hand run of ``route-13``'s second round had left a path repaired to
+3 ps or more at -0.6 ps once routed and extracted. The partition's stages
and the top's up to routing found their inputs unchanged; the top's ECO
stage ran from its first round, with ``flow/eco.tcl`` of ``9b39f9b``
(placement estimates under the SPEF) built for the first time.

The top's ECO failed in its second round, so ``make signoff`` ended before
the top's finish stage and sign-off (``make: *** [Makefile:228: signoff]
Error 1``). No level has a new sign-off from this build except the
partition's, which repeated ``route-13``'s.

Partition
---------

Unchanged since ``route-13``. Its sign-off ran again beside the top's ECO
and read the same: ``SIGNOFF OPEN ppr_channel (not signed off): 27 passed;
open: power, ir``, setup +33.4 ps, hold +4.0 ps. The ``tool:`` rows for
power and IR stop on the same refusal of the locked ``macro_mw`` of 0.0.

Top: ECO round 1
----------------

On the routed top (setup -14.2 ps, hold -6.5 ps, 31 slew violations, as in
``route-13``), the repair with placement estimates found 34 slew violations
(35 buffers, 2 resized), one setup endpoint (one buffer removed, one cell
resized) and seven hold endpoints (five hold buffers): 45 new or resized
cells and 3,874 nets to route again.

Its routing stopped on pins without an access point three times, each at
the start of the router's third iteration, each on a scan flop that the ECO
had not touched, the first and the last the same as in ``route-13``:

::

    [ERROR DRT-1231] Pin u_repair_scheduler.summary\[25\]_reg/SI does not have access point
    ECO: round 1, attempt 2: 74 nets around 1 pins without access routed again
    [ERROR DRT-1231] Pin u_lane1.ram_write_data\[30\]_reg/SI does not have access point
    ECO: round 1, attempt 3: 145 nets around 2 pins without access routed again
    [ERROR DRT-1231] Pin u_lane3.compute_key\[6\]_reg/SE does not have access point
    ECO: round 1, attempt 4: every net is routed again

Each stopped attempt cost two whole-die iterations (14 to 23 minutes each
at 10 threads, with a 4-thread partition probe beside them). The fourth
attempt, every net routed again from the global routes, routed clean in
59 minutes (11,346, 1,766, 1,347, 41, 4, 3, 3 and 0 violations), and read:

::

    eco: worst setup slack -9.3 ps, total negative slack -64.6 ps, worst hold slack -1.0 ps
    ECO: slew violations 33, capacitance violations 0 after routing

Routing every net again throws away the route stage's result and its
timing: ``route-13``'s third attempt, which rerouted 143 nets around the
two pins and not the whole die, read +10.6 ps and 11 slew violations. The
access-point stops are the same pins from one build to the next; the
OpenROAD tracker has the same symptom as a detailed-router fault in
incremental pin access (The-OpenROAD-Project/OpenROAD issue 6344, "Pin ...
does not have access point" after pin access found one).

Top: ECO round 2
----------------

The second round repaired 33 slew violations (33 buffers), one setup and
one hold endpoint: 33 cells, 3,613 nets to route again. Its router ended
after three iterations (4,428, 278 and 180 violations) on a different
fault, which the stage did not expect:

::

    Error: net18130 1 pin not visited #guides = 12
    Error: checkConnectivity break, net net18130
    [ERROR DRT-0206] checkConnectivity error.
    Error: eco.tcl, 114 the detailed router stopped (DRT-0206)
    ECO: round 2 failed with status 1

``net18130`` is driven by the input buffer ``input18131``. The stage routed
a round again only after ``DRT-1231``, so this stop ended it.

After this build ``flow/eco_common.tcl`` records a net that the router
leaves open as ``net NAME``, and ``flow/eco_route.tcl`` routes such a round
again in a fresh session around that net's cells, as it does around a pin
without access. A probe ran that session by hand on a scratch copy of this
round's placed database (``eco2.unrouted.odb``, 8 threads, outside make);
its result is under "Probe: round 2 routed again" below.

Probe: round 2 routed again
---------------------------

``flow/eco_route.tcl`` with the change above (``ECO_ROUND=2``, the access
file holding ``net net18130``) on the scratch copy, outside make:

::

    ECO: round 2, attempt 2: 97 nets around 2 pins without access routed again   (45 minutes)
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco2: worst setup slack 9.6 ps, total negative slack 0.0 ps, worst hold slack 4.9 ps
    ECO: slew violations 0, capacitance violations 0 after routing

The two pins are the net's driver and its load. With the 6 ps hold margin
the round's result meets setup, hold and slew in the flow (+9.6 ps,
+4.9 ps, no slew violation). This database is not make's and was not
finished or signed off; the next build runs the same scripts under make.

Core clock pin budget (partition, scratch)
------------------------------------------

``route-13``'s flat timing read -0.8 ps of hold at FF inside each partition,
from the record FIFO's ``read_pointer`` to its register file's ``raddr_in``,
a ``clk_core`` to ``clk_core_test`` path that the partition's own sign-off
meets at +4.8 ps. The flat path, read again on the same hand-finished
database (OpenSTA, one corner a session):

::

      15.8  151.5 ^ clock_trunk_tap0/Y (BUFx12_ASAP7_75t_L)          launch, early
      23.0  208.9 ^ u_channel0/clkbuf_0_clk_core/Y (BUFx12_ASAP7_75t_L)
      17.8  172.1 ^ clock_trunk_tap0/Y (BUFx12_ASAP7_75t_L)          capture, late
      24.9  237.0 ^ u_channel0/clkbuf_0_clk_core_test/Y (BUFx12_ASAP7_75t_L)
     -20.6  305.6   clock reconvergence pessimism
             -0.8   slack (VIOLATED)

From the common trunk buffer to the partition's pins the top's cells take
34.4 ps early to ``clk_core`` and 40.0 ps late to ``clk_core_test`` at FF
(5.6 ps), 65.2 ps and 76.0 ps at SS (10.8 ps). Without derates the two pins
arrive within 1 ps of each other, so the top's balancing holds; the
partition's constraints treat both pins as ideal, and the OCV past the
common point and the gate branch's lag fall on no budget. That is the whole
difference between the partition's +4.8 ps and the flat -0.8 ps.

Committed after this build (``07a206d``): the partition's functional
constraints give the crossings between ``clk_core`` and ``clk_core_test``
12 ps more uncertainty in both directions (setup 40 ps, hold 20 ps), with the
derivation in ``doc/budgets.rst`` (Core clock pins). Judged outside make on a
scratch copy of ``route-13``'s placed partition (``flow/cts.tcl`` onward,
4 threads, the changed SDC given as ``FUNC_SDC``):

======================  ===================  ===================
Stage (flow)            route-13             budget, scratch
======================  ===================  ===================
clock tree              +36.6 ps, +4.9 ps    +5.8 ps, +4.9 ps
hold buffers at CTS     1,302                1,338
global routing,         +18.1 ps, +5.0 ps    +10.9 ps, +5.0 ps
repaired
routed, extracted       +32.6 ps, +1.8 ps    +31.9 ps, -3.9 ps
ECO                     nothing to repair    4 hold buffers,
                                             +29.5 ps, +3.3 ps
======================  ===================  ===================

Setup at SS and hold at FF, with the budget in the scratch run. The setup
loss at the clock tree is one hold buffer on ``rec_ready``'s input buffer
output, which also feeds the record FIFO's read pointer (the worst setup
path in both runs); global routing's repair recovers most of it. The routed
hold misses were the budgeted paths themselves (``read_pointer[5]`` and
``[3]`` to ``raddr_in``, 20 ps of inter-clock uncertainty), which the ECO
repaired. The ECO's router stopped once with ``DRT-1231`` on
``u_channel_tap.u_merge_buffer.above_key[147]_reg/SI`` (the pin of
``route-10``) and routed clean in a fresh session. An earlier scratch run
with 8 ps (hold 16 ps, setup 36 ps) had the same figures at global routing
(+10.9 ps, +5.0 ps), with 1,322 hold buffers at CTS; the SS figure (10.8 ps)
asked for 12.

No build has used the budget: it changes the partition from placement on,
and so the top from its floorplan. It is not yet judged flat.

Own checks
----------

None ran: ``make signoff`` runs them beside the top's sign-off, which this
build did not reach.

Next
----

- Build both levels with the clock pin budget (about five hours at 12
  threads: the partition from placement, the top from its floorplan) and
  measure flat timing and the clock table on a top that make built.
- The top's ECO: each ``DRT-1231`` stop costs a whole-die routing attempt,
  and the last resort (every net routed again) costs the routed timing
  (-9.3 ps). The stops are the same pins in every build.
