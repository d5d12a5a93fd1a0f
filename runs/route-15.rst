route-15: both levels rebuilt with the clock pin budget, and the ECO's routing stops found at their cause
==========================================================================================================

``route-15`` rebuilt both levels in a new, empty build folder at 12 threads,
starting from ``make signoff NUM_THREADS=12`` on commit ``07f819d``. The
partition was rebuilt from placement with the budget between its
``clk_core`` and ``clk_core_test`` pins (``07a206d``), and the top from its
floorplan on the new views. Three faults of the ECO stage came up on the way,
each was fixed at its cause and committed, and the build went on from the
stage that changed:

- The partition's ECO left hold at -0.6 ps, so the build was stopped there.
  ``839c98b`` sets its hold margin to 6 ps, and the partition's ECO, finish,
  views and sign-off ran again in the same ``make signoff``.
- ``21f545b``, committed while the top was being placed, takes the clock
  roots' non-default rule off in the ECO's sessions. The top's ECO ran with it
  and failed on a net left open (``DRT-0206``). ``81d5750`` routes again every
  net whose pins a repair changed and reads an open net's name from the
  session's output. The top's ECO and finish ran again with
  ``make finish LEVEL=dampier_ppr -o partition-views``, which keeps the
  partition as built, and then its sign-off and the own checks.
- That result had two new nets without a wire. ``152d3b8`` starts the
  incremental global routing before the repair and fails the stage on an
  unrouted net. The top's ECO, finish, sign-off, own checks and record ran
  again on a copy of the build folder, and this is the build's result.

The partition's ECO was therefore built with the ECO scripts of ``839c98b``.
``make`` on a later commit runs the partition's ECO again with the new scripts,
and its views change with it (a scratch copy below), so it also rebuilds the
top from its floorplan. These figures come from a build that no single commit
reproduces.

Partition: ECO hold margin
--------------------------

The partition's stages to routing read as in the scratch judgment of
``route-14`` (clock tree +8.7 ps setup and +4.0 ps hold with 1,332 hold
buffers; global routing repaired to +11.9 ps and +5.1 ps; routed +31.0 ps and
-0.9 ps). With a 3 ps hold margin the ECO left one endpoint, and its second
round did not repair it:

::

    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.607 |  -0.607 | u_record_fifo.u_ram.u_ram/raddr_in[1]
        final |       0 |       0 |            0 |    +0.0% |   3.170 |   0.000 | u_read_address_fifo.u_ram.u_ram/waddr_in[3]
    ECO: round 2: 0 new or resized cells

The repair reads the nets that it touches on placement estimates, and it
read +3.2 ps on this path, above the margin, where the extracted wires give
-0.6 ps at FF (the read pointer through two hold buffers and ``place2658``
into the register file's address, with 20 ps of inter-clock uncertainty;
its setup slack is 622 ps). This is the top's case of ``route-13`` and
``route-14``, so the partition gets the top's margin of 6 ps (``839c98b``).
The ECO then placed 53 cells, routed after one ``DRT-1231`` stop (below), and
read setup +31.5 ps and hold +2.5 ps. The sign-off:

::

    SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.034769 hold_slack_ns=0.005032 ... cell_area_um2=3738.9 wire_length_um=1.3239e+05

The ``tool:`` rows for power and IR stop on the same refusal of the locked
``macro_mw`` of 0.0, tried again here. The record run (``--record --only
bench,size,placement,routing,slack,exceptions``) wrote these figures to
``runs/signoff.csv``.

ECO routing: the clock roots' rule
----------------------------------

Both levels' ECO rounds had stopped on pins without an access point
(``DRT-1231``) on cells that the ECO had not touched, on the same pins from
build to build. In this build the partition stopped on
``u_channel_tap.u_merge_buffer.above_key[238]_reg/D`` with 9 changed cells
(3 ps margin) and again with 53 (6 ps), each at the start of the router's
third iteration.

Three probes on a scratch copy of the partition's routed database, outside
make, 3 or 4 threads:

- The preferred access points that ``pin_access`` stores for every pin were
  the same before and after the ECO's placement, except on the new cells. The
  stop is not a changed access point.
- With no cell changed and one distant net (``_04375_``) routed again, the
  router read 58 violations after its first iteration, 57 after the second,
  and stopped on the same pin in the third.
- The 57 violations were all ``Metal Spacing`` between the rails (``VDD``,
  ``VSS``) and clock nets that carry the tree's non-default rule: the roots of
  ``clk_core``, ``clk_core_test``, ``clk_ch``, ``clk_ch_regs`` and the gated
  ``clk_ch``, and the ``clk_ch`` delay nets. The route stage had ended with
  none. Sign-off's DRC (36 of the partition's 80 windows) passes the same
  wires, and its routing check notes that nets with a non-default rule are
  held to the LEF's spacing.

