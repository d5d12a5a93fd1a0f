place-2: first top placement
============================

The top (``dampier_ppr``) was placed on the abstract of the placed partition,
with the four partitions on the south edge, the four ``fakeram7_64x256`` upright
in the north band above their partitions and the ``fakeram7_256x32`` at the
centre. Its die was first set by the band alone: four partition widths and
three channels wide, a third of that tall (408 x 136 um).

Two failures came first.

::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

The two return-bus stages were held in regions within 100 um of the west and
east edges. Each region held 513 flops and their buffers in a narrow column,
and the placer's density term for the region never settled (the overflow of
``return_east`` grew from 0.03 to 4.6 over 90 iterations). The next attempt got
through global placement and stopped in legalization:

::

    u_return_bus.middle_data\[99\]_reg
    [ERROR DPL-0033] detailed placement checks failed.

We dropped the regions. The floorplan now places the few cells whose place the
plan fixes and holds them: each return-bus stage in a column beside its ports
in pin order, each ``clk_ch`` mux in the strip under its partition's ``clk_ch``
pin, and each ``gate_test<c>`` right above its partition's ``clk_core_test``
pin. Each flop is given the width of the largest size of its scan twin, so that
timing repair can resize it in place.

The func-mode scan ports first set the worst path (-106.5 ps at global
placement): chain outputs in partition 3 reach the west edge through 350 um of
wire within half a cycle. Nothing samples the scan ports in func mode, so their
func budget became 100 ps (``doc/budgets.rst``).

======================  ==============  ==============
Figure                  First attempt   Final
======================  ==============  ==============
setup WNS at SS         -106.5 ps       +71.7 ps
setup TNS               -123.5 ps       0
cells                                   34,579
SLVT share                              0%
utilization (sign-off)                  68.9%
======================  ==============  ==============

The 9,683 buffers are port buffers (every top port has its own), the long
return-bus and host wires, and repair. The final die was 419.04 x 139.86 um,
still set by the partition row. The worst path runs from the
``gate_analysis`` enable flop to all four lanes across the die (+71.7 ps), so
that flop may need a copy per lane after the clock tree.

Not done: the top SDC leaves the partitions' reset pins unconstrained, because
the partition's timing model has no arcs for them, so the top was placed with
the flow's checks as warnings; it needs a bound on those pins. The utilization misses the 50% target,
because the band set the die. The floorplan now derives the die for 50% from
the synthesized areas (``top50`` below). The picture is
``dampier_ppr_place.png``.

top50
-----

The same netlist on the outline derived for 50%:

::

    Outline: die 489.46 x 163.08 um, partitions 96.34 x 72.90 um from 34.99 um, corridor 35.39 um
    Starting utilization: 38510 um2 of cells and macros, 49.3% of the core

Its placement had not finished when this record was written; its result is
not claimed here.
