Runs
====

One row per run that decided something. Slack is setup at SS with 5% OCV and
the SDC's uncertainty, on ideal clocks before the clock tree and propagated
after it; routed figures are the flow's own, on extracted parasitics. Area is the
standard-cell area of the level without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``place-1``
     - ``ppr_channel``, ``MERGE_DEPTH`` 16
     - placement
     - +98.8
     - 0
     - not run
     - not run
     - not run
     - 20,063
     - 3,031 (synthesis)
   * - ``place-2``
     - ``dampier_ppr``
     - placement
     - +71.7
     - 0
     - not run
     - not run
     - not run
     - 34,579
     - 9,864 (synthesis)
   * - ``place-3``
     - ``ppr_channel``, ``MERGE_DEPTH`` 21
     - placement
     - +88.4
     - 0
     - not run
     - not run
     - not run
     - 22,474
     -
   * - ``place-4``
     - ``ppr_channel``, ``MERGE_DEPTH`` 20
     - placement
     - +76.1
     - 0
     - not run
     - not run
     - not run
     - 21,769
     -
   * - ``place-5``
     - ``dampier_ppr``, outline for 50%
     - placement
     - +0.5
     - 0
     - not run
     - not run
     - not run
     - 34,959
     -
   * - ``place-6``
     - ``ppr_channel``, ``MERGE_DEPTH`` 20
     - placement
     - +99.0
     - 0
     - not run
     - not run
     - not run
     - 22,339
     -
   * - ``route-1``
     - ``ppr_channel``, first route
     - GDS
     - -34.2
     - -190.4
     - +1.3
     - 0
     - 0
     - 25,202
     -
   * - ``route-2``
     - ``ppr_channel``, sign-off
     - GDS, full sign-off
     - -32.4
     - -201.4
     - +1.0
     - 0
     - 0
     - 25,649
     - 3,768 (cells)
   * - ``route-3``
     - ``dampier_ppr`` on ``route-2``
     - clock tree; global route overflows
     - -86.6
     - -3,015
     - -0.8
     - 32,124
     - not run
     - 49,979
     -
   * - ``cts-4``
     - ``dampier_ppr`` on ``route-3``'s placement, trials
     - clock tree and hold repair
     - -222.0 (no setup repair)
     -
     - +5.0 (delay cells)
     - not run
     - not run
     -
     -
   * - ``route-5``
     - ``ppr_channel`` on the RTL of 458bc8a, sign-off
     - GDS, full sign-off
     - +7.5
     - 0
     - +0.9
     - 0
     - 0
     - 25,221
     - 3,796 (cells)
   * - ``route-6``
     - ``dampier_ppr`` on ``route-5``, sign-off
     - GDS, full sign-off (stopped after the RTL proof)
     - -19.7
     - -56.8
     - -5.7
     - 0
     - 0
     - 42,923
     - 40,355 (with macros)
   * - ``route-7``
     - ``dampier_ppr`` on ``route-5``, from the clock tree, sign-off
     - GDS, full sign-off
     - -18.4
     - -55.1
     - -2.3
     - 0
     - 0
     - 43,953
     - 40,459 (with macros)
   * - ``cts-5``
     - ``dampier_ppr`` on ``route-7``'s placement, trunk trials
     - clock tree, global route
     - -70.9 (clock tree)
     - -73.9
     - -0.8
     - 0 (trial b)
     - not run
     - 42,550
     -
   * - ``route-8``
     - ``ppr_channel``, closure build, sign-off
     - GDS, full sign-off
     - +4.7
     - 0
     - +5.1
     - 0
     - 0 in the router; sign-off fails (ECO routing)
     - 24,861
     - 3,755
   * - ``route-9``
     - ``dampier_ppr``
     - routed, finish-stage extraction (no sign-off run)
     - -18.6
     - -267.5
     - -19.3
     - 0
     - 0 in the router; not signed off
     - 39,909
     -
   * - ``release-1.0``
     - ``ppr_channel``
     - signed off with the release bars (power and IR refused, ``tool:``)
     - +36.6
     - 0
     - +3.9
     - 0
     - 0
     - 24,624
     - 3,738
   * - ``release-1.0``
     - ``dampier_ppr``
     - signed off with the release bars (fails slack, electrical, clocks)
     - -153.2
     - -450.3
     - -35.4 (shift)
     - 0
     - 0
     - 39,066
     - 5,094

   * - ``route-10``
     - ``ppr_channel``
     - signed off without the release bars (fails electrical: 161.5 ps on 11 SE pins; power and IR refused, ``tool:``)
     - +38.3
     - 0
     - +4.1
     - 0
     - 0
     - not recorded
     - 3,738
   * - ``route-10``
     - ``dampier_ppr``
     - routed and streamed, ECO stage (sign-off cut off with the session)
     - +5.7
     - 0
     - +4.3
     - 0
     - 0 in the router
     - not recorded
     -

   * - ``route-11``
     - ``ppr_channel``
     - signed off without the release bars (only power and IR open, refused, ``tool:``)
     - +38.1
     - 0
     - +4.1
     - 0
     - 0
     - 24,629 (flow)
     - 3,738
   * - ``route-11``
     - ``dampier_ppr``
     - routed; the ECO routed every net again after ``DRT-1231`` and failed with 323 routing violations
     - -34.9 (routed)
     - -82.5
     - -6.5
     - 0
     - 0 in the router
     - 39,345 (flow)
     -
   * - ``route-12``
     - ``ppr_channel``
     - ``route-11``'s build, ECO run again (same result); signed off without the release bars (only power and IR open, refused, ``tool:``)
     - +38.1
     - 0
     - +4.1
     - 0
     - 0
     - 24,629 (flow)
     - 3,738
   * - ``route-12``
     - ``dampier_ppr``
     - ECO (first round routed again in a fresh session after ``DRT-1231``), finished and signed off without the release bars: slack and clocks pass; electrical (69 scan-enable pins), constrained, sdc (``tool:``), levels and record not
     - +16.0 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 39,408 (flow)
     - 5,131.5 (sign-off)
   * - ``route-13``
     - ``ppr_channel``
     - rebuilt from the clock tree (lockup latch one stage earlier, case lifted at global routing); ECO found nothing to repair; signed off without the release bars (only power and IR open, refused, ``tool:``)
     - +33.4
     - 0
     - +4.0
     - 0
     - 0
     - 24,633 (flow)
     - 3,739.6
   * - ``route-13``
     - ``dampier_ppr``
     - rebuilt from the floorplan; routed (-14.2 ps flow, 31 slew); ECO round 1 routed on its third attempt after two ``DRT-1231`` stops (+10.6 ps, -5.1 ps hold, 11 slew); round 2 stopped with ``RSZ-0074``; no sign-off
     - +10.6 (flow)
     - 0
     - -5.1 (flow)
     - 0
     - 0 (router)
     - 39,234 (flow)
     - not measured

   * - ``route-14``
     - ``dampier_ppr``
     - ECO only, hold margin 6 ps: round 1 routed on its fourth attempt (every net) after three ``DRT-1231`` stops (-9.3 ps, -1.0 ps hold, 33 slew); round 2 stopped with ``DRT-0206``; no sign-off. A fresh-session routing of round 2 outside make: +9.6 ps, +4.9 ps, 0 slew
     - -9.3 (flow)
     - 0
     - -1.0 (flow)
     - 0
     - 0 (router)
     - 39,228 (flow)
     - not measured

   * - ``route-15``
     - ``ppr_channel``
     - rebuilt from placement with the clock pin budget; ECO hold margin 6 ps (53 cells, one ``DRT-1231`` stop); sign-off OPEN, 27 passed, only the ``tool:`` rows open
     - +34.8 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 (router)
     - 24,711 (flow)
     - 3,738.9
   * - ``route-15``
     - ``dampier_ppr``
     - rebuilt from the floorplan; ECO routed each round at the first attempt (clock roots' rule off, rewired nets routed again, incremental routing started before the repair); sign-off FAIL, 23 passed (clock leaf slew, a stale pending row, record before the record run)
     - +11.1 (sign-off)
     - 0
     - +1.6 (sign-off)
     - 0
     - 0 (router)
     - 39,100 (flow)
     - 5,102.3
   * - ``route-16``
     - ``ppr_channel``
     - ECO with the current scripts (53 cells, routed at the first attempt); views written at the top's clock slew; sign-off OPEN, 27 passed, only the ``tool:`` rows open
     - +35.4 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 (router)
     - 24,711 (flow)
     - 3,738.9
   * - ``route-16``
     - ``dampier_ppr``
     - rebuilt from the floorplan on the new views, from the clock tree with leaf-buffer copies for macro pins and far sinks; ECO one round (40 cells); sign-off 25 passed, ``clocks`` and ``electrical`` pass, ``sdc`` and ``levels`` open on ``tool:`` rows
     - +1.7 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 (router)
     - 38,920 (flow)
     - 5,090.1
   * - ``route-17``
     - ``ppr_channel``
     - rebuilt from placement with ``test_mode`` and ``scan_en`` buffered at their ports and shift SDCs that leave the gate's test pin to the timer; ECO one round (66 cells); sign-off 26 passed, ``record`` failed on the new exceptions and passed after the record run, only the ``tool:`` rows open
     - +34.8 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0 (router)
     - 24,733 (flow)
     - 3,740.7
   * - ``route-17``
     - ``dampier_ppr``
     - rebuilt from the power grid; shift mode clocked through the gates; ECO one round (59 cells, setup -73.2 to +8.5 ps, no buffer removed); sign-off 27 passed, ``record`` as in the partition, ``sdc`` and ``levels`` open on their rows; flat timing passes both modes
     - +4.6 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 (router)
     - 39,144 (flow)
     - 5,111.1
   * - ``route-18``
     - ``ppr_channel``
     - rebuilt from the power grid with M5 straps a pair every 1.35 um; ECO one round (37 cells); sign-off 26 passed in its record run and 27 in the whole run after it (``record`` passes), only the ``tool:`` rows open; the IR stand-in passes (0.514%)
     - +39.7 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0 (router)
     - 24,742 (flow)
     - 3,746.1
   * - ``route-18``
     - ``dampier_ppr``
     - rebuilt from the floorplan on the new views; shift-mode hold repaired with both modes loaded at global routing and in a last ECO round; routed -17.8 ps, ECO to +10.7 ps, shift round 5 cells; sign-off 27 passed in its record run and 28 in the whole run after it, ``sdc`` and ``levels`` open on their rows; every own check passes
     - +6.4 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 (router)
     - 39,114 (flow)
     - 5,105.5
   * - ``route-19``
     - ``ppr_channel``
     - rebuilt from the floorplan (flow ``0691cea``); global routing repairs again on fresh routes (one hold cell); ECO one round (40 cells), reading the SPEF before the SDC; sign-off 27 passed in the whole run after its record run, only the ``tool:`` rows open
     - +39.7 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0 (router)
     - 24,746 (flow)
     - 3,746.4
   * - ``route-19``
     - ``dampier_ppr``
     - rebuilt from the floorplan; fresh-route repair at global routing (+19.8 incremental, -19.4 fresh, +3.3 after, -7.3 at the next fresh routing); routed -14.6 ps, ECO to +2.0 ps, shift round 3 cells; sign-off 28 passed in the whole run after its record run, ``sdc`` and ``levels`` open on their rows; every own check passes
     - +4.1 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 0
     - 0 (router)
     - 39,119 (flow)
     - 5,105.7
   * - ``route-20``
     - ``ppr_channel``
     - rebuilt from synthesis (RTL ``37085c5``, new port ``rep_busy``); routed +31.3 ps, ECO one round (63 cells) to +32.2 ps; sign-off with power and IR on the locked limits as they now stand: SIGNOFF PASS, 29 checks, in the whole run after its record run
     - +32.3 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0 (router)
     - 24,691 (flow)
     - 3,741.9
   * - ``route-20``
     - ``dampier_ppr``
     - rebuilt from synthesis on the new views; groute +20.0 incremental, +4.8 fresh, +19.3 after; routed +4.0 ps, ECO to +4.9 ps (56 cells), shift round 2 cells; sign-off 29 passed in the whole run after its record run, ``levels`` on the partition's PASS, ``sdc`` open on its row; every own check passes
     - +5.1 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 (router)
     - 39,179 (flow)
     - 5,118.9

Records:

- ``place-1.rst``: the first partition placement and the cell count.
- ``place-2.rst``: the first top placement, its failures and their fixes.
- ``size.rst``: how ``MERGE_DEPTH`` was set.
- ``place-5.rst``: the top on the outline derived for 50% starting utilization.
  ``place-6`` is the partition placed with the same flow, whose abstract it used.
- ``route-1.rst``: the partition's clock tree, routing and GDS, and the read
  tap's hold.
- ``route-2.rst``: the partition rebuilt and its first full sign-off run.
- ``route-3.rst``: the top's clock tree on the routed partition, and its
  global routing.
- ``cts-4.rst``: trials of the top's clock tree: branch balancing and hold
  repair with delay cells.
- ``route-5.rst``: the partition rebuilt on the fixed RTL and signed off.
- ``route-6.rst``: the top routed and streamed, its first full sign-off run,
  and the first flat timing and clock table.
- ``route-7.rst``: the top rebuilt from its clock tree, its full sign-off
  run, flat timing and the flat clock table.
- ``cts-5.rst``: three trials of the scripted ``clk_core`` trunk at the top.
- ``route-8.rst``: the partition rebuilt for closure (read tap, RTL names,
  START during a retest, register-file grid, fixed outline, ECO stage) and
  signed off.
- ``route-9.rst``: the top rebuilt on ``route-8``'s views with the scripted
  trunk, flat timing and the flat clock table (not signed off).
- ``cts-6.rst``: the clock wire estimate behind the top's flat skew, and its
  fix tried on ``route-9``'s placement.
- ``release-1.0.rst``: both levels built from a clean clone and signed off
  with the release bars; own checks, gate table, pictures and hand-off.
- ``route-10.rst``: budgets of the channel chains from the partitions'
  registers, shift-mode hold at the top and the ECO stage that routes only
  what it changes; the partition signed off, the top's sign-off lost with the
  machine.
- ``route-11.rst``: slew margins and a second ECO round; the partition passes
  every check that the command runs; the top's ECO fell back to routing every
  net, failed with 323 routing violations, and its sign-off did not run.
- ``route-12.rst``: the top's ECO routed again in fresh sessions after a stop;
  the top's first sign-off since release 1.0 (setup, hold and clocks pass;
  flat timing passes), the causes of its remaining slew misses, and the
  changes made after it.
