Port budgets of the channel partition
=====================================

The channel partition (``ppr_channel``) is hardened once and placed four times
on the south edge of the die, so every path that crosses its edge is split
between the partition and the top. The top's own port budgets come from the
specification. This note derives the partition's budgets from them and from the
floorplan. The values stand in ``constraints/ppr_channel.func.sdc`` and, as
limits, in ``signoff/ppr_channel.toml``.

Method
------

Every budget counts from the mean clock arrival at the partition's registers,
as the top's budgets count from the top's. The clock tree is balanced across
both levels, so the two means are taken as equal. On ``clk_ch`` the top has
no register, and its mean is the partition's.

Of the 943 ps cycle, 28 ps is setup uncertainty, which leaves 915 ps for a path
between two registers. We estimate what each side needs at SS with 5% OCV from
these figures (RVT at 0.63 V, 100 C):

.. list-table::
   :header-rows: 1

   * - Item
     - Delay
   * - Scan flop clock to output, setup
     - 100 ps, 35 ps
   * - Port buffer (BUFx4f into about 10 fF)
     - 50 ps
   * - Repeated wire on M4 or M5
     - 0.7 ps per um
   * - ICG enable setup
     - 71 ps
   * - ``fakeregfile_64x64`` clock to output, with the 10% derate of a typical-only view
     - 240 ps

Where both ends are registers, the spare time (915 ps less both estimates) is
split evenly, so the budget is the outside estimate plus half the spare. The
budget is then rounded to 10 ps.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Budget
     - Derivation
   * - ``host_row``, ``host_col``
     - in
     - 490 ps
     - The top's input register at the north edge launches the word 55 um
       above the partition (150 ps), and the partition's input register takes
       it behind a buffer (90 ps), so 150 ps plus half of 675 ps.
   * - ``fence_ready``
     - out
     - 420 ps
     - The partition's register drives the pin through a buffer (160 ps), and
       the top's output register at the north edge takes it after 55 um of
       wire (80 ps), so 80 ps plus half of 675 ps.
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 560 ps
     - The register file at the west end reaches channel 3 over 330 um of
       wire with a fan-out to four channels (400 ps), and the partition
       decodes the request into a register (195 ps), so 400 ps plus half of
       320 ps.
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 550 ps
     - The answer leaves a register (160 ps) and crosses 330 um to a
       four-way select in front of the register file (345 ps), so 345 ps plus
       half of 410 ps.
   * - ``rec_valid``, ``rec_data``
     - out
     - 350 ps
     - The record comes from the record SRAM through the region qualifier and
       a buffer (315 ps), and the analysis lane above the partition takes it
       into a register after 30 um and a select (100 ps), so 100 ps plus half
       of 500 ps.
   * - ``rec_ready``
     - in
     - 430 ps
     - The lane's ready register, qualified by the analysis enable, reaches
       the pin after 30 um (160 ps), and the partition advances the record
       FIFO's read pointer with it (215 ps), so 160 ps plus half of 540 ps.
   * - ``rep_request``, ``rep_op``, ``rep_key``
     - in
     - 490 ps
     - The repair scheduler at the centre of the north band is up to 200 um
       away (255 ps), and the partition decodes the request into a register
       (195 ps), so 255 ps plus half of 465 ps.
   * - ``rep_ack``, ``rep_aborted``, ``rep_busy``
     - out
     - 490 ps
     - A register drives the pin (160 ps), and the scheduler takes the answer
       after 200 um and a select (230 ps), so 230 ps plus half of 525 ps.
   * - ``analysis_request``
     - out
     - 500 ps
     - A register drives the pin (160 ps), and the top ORs the four requests
       into the request flop of ``gate_analysis`` up to 200 um away (250 ps),
       so 250 ps plus half of 505 ps.
   * - ``channel_clock_request``
     - out
     - 530 ps
     - A register drives the pin (160 ps), and the register file at the west
       end samples the request for ``GATE_STATUS`` and ``GATE_ACTIVITY``
       after 330 um and an OR (310 ps), so 310 ps plus half of 445 ps.
   * - ``test_clock_request``
     - out
     - 340 ps
     - The request drives the enable of ``gate_test<c>``, which sits 10 um
       above the pin and is clocked up to 250 ps ahead of the mean register
       arrival. The budget is that lead, the ICG's enable setup with OCV
       (75 ps) and the wire (10 ps), which leaves the partition 575 ps for a
       register and a buffer (150 ps).
   * - ``dfi_row``, ``dfi_col``, ``dfi_wrdata``, ``dfi_wrdata_en``
     - out
     - 430 ps
     - The partition's south pins lie at the die's south edge, with only the
       top's port buffer between (47 ps into the 4 fF port load) and 5 um of
       wire, so the top's 375 ps plus 55 ps.
   * - ``tap_rddata``, ``tap_rddata_valid``
     - in
     - 385 ps
     - The top's 330 ps plus its port buffer (47 ps) and 5 um of wire. The
       top has no ``clk_ch`` register, so both levels count from the mean
       arrival of the partition's ``clk_ch`` registers, which the top's view
       of the partition states as the clock tree path behind the pin.
   * - ``scan_in``, ``scan_out`` (``func``)
     - in, out
     - 470 ps
     - The ports serve only in shift mode, so in ``func`` they get half a
       cycle of their chain's clock (chain 0 ``clk_core``, chain 1
       ``clk_ch``). The top's own ``func`` budget for its scan ports is
       100 ps, because the chain ends lie up to 350 um from its west edge and
       nothing outside samples them in this mode.
   * - every data port (``shift``)
     - in, out
     - 2500 ps
     - The top's scan budget of 2000 ps on ``scan_clk`` plus up to 400 um of
       wire from the west edge (about 300 ps), rounded up.

