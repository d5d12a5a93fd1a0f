route-10: budgets from the partitions' registers, shift-mode hold and the routed ECO
=====================================================================================

``route-10`` rebuilds both levels from release 1.0's build after five fixes
aimed at the top's open sign-off items (``signoff/pending`` at ``f2f3f44``).
Each level ran at 12 threads a stage in the working build folder, which
started as a copy of release 1.0's; every stage whose inputs changed ran
again.

Changes
-------

- The channel chains' ``func`` budgets at the top (``scan_in`` and
  ``scan_out`` of chains 1, 3, 5 and 7) count from the partition's ``clk_ch``
  pin plus the insertion that its view states, as the read taps do. Release
  1.0 counted ``scan_out[7]`` from the ``clk_ch3`` port's edge and missed it
  by 33.3 ps. The helper that reads the insertion moved to
  ``constraints/partition_insertion.tcl``; flat timing maps a reference pin
  of ``set_output_delay`` into the copy as it already did for inputs.
- Shift mode: sign-off timed hold from the 1,028 read-tap inputs through the
  partitions' views and read misses of up to 35.4 ps at FF. Flat timing with
  the partitions' netlists finds that in shift mode every tap path ends
  unconstrained on a scan flop's D pin (``tap_data[*]_reg`` and
  ``tap_valid_reg`` of ``u_channel_tap.u_compare``), since the flops take
  their scan input, and finds no constrained path from any tap bit. The views
  keep those D checks without the mode. The top's shift constraints take hold
  off the taps, with that reason. A first try counted the taps from the
  partition's ``clk_ch`` pin in shift mode as well; at global routing it read
  -56.5 ps of hold, because the 600 ps ``scan_clk`` path to the pin gets its
  OCV twice and no common-path credit against an input delay, and was
  dropped before detailed routing.
- The top's global routing stage repairs hold in shift mode too
  (``flow/shift_hold.tcl``, a session of its own with the shift constraints
  and a 10 ps margin), for the 25 host inputs that missed by up to 15 ps at
  FF in release 1.0.
- Clock tree (``flow/trunk.tcl``): sinks moved to a nearer leaf go only to a
  leaf with fewer than 32 loads (release 1.0: 34 on one leaf), and a leaf
  buffer of ``clk_apb`` moves to the centre of its sinks when it stands more
  than 15 um off (release 1.0: 45 um, 61.9 ps of clock slew at TT). On
  ``clk_core`` the same move made the balanced tree's latest leaf 15 ps later
  in a scratch run, so it is left out there.
- ECO stage (``flow/eco.tcl``): see below.

ECO stage
---------

Three trials ran on release 1.0's routed top (``route.odb``, -4.7 ps setup and
+3.5 ps hold on its extraction) in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Stage as tried
     - Nets routed again
     - Setup after (SS)
     - Hold after
   * - release 1.0 (extraction in the session, every net routed again)
     - all
     - -153.2 ps
     - -0.1 ps
   * - delay cells for hold only, every net routed again (``f2f3f44``)
     - all
     - -27.7 ps
     - -5.1 ps
   * - SPEF from a session of its own, only the repaired cells' nets
     - 71
     - -35.3 ps
     - +3.3 ps
   * - as above, with global-route estimates under the SPEF
     - 2,473
     - -4.4 ps
     - +3.6 ps