With the rule taken off the 16 nets that carry it, the same probe read one
violation after the first iteration and none after the second, and ended
there. A router that reads the clock roots as violations rips them up and
routes them again with their neighbours in every ECO, and there it met the
access-point fault. ``flow/eco_common.tcl`` now takes the rule off when an ECO
session opens the database (``21f545b``); the wires stay as routed.

On a scratch copy of the partition's build with that change (the same 53
cells), the ECO routed clean in one attempt, without a stop (3,084, 160, 85,
7, 7 and 0 violations), and read setup +32.4 ps and hold +2.4 ps. Its timing
views differ from those of the build (a port's capacitance by 0.02 fF, arcs
by about 0.3 ps), and the top's floorplan reads them, which is why the
build's partition was not rebuilt with it.

ECO routing: a removed buffer
-----------------------------

The top's first ECO round (40 cells: 15 slew buffers, one resized cell, one
buffer removed by the setup repair and 24 hold buffers) stopped in its
router's last checks on a net left open:

::

    [INFO RSZ-0059] Removed 1 buffers.
    Error: _09841_ 1 pin not visited #guides = 9
    Error: checkConnectivity break, net _09841_
    [ERROR DRT-0206] checkConnectivity error.
    ECO: round 1 failed with status 1

A removed buffer leaves no new or resized cell behind, so no net around it
was routed again. The net that survives it takes over the buffer's loads
with its old wire, which does not reach them. That ``_09841_`` was this net
was not confirmed on the database; with every rewired net routed again, the
next two runs left no net open. ``flow/eco.tcl`` now
routes again every net whose pins a repair changed (``81d5750``). The stage
also failed here instead of routing the round again: the router prints the
open net's name outside the logger, so the Tcl session never saw it (the
handling in ``789bc4c`` had only been tried by hand with the name given). The
session now ends with status 4, and ``flow/eco.sh`` reads the name from the
session's output.

Top
---

The top's stages from the floorplan to routing ran on the partition's
rebuilt views (clock tree +1.8 ps setup and +5.4 ps hold with 2,623 hold
buffers; global routing repaired to +25.4 ps and +9.5 ps; routing in 1,493 s,
11,937, 1,753, 1,182, 20 and 0 violations). The routed top read setup
-8.4 ps, hold -0.2 ps and 35 slew violations in the flow.

After the failed attempt with ``21f545b``, the ECO ran twice more on that
routed database. The first of these used the scripts of ``81d5750`` in
``route-15``'s build folder. The second used ``152d3b8`` in a copy of that
folder, since the first one's sign-off was still reading the build. None of
the three stopped on a pin without an access point (``DRT-1231``), where the
first rounds of ``route-13`` and ``route-14`` had stopped two and three times,
and the two that ran to the end routed every round at the first attempt:

===============================  ==========================  ==========================
ECO (top)                        ``81d5750``, 12 threads     ``152d3b8``, 8 threads
===============================  ==========================  ==========================
round 1 cells                    40                          40
round 1 routing                  3,777 to 0 in 8 iterations  3,651 to 0 in 7 iterations
after round 1 (flow)             +12.6 ps, +5.4 ps, 20 slew  +11.1 ps, +5.4 ps, 20 slew
round 2 cells                    7                           6
after round 2 (flow)             +10.5 ps, +6.0 ps, 18 slew  +11.1 ps, +5.7 ps, 18 slew
stage time                       1,865 s                     2,587 s (beside a sign-off)
nets without a wire              2                           0
===============================  ==========================  ==========================

The first run's sign-off failed ``routing``, ``lvs`` and ``parasitics`` on the
two new nets of its second round that had no wire (``net25045``,
``net25050``; see above), and flat timing and the clock table stopped on
them as faults. The second run is the build's result. Its sign-off (in the
copy's own folder, so ``lock`` found no locked limits beside it and was not
applicable; the first run's ``lock`` passed):

::

    SIGNOFF FAIL dampier_ppr (not signed off): 23 passed; failed: clocks, constrained, record; open: electrical, sdc, levels
    figures: ... cell_area_um2=5102.3 wire_length_um=5.8534e+05 power_mw=29.782 ... setup_slack_ns=0.011076 hold_slack_ns=0.0016 timed_endpoints=28982

- ``slack`` passed at every corner in both modes (setup +11.1 ps, hold
  +1.6 ps), as did ``routing``, ``lvs``, ``drc`` (167 of 833 windows),
  ``parasitics``, ``power`` (29.8 mW) and ``ir`` (0.49%).
- ``constrained`` failed only on its pending row: route-12's read-tap hold
  miss is gone, and the row is removed.
- ``record`` compared the top's timed endpoints with ``route-12``'s row
  (28,982 against 30,010). The record run that followed wrote ``route-15``'s
  figures to ``runs/signoff.csv``.
