place-5: top on the outline derived for 50%
===========================================

The top was placed again on the outline that ``flow/dampier_ppr.floorplan.tcl``
now derives from the synthesized areas, in place of the outline that the
partition row had set in ``place-2``:

::

    Outline: die 486.00 x 162.00 um, partitions 95.90 x 72.36 um from 34.13 um, corridor 34.85 um
    Starting utilization: 38177 um2 of cells and macros, 49.5% of the core

The partition abstract came from the partition's placement at the same commit.
The run went through with the flow's checks fatal. Two changes made that
possible:

- The partitions' reset pins were unconstrained endpoints. Their views turn
  the pins into setup checks against ``clk_core`` and ``clk_ch``, and
  OpenSTA's ``check_setup`` counts such a check as constrained only when a
  clocked arrival reaches it. The reset ports now get a zero input delay on the
  clock of the pins that they reach, the existing 943 ps bound from the ports
  replaces the clock check, and the wire from each port to the partition pins
  is bounded by 470 ps.
- Chain 9 runs through the APB registers only, so ``scan_out[9]`` is now
  timed against ``clk_apb``.

======================  =============  ============
Figure                  ``place-2``    ``place-5``
======================  =============  ============
die (um)                419.0 x 139.9  486.0 x 162.0
utilization (sign-off)  68.9%          50.8%
setup WNS at SS         +71.7 ps       +0.5 ps
setup WNS, gplace                      -16.7 ps
setup TNS               0              0
cells                   34,579         34,959
buffers                 9,683          10,063
SLVT share              0%             0%
======================  =============  ============

Slack is on ideal clocks with the partition's placed abstract. The worst path
now starts at a partition's ``rec_valid`` (336 ps inside the partition) and
crosses about 250 um of the corridor into the analysis lane's accept logic,
which the larger outline made longer. ``scripts/floorplan_check`` passes on
the placed database. It first reported four inverters that abut the
partitions' 0.54 um halo; the check compared sums of rounded microns without
a tolerance, which was fixed. The picture is ``dampier_ppr_place.png``.