Every minimum is 0, as at the top.

Gate enable
-----------

The enable of ``gate_test<c>`` is the tightest budget. The gate sits early on
the trunk, so its clock edge arrives before the edges at the registers. The
request flop is clocked from the balanced tree like every other register, so
its path has the cycle less that lead.

.. list-table::
   :header-rows: 1

   * - Term
     - Value
   * - Period less setup uncertainty
     - 915 ps
   * - Lead of the gate on the leaves (175 to 250 ps), worst case
     - 250 ps
   * - ICG enable setup with OCV
     - 75 ps
   * - Wire from the pin to the gate
     - 10 ps
   * - Output delay (the three terms above, rounded up)
     - 340 ps
   * - Left for the partition (clock to output and buffer need 150 ps)
     - 575 ps

The budget rests on the worst lead of the plan. Flat timing checks the enable
again with the gate's real lead.

Core clock pins
---------------

The top delivers ``clk_core`` and ``clk_core_test`` on two pins, from one
trunk buffer: ``clk_core`` through balance buffers, ``clk_core_test`` through
``gate_test<c>`` and its balance buffers. The partition's constraints define a
clock on each pin, both ideal at the pin, so a path between them sees none of
what lies between the trunk buffer and the pins. Flat timing adds the OCV of
those cells and wires past the common point and the gate branch's lag. On the
record FIFO's read address (``read_pointer`` to the ``fakeregfile_64x64``'s
``raddr_in``, ``clk_core`` to ``clk_core_test``), ``route-13``'s first ECO
round, finished outside make, reads:

.. list-table::
   :header-rows: 1

   * - Corner
     - Trunk buffer to ``clk_core`` pin (early)
     - Trunk buffer to ``clk_core_test`` pin (late)
     - Difference
   * - FF
     - 34.4 ps
     - 40.0 ps
     - 5.6 ps
   * - SS
     - 65.2 ps
     - 76.0 ps
     - 10.8 ps

That path held at +4.8 ps in the partition's sign-off and at -0.8 ps flat at
FF. The crossings between the two clocks therefore carry 12 ps more
uncertainty in both directions, for setup (40 ps) and hold (20 ps), which
covers the SS figure with 1 ps to spare. Flat timing checks the crossings
again with the real figures. The budget is judged on ``route-13``'s placed
partition in a scratch run, outside make (``runs/route-14.rst``); no build
has used it yet.

Clock pin slew
--------------

The partition's timing views are written at the slew that the top delivers at
each clock pin (``flow/ppr_channel.cfg.tcl``, VIEWS): ``clk_core`` and
``clk_core_test`` come from BUFx2 balance buffers, ``clk_ch`` straight from the
channel clock mux. The figures are the worst of the four copies in
``route-15``'s routed top, read with OpenSTA on the final database and rounded
up to whole picoseconds:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` rise / fall
     - ``clk_core_test`` rise / fall
     - ``clk_ch`` rise / fall
   * - SS
     - 47 / 36 ps
     - 44 / 34 ps
     - 60 / 48 ps
   * - TT
     - 31 / 26 ps
     - 29 / 24 ps
     - 41 / 35 ps
   * - FF
     - 23 / 20 ps
     - 22 / 19 ps
     - 31 / 28 ps

``route-15`` wrote the views at an ideal 0 ps. The first clock buffer behind
each pin then ran about 13 ps fast at SS: the view gave ``u_channel0``'s clock
to ``rec_valid`` 425.5 ps where flat timing read 439.0 ps, and the one flat
setup miss (-0.4 ps, ``test_clock_request_reg`` to
``u_lane0.read_bypass_reg``) read +11.1 ps at the top. Written again at 46 ps
from ``route-15``'s own partition, the same arc reads 438 ps. A later slew
moves every clock tree path and clock-to-output arc of the view later, and the
setup and hold constraints of its inputs with it; flat timing reads the real
slews and checks the figures again.

Shift mode
----------

In shift mode the top feeds ``scan_clk`` through its clock muxes into all three
clock ports. The partition's shift constraints give each port the source
latency of that path at the top, so hold between the core and channel trees is
judged with the real offset. Until the top is routed we use estimates from the
floorplan: ``scan_clk`` runs about 250 um from the west port to the ``clk_core``
mux at the north centre and then down the trunk (420 ps at both core ports), and
to the ``clk_ch`` muxes in the south strip (150 ps). Scan chains stay within one
functional domain, so these figures only move the shift hold margin of the
functional crossings. The top's routed figures replace them.