- ``route-14.rst``: the top's ECO with 6 ps of hold margin (stopped in round 2 on
  ``DRT-0206``; routed clean by hand in a fresh session), and the core clock
  pin budget judged on the partition in a scratch run.
- ``route-15.rst``: both levels rebuilt with the clock pin budget; the ECO's
  access-point stops traced to the clock roots' non-default rule, and its open
  and unrouted nets to the repair's rewiring; the top's first sign-off since
  ``route-12`` (setup, hold, routing, DRC, LVS, power and IR pass), the flat
  clock table met and one flat setup miss of 0.4 ps.
- ``route-17.rst``: the shift SDCs leave the clock gates' test pins to the
  timer, so that shift mode is timed through the gates; the test controls
  buffered at their ports; the ECO's setup repair without buffer removal
  after ``GRT-0703``; the flat check's shift-mode crossings between registers
  only; both levels rebuilt, flat timing passes both modes.
- ``route-16.rst``: the partition's views written at the top's clock slew
  (the cause of ``route-15``'s flat miss), leaf-buffer copies for macro clock
  pins and far sinks (the top's clock-pin slew closed), the flat check's port
  reference, and the top's sign-off with only ``tool:`` rows open.
- ``route-20.rst``: repairs withdrawn until their PPR sequence starts, the
  APB reset's cut access finished without an answer, three bench checks that
  fail before the mends; the partition's power and IR signed off on the
  locked limits as they now stand, and with them its SIGNOFF PASS.
- ``route-19.rst``: the four-scene session's 25 ps traced to fresh against
  incremental global routes (routing on the stored routes tried and left
  out, a second repair on fresh routes kept), the ECO's 2.6 ps to the order
  of SDC and wires; the shift-mode repairs merged with the ECO's procedures;
  both levels rebuilt, every own check passes.
- ``route-18.rst``: the partition's M5 straps at 1.35 um from the IR
  stand-in's hot spots (drop maps); the top's "84 ps lost to routing" traced
  to the shift-mode hold repair, which now runs with the functional mode
  loaded, at global routing and in a last ECO round; every own check passes.
- ``route-13.rst``: both levels rebuilt with the slew, ECO, shift and lockup
  changes; the partition signed off (only the ``tool:`` rows open); the top's
  ECO stopped twice on pins without access and then in its second round's
  slew repair (``RSZ-0074``), so the top had no sign-off.