Routing only the nets of new and resized cells kept the other paths as they
were: in the 71-net trial, of the nine reported paths away from the repair,
six read the same slack and three moved by 0.1, 0.4 and 2.1 ps. With the SPEF alone
the repair saw no wire on the nets it created, and its slew repair left two
``BUFx2`` wire buffers on lane 0's table address (-35.3 ps). The stage now
estimates the global routes first and reads the SPEF over them, so that only
the nets that the repair changes are estimated, and it repairs when the
routed design misses timing or has slew or capacitance violations (release
1.0's routing had 103 slew violations at SS, up to 197 ps). The nets of cells
within 1 um of a changed cell are routed again as well; if the detailed
router still stops on a pin without access (``DRT-1231``), every net is
routed again. The partition hit that case in both of its runs (on
``u_channel_tap.u_merge_buffer.above_key[147]_reg/SI``), so its ECO routed
every net again as in release 1.0.

Results
-------

The partition ran to GDS and through sign-off (``signoff run``, without the
release bars); the top ran to GDS. The top's sign-off run and the own checks
were under way when the session ended, and the build folder was lost with the
machine, so the top has no sign-off verdict from this run. ``route-11``
repeats the build with the slew margins that the partition's run asked for.

Partition sign-off, 26 checks passed; the others:

::

    FAIL  electrical   slew 161.5 ps against 160 ps on 11 SE pins at SS (func and shift)
    ERROR power        power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero
    ERROR ir           (the same refusal)

Setup +38.3 ps and hold +4.1 ps (sign-off), cell area 3,737.6 um2, wire
132,460 um. The partition's ECO stopped in detailed routing on a pin without
access (``DRT-1231`` on ``u_channel_tap.u_merge_buffer.above_key[147]_reg/SI``)
and routed every net again; a second run gave the same figures
(+37.8 ps and +2.8 ps in the flow), so the stage repeats. The scan-enable
pins met 160 ps at global routing with no margin and came out up to 1.5 ps
over it on the routed wires. Own checks on the partition: ``scan_shift`` and
``floorplan_check`` passed; ``ir_drop`` read 0.815% (VDD) and 1.035% (VSS)
against 0.8% at its default activity, and ``utilization`` 56.1% after
placement, as in release 1.0.

The top, flow figures (setup at SS, hold at FF, on the flow's parasitics):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - route-10
   * - global placement, setup
     - -20.9 ps
     - -7.5 ps (the ``func`` budget of ``scan_out[7]`` no longer false-critical)
   * - clock tree, ``clk_core`` leaves (estimated, SS)
     - 457.7 to 516.8 ps, 59.1 ps apart
     - 458.3 to 490.5 ps, 32.2 ps apart
   * - global routing, setup before and after repair
     - -28.6 ps
     - -15.8 ps, then +15.8 ps (hold +8.7 ps)
   * - shift-mode hold at global routing
     - not repaired (sign-off: -35.4 ps at FF)
     - -2.4 ps, then +7.5 ps (86 cells)
   * - routed, setup and hold
     - -4.7 ps, +3.5 ps
     - -13.5 ps, -2.0 ps; 64 slew violations
   * - after the ECO stage
     - -153.2 ps, -0.1 ps (sign-off)
     - +5.7 ps, +4.3 ps; 18 slew violations of 1.0 ps or less

The routed setup miss (``host_row[15]``) carries the shift- and
``func``-mode hold cells (two ``HB4xp67`` and a ``BUFx2``, about 260 ps) on a
host input whose port register came out about 27 ps earlier than the
estimated mean. The ECO stage changed 34 cells and routed 1,716 nets again.
The 18 slew violations left after it are scan-enable pins of lane 2, over by
up to 1.0 ps: its slew repair had no margin against the extracted wires.

Clock arrivals at SS without derating, estimated after the tree against
routed: ``host_row[15]`` 471.3 to 461.6 ps, ``host_row[75]`` 465.7 to
444.3 ps, ``compute_data[100]`` (analysis tap 0) 463.6 to 488.3 ps,
``lane_result[125]`` 470.0 to 480.6 ps, ``u_channel0/clk_core`` 346.2 to
359.9 ps. The gated analysis trees come out later and the north port
registers earlier than the tree builder's estimate, which is where flat skew
stands to lose.

Cause and fix: both levels' slew repair at global routing and in the ECO
worked to the limit itself. ``route-11`` gives global routing's repair a 10%
slew margin and the ECO's a 5% margin, on both levels.