- ``electrical`` and ``clocks``: one leaf net of ``clk_core``
  (``clknet_3_7__leaf_clock_trunk_leaves1_net``, a BUFx12 and 32 register
  clock pins of the register file and the log thresholds) reads 169.5 ps of
  slew at SS and 167.4 ps at TT, against 160 ps and 60 ps. The tree builder's
  H-tree for the trunk's ``leaves1`` net put that leaf's buffer about 35 um
  from its sinks. The ECO repairs no clock net. ``clocks`` counts 66 pins over
  60 ps at TT. A probe of the final database (OpenSTA at TT, outside the
  command) put 66 on three leaves of the same H-tree (``clknet_3_7``,
  ``3_4`` and ``3_6`` of ``clock_trunk_leaves1_net``: 32, 18 and 16 pins,
  worst 167.4, 109.0 and 86.9 ps) and two at 64 and 65.5 ps on two leaves
  of the analysis taps. ``route-12`` met both (clock-pin
  slew 56.3 ps at TT), and its 69 scan-enable misses are gone.
- ``sdc`` and ``levels``: the ``tool:`` row on the channel clocks' port budgets
  (now naming the channel chains' scan ports as well), and the partition's
  open power and IR rows.

Own checks
----------

Run beside the second run's sign-off on the same databases (the partition's
build and the copy's top):

======================  =====================================================
Check                   Result
======================  =====================================================
scan shift              PASS, both levels (the top's ten chains, 22,863 flops
                        and 4 lockup latches)
clock table             PASS, 30 rows; ``clk_core`` 429.2 to 513.3 ps at SS,
                        skew 84.1 ps (``route-12``: 106.3 ps), 57.3 ps at FF;
                        ``clk_ch`` 28.8 ps at most
flat timing             FAIL: func setup at SS -0.4 ps on one path
                        (``u_channel0/test_clock_request_reg`` to
                        ``u_lane0.read_bypass_reg/D``); hold met in both modes
                        at SS and FF (+5.0 ps at FF), the partitions' own
                        paths included
gated share             PASS, 69.2%
SLVT share              PASS, 0%
utilization             PASS, 54.5% and 49.5%
floorplan and scan      PASS, both levels
IR stand-in             FAIL, 0.814% and 0.840% against 0.8% (activity 0.1)
======================  =====================================================

The flat hold miss inside the partitions of ``route-13``'s probe (-0.8 ps on
the record FIFO's read address) is closed by the clock pin budget, and the
flat ``clk_core`` skew by the lockup latches' earlier tree stage of
``route-13``. The one flat setup miss is a path that the top's own timing
on the partition's views meets with 11.1 ps to spare; the difference is not
yet traced.

After the build: the clock leaves (scratch)
-------------------------------------------

The leaf buffers of the trunk's ``leaves1`` net, read on the final database:

::

    clknet_3_4__leaf_clock_trunk_leaves1_net  sinks  19 driver (202.9, 118.0) centre (232.5, 107.5) offset 40.0 um farthest 55.6 um
    clknet_3_6__leaf_clock_trunk_leaves1_net  sinks  19 driver (202.9, 115.3) centre (225.0, 104.8) offset 32.6 um farthest 54.2 um
    clknet_3_7__leaf_clock_trunk_leaves1_net  sinks  32 driver (201.7, 113.7) centre (237.9, 102.9) offset 46.9 um farthest 65.5 um

``flow/trunk.tcl`` moves sinks beyond the 40 um reach to a nearer leaf and
centres only the other clocks' leaf buffers, since centring every
``clk_core`` leaf had made its latest leaf 15 ps later. A ``clk_core`` leaf
now moves to the centre of its sinks only when a sink lies beyond the reach.
Judged on a scratch copy of this build's placement, outside make, 6 threads:

=========================================  ===============  ===============
Clock tree and global routing (top)        route-15         leaves centred
=========================================  ===============  ===============
leaf buffers moved to their sinks' centre  4                7
worst register clock pin at TT, estimate   113.4 ps         67.1 ps
pins over 60 ps at TT, estimate            65               2
latest register arrival at SS              523.5 ps         523.5 ps
hold buffers at the clock tree             2,623            2,599
global routing, repaired                   +25.4, +9.5 ps   +22.7, +7.9 ps
=========================================  ===============  ===============

The change is committed after the build. It was not routed, so its slew,
skew and flat figures after routing are not known.

Next
----

- Rebuild both levels from one commit (``make signoff`` at 12 threads: the
  partition from its ECO, the top from its floorplan).
- The top's clock leaf slew: route the leaf rule above and read the clock
  table, ``clocks`` and ``electrical`` on it.
- The flat setup miss of 0.4 ps: trace the 11.5 ps between flat timing and
  the top's timing on the views.
