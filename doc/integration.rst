Dampier-PPR integration notes
=============================

Dampier-PPR is placed once in each quadrant of the HBM3 base die as the hard
macro ``dampier_ppr``. It sits between the quadrant controller and the PHY of
four channels. Host command words pass through it to the DFI at a fixed
latency, and on request it fences a channel, tests the DRAM through the PHY's
test port and repairs failing rows. Inside it, the channel partition
``ppr_channel`` is hardened once and placed four times (``u_channel0`` to
``u_channel3``).

The measured figures of the latest build stand in the README's Targets table.
A figure here that names a run comes from that run, and figures marked est. are
estimates.

Outline and pins
----------------

Both outlines were derived from the synthesized areas at the RTL freeze, at
a starting utilization of 54% in the partition and 50% at the top, and every
build keeps them. The top is three times as wide as tall, and the partition
core 0.75 as tall as wide.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - ``ppr_channel``
     - ``dampier_ppr``
     - Source
   * - Die
     - 96.34 x 72.90 um
     - 489.46 x 163.08 um
     - the outline frozen with the RTL
   * - Die area limit
     - 7,023 um2
     - 79,822 um2
     - sign-off limits
   * - Core margin
     - 0.432 um in x, 0.54 um in y
     - 1.296 um
     -
   * - Routing layers
     - M1 to M6
     - M1 to M7
     -

The four partitions stand in one orientation (R0), channel 0 at the west, on
the south edge above a strip of 12 rows that holds the port buffers and the
``clk_ch`` muxes. They are 10.368 um apart, and the row starts 34.99 um from
the core's west edge (``route-6``). The four ``fakeram7_64x256`` stand upright
under the north edge above their partitions, and the ``fakeram7_256x32`` at the
centre. Top wires cross a partition only on M7. The block uses M7 everywhere,
so the chip routes over it from M8 up.

Pins are at least two tracks apart. North and south pins are on M5, west and
east pins on M4 and M6.

.. list-table:: Top pins
   :header-rows: 1

   * - Side
     - Ports
     - Layer
     - Place
   * - south
     - ``dfi_ch<c>_*``, ``tap_ch<c>_*``
     - M5
     - at the die edge, right under the partition pin that each feeds or is
       driven by
   * - south
     - ``clk_ch<c>``, ``rst_ch<c>_n``
     - M5
     - within 3 um of partition c's ``clk_ch`` pin
   * - north
     - ``host_ch<c>_row``, ``host_ch<c>_col``, ``fence_ready[c]``
     - M5
     - over lane c, above partition c
   * - north
     - ``clk_core``, ``rst_core_n``
     - M5
     - 48% to 52% of the edge
   * - west
     - ``ret_in_data``, ``ret_in_valid``
     - M4, M6
     - lower three quarters of the band above the partitions
   * - west
     - ``apb_*``, ``clk_apb``, ``rst_apb_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - M4, M6
     - above ``ret_in_*``
   * - east
     - ``ret_out_data``, ``ret_out_valid``
     - M4, M6
     - the band above the partitions

The partition has pins on its north and south edges only, all on M5, placed
along each edge from west to east in the fractions below.

.. list-table:: Partition pins
   :header-rows: 1

   * - Side
     - Ports
     - Span
   * - south
     - ``dfi_wrdata``, ``dfi_wrdata_en``
     - 2% to 44%
   * - south
     - ``dfi_row``, ``dfi_col``
     - 44% to 56%
   * - south
     - ``tap_rddata``, ``tap_rddata_valid``
     - 56% to 98%
   * - south
     - ``clk_ch``, ``rst_ch_n``
     - 74% to 77%
   * - north
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 2% to 8%
   * - north
     - ``cfg_*``
     - 8% to 36%
   * - north
     - ``host_row``, ``host_col``
     - 36% to 47%
   * - north
     - ``clk_core``, ``clk_core_test``, ``rst_core_n``, ``test_clock_request``
     - 47% to 53%
   * - north
     - ``rep_*``, ``fence_ready``
     - 53% to 62%
   * - north
     - ``rec_*``, ``analysis_request``, ``channel_clock_request``
     - 62% to the halo of the record file

Clocks
------

Each functional clock port drives a clock mux right after it, which selects
``scan_clk`` when ``test_mode`` is 1. ``clk_core`` feeds the ungated branches,
the partitions' ``clk_core`` pins and six regional gates (``gate_test0`` to
``gate_test3``, ``gate_analysis``, ``gate_log``). Each ``gate_test<c>`` sits
right above partition c and drives its ``clk_core_test`` pin. Each
``clk_ch<c>`` goes to partition c alone, where a root gate feeds compare and
the merge buffer. The top has no register on ``clk_ch<c>``.

.. list-table:: Clocks
   :header-rows: 1

   * - Port
     - Period
     - Relation
     - Insertion and skew limit, flat
   * - ``clk_core``
     - 943 ps
     - host words, fence, DFI, return bus
     - 600 ps, 100 ps
   * - ``clk_ch0`` to ``clk_ch3``
     - 943 ps
     - any phase to ``clk_core``, read tap of channel c
     - 350 ps, 80 ps
   * - ``clk_apb``
     - 10 ns
     - asynchronous to ``clk_core``, APB
     -
   * - ``scan_clk``
     - 10 ns
     - shift mode only
     -

The constraints put no source latency on any port, so the edge at the port is
time zero and the limits above are the block's own insertion and skew. They
are counted flat, as late arrivals at the registers of both levels without OCV
derates, and the README's Targets table gives the latest build's figures.

Port budgets
~~~~~~~~~~~~

Each budget is the delay allowed outside the block, counted from the mean
arrival of the port's clock at the block's own registers, within 47 ps of which
the port registers are meant to sit. Every minimum is 0, so input data may
change no earlier than the mean arrival, and the capturing register outside
must be clocked no later than it. The chip therefore clocks the neighbouring
logic at the block's mean arrival, not at the port's edge.

.. list-table:: Budgets outside the block
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Budget
   * - ``host_ch<c>_row``, ``host_ch<c>_col``
     - in
     - ``clk_core``
     - 510 ps
   * - ``fence_ready``
     - out
     - ``clk_core``
     - 470 ps
   * - ``dfi_ch<c>_*``
     - out
     - ``clk_core``
     - 375 ps
   * - ``tap_ch<c>_rddata``, ``tap_ch<c>_rddata_valid``
     - in
     - ``clk_ch<c>``
     - 330 ps
   * - ``ret_in_*``
     - in
     - ``clk_core``
     - 425 ps
   * - ``ret_out_*``
     - out
     - ``clk_core``
     - 425 ps
   * - ``apb_*``
     - in, out
     - ``clk_apb``
     - 4.5 ns
   * - ``scan_in[8:0]``, ``scan_out[8:0]`` in ``func``
     - in, out
     - the chain's clock
     - 100 ps
   * - ``scan_in[9]``, ``scan_out[9]`` in ``func``
     - in, out
     - ``clk_apb``
     - 5.0 ns
   * - every data port in ``shift``
     - in, out
     - ``scan_clk``
     - 2.0 ns

The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on
every output, and allow 160 ps of transition and a fanout of 32. Every clock
carries 28 ps of setup and 8 ps of hold uncertainty, and cells and nets 5% of
OCV (10% on SRAM and register-file arcs).

The read tap counts from the mean arrival of ``clk_ch<c>`` at the partition's
registers, at both levels. The partition counts its 385 ps (the top's 330 ps,
its port buffer and 5 um of wire) from that mean with the sign-off helper. The
helper leaves macros out, so at the top it would count from the port's edge;
the top's constraints therefore count from the partition's ``clk_ch`` pin plus
the mean insertion behind it, which the partition's timing view states as its
clock tree path (126 ps at FF for the minimum, 210 ps at SS for the maximum,
``route-8``). No delay cells sit on the tap. The PHY's tap data must change no
earlier than that mean arrival and reach the port within 330 ps after it. In
shift mode nothing on the tap is captured, since the tap registers take their
scan input, so the top times no path from the tap there (neither setup nor
hold: a clocked port keeps its hold check, so a hold-only exception fails
sign-off's ``constrained`` check). The channel chains
(``scan_in`` and ``scan_out`` of chains 1, 3, 5 and 7) start and end on
partition registers and count their ``func`` budget from the same point as the
tap.
The PHY returns each read's burst with ``tap_ch<c>_rddata_valid`` high
for one ``clk_ch<c>`` cycle, in the order of the reads, and takes write data
from ``dfi_ch<c>_wrdata`` while ``dfi_ch<c>_wrdata_en`` is high.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a synchronizer at each level, so the chip need not release it
on a clock edge. A pulse lasts at least four cycles of the slower of its own
clock and ``clk_core``, with the clocks running, because control registers
reset synchronously behind the synchronizer. The block bounds its own reset
wires (943 ps from a port to its synchronizers, 470 ps to the partitions'
pins).

At power-up:

1. Start ``clk_core``, ``clk_ch0`` to ``clk_ch3`` and ``clk_apb``, with
   ``test_mode`` and ``scan_en`` at 0.
2. Assert ``rst_core_n``, ``rst_ch0_n`` to ``rst_ch3_n`` and ``rst_apb_n``
   together and hold them for at least four ``clk_apb`` cycles (40 ns).
3. Release them in any order. Because ``rst_core_n`` and each ``rst_ch<c>_n``
   overlapped, every channel leaves reset unfenced and issues no recovery
   sequence. APB transfers wait with ``apb_pready`` low until the core side is
   out of reset, and the tables, spare counts and repair log are cleared at
   release.

.. list-table:: A reset alone
   :header-rows: 1

   * - Reset
     - Resets
     - Leaves running
   * - ``rst_core_n``
     - every ``clk_core`` register of both levels. A running test or retest
       ends, and each channel's test logic and ``clk_ch`` side reset. A channel
       fenced at the time stays fenced, waits for the commands that left the
       block to finish, issues PREA and MRS to mode register 12 with value 0,
       and only then drops ``fence_ready[c]``. Tables, spare counts and the
       log are cleared at release
     - host words and the return bus at their fixed latency (the pass-through
       stages and the drain timer have no reset)
   * - ``rst_ch<c>_n``
     - compare, merge buffer and both FIFOs of channel c, carried into
       ``clk_core``. A running test or retest of channel c aborts
       (``TEST_ABORTED`` and ``TEST_DONE`` rise) and the fence hands back. The
       tap is ignored until both sides are out of reset
     - the other channels and every host path
   * - ``rst_apb_n``
     - the APB slave. A transfer in progress either took effect whole or is
       dropped, and ``apb_pready`` is low
     - everything else

Dampier-PPR interface (Resets) gives the cycles.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V (0.63 V at SS).
Both levels have M1 and M2 follow-pin rails. The SRAMs' and register files'
supply pins are M4 bars, reached from the M5 straps that cross them.

.. list-table:: Grid and supply pins
   :header-rows: 1

   * - Level
     - Straps, a pair every
     - Supply pins
   * - ``ppr_channel``
     - M5 0.12 um, 1.35 um (``route-18``; 2.7 um before). M6 0.288 um,
       5.4 um
     - M5 and M6 straps
   * - ``dampier_ppr``
     - M5 0.12 um, 5.4 um. M6 0.288 um, 5.4 um. M7 0.544 um, 10.8 um, over
       the whole die
     - M7 straps

The top joins each partition's M6 straps from M7, with the V6 cuts spread
(0.34 by 0.08 um pitch) because the default arrays break the cut spacing. We
assume the chip's M8 grid crosses the M7 straps at the same pitch.

The chip's 2% static drop is split between the levels, since their drops add.
Sign-off feeds each net over the level's supply pins on their highest layer
and loads it with the power at the bench's workload. That power is 23.52 mW
in the partition, 11.5 mW of it the two register files at their Liberty
power, and 124.0 mW at the top, where each partition counts with its own
sign-off run's 23.52 mW and draws it at its supply pins (``route-20``).

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - Loads
     - Measured
     - Run
   * - ``ppr_channel``
     - 0.8%, 5.6 mV
     - cells at the workload, each register file at its Liberty power
     - 0.54% on ``VDD``, 0.52% on ``VSS``, at the read-address register
       file's supply pins
     - ``route-20``
   * - ``dampier_ppr``
     - 1.2%, 8.4 mV
     - cells and SRAMs at the workload, each ``fakeram7_64x256`` with 3.0 mW
       added and the ``fakeram7_256x32`` with 2.0 mW, each partition at its
       own run's power
     - 0.49% on ``VDD`` at a ``clk_core`` leaf buffer by the west edge,
       0.55% on ``VSS`` at ``u_channel2``'s pins
     - ``route-20``

The top's drop at the worst partition pin (0.35% on ``VDD``, 0.55% on
``VSS``) plus the partition's own is 0.89% and 1.07%, within the chip's 2%.

Test
----

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - functional clocks, each gate following its enable
   * - ``shift``
     - 1
     - 1
     - every clock mux selects ``scan_clk``, every gate is held open through
       its test pin

The shift constraints hold ``test_mode`` at 1 in the six clock muxes' select
pins, not at the port, and the partition's not at all: its other loads are the
clock gates' test pins, and with a gate's test pin held at 1 OpenSTA disables
the gate's ``CLK`` to ``GCLK`` arc, so that no rising edge reached the gated
registers (``route-16``: 18,358 of 22,900 flat). In that mode ``test_mode`` is
a static input, bounded by one core period and without a hold check
(``constraints/dampier_ppr.shift.sdc`` and ``ppr_channel.shift.sdc``, TEST
MODE).

Chains stay within one functional domain. Where a chain passes from
``clk_core`` to ``clk_core_test`` a DLLx1 lockup latch sits at the change. In
shift mode the APB registers' tree is about 400 ps shorter than ``clk_core``'s
(``route-6``), so chain 9 and the APB ports count from that tree's own mean
arrival.

.. list-table:: Scan chains
   :header-rows: 1

   * - Bit of ``scan_in``, ``scan_out``
     - Chain
     - Domain
   * - 2c
     - chain 0 of ``u_channel<c>``
     - ``clk_core``, ``clk_core_test``
   * - 2c + 1
     - chain 1 of ``u_channel<c>``
     - ``clk_ch<c>``
   * - 8
     - top
     - ``clk_core``
   * - 9
     - top
     - ``clk_apb``

Our scan shift simulation of the routed top, with the partition's netlist in
each copy, shifts all ten chains (the README's Targets table gives the flop
count of the latest build). It is not a tester pattern run. For shift the
tester drives:

- ``test_mode`` and ``scan_en`` at 1, static.
- ``scan_clk`` with a 10 ns period. The functional clock ports are unused.
- ``rst_core_n``, ``rst_ch0_n`` to ``rst_ch3_n`` and ``rst_apb_n`` held
  released (high), as in our simulation, and the other functional inputs at 0.
- ``scan_in[9:0]`` within 2.0 ns of the mean ``scan_clk`` arrival. It reads
  ``scan_out[9:0]`` with the same budget.

The kit's scan flop has only an inverted output, so a chain may invert.

Quadrant controller
-------------------

A host word at ``host_ch<c>_*`` reaches ``dfi_ch<c>_*`` exactly three
``clk_core`` cycles later while channel c is not fenced, unchanged, and is
never delayed, reordered or replayed. ``ret_out_*`` equals ``ret_in_*`` two
cycles earlier, always, through every reset. The controller sees a fence only
through ``fence_ready[c]``.

.. list-table:: Fence request in cycle t
   :header-rows: 1

   * - Event
     - Cycle
   * - ``CH_STATUS.FENCE_READY`` rises
     - t+3
   * - ``fence_ready[c]`` rises at the port
     - t+4
   * - the controller's last command word to channel c leaves it
     - t+7 at the latest
   * - that word reaches the DFI
     - t+10
   * - host words pass at the DFI (grace window, ``GRACE`` = 8)
     - t+3 to t+10

The controller is assumed to:

- Stop sending commands to channel c within four ``clk_core`` cycles of
  seeing ``fence_ready[c]`` high, counting that cycle. ``GRACE`` at 8, its
  least value, covers exactly that. A controller that takes longer needs
  ``GRACE`` (``CH_TIMING2``) raised by the cycles it adds.
- Send only RNOP and CNOP to channel c while ``fence_ready[c]`` is high. Other
  words that arrive after the fence has closed are dropped, counted in
  ``CH_LATE_COUNT`` and flagged in ``CH_STATUS.LATE_COMMAND``. The two words of
  an ACT go or are dropped together.
- Take the channel back when ``fence_ready[c]`` falls. Every bank is then
  precharged and idle, no refresh runs and no mode register is in PPR mode, so
  an ACT may follow in the next cycle. The controller resumes refresh within
  ``tREFI`` of the fall.
- Accept ``fence_ready[c]`` low for as few as three cycles between two fences.
  Its words in those cycles pass in the new fence's grace window.

The fence model checks this handshake with a controller reaction of four
cycles and ``GRACE`` at 8 (Protocol models, Fence model). Dampier-PPR
interface (Fence) gives the sequence in full.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``
from the level's routed and filled database and checks that every view is
there. Its last recorded run, on the build of release 1.0, wrote every view of
both levels (release-1.0 run record, Hand-off). No view is committed.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - GDS
     - The final DEF is streamed with KLayout and the kit's cell layouts are
       merged in. At the top, each partition's stream is merged with the kit's
       cells and vias it repeats left out. The SRAM and register-file macros
       (``fakeram7_64x256``, ``fakeram7_256x32``, ``fakeregfile_32x46``,
       ``fakeregfile_64x64``) have no layout in this kit and stay empty cells,
       which a note beside the GDS states.
   * - LEF abstract
     - Written from the routed database with every occupied layer bloated
       into obstructions. It carries the signal pins, the obstructions and the
       supply pins (M5 and M6 in the partition, M7 at the top).
   * - Liberty, SS, TT and FF
     - One timing model per corner, each written in an OpenROAD session of its
       own, since with several corners loaded every view takes the slow
       corner's clock to output. Clocks are propagated on the extracted
       parasitics with no source latency. The session reads a copy of the
       ``func`` constraints without ``set_driving_cell``, which the model would
       otherwise count into every arc of the clock ports.
   * - Netlist
     - The final netlist without taps, fill and decaps, and for LVS one with
       them and with ``VDD`` and ``VSS`` pins on every cell.
   * - SPEF
     - One file per extraction corner (SS, FF). ASAP7 has one set of
       extraction rules, so the two files are the same extraction.
   * - SDC
     - The level's constraints, one file per mode (``func``, ``shift``).

Estimates
---------

These figures rest on a typical-only model or on an abstract:

- Every SRAM and register-file arc at SS and FF (est.). The macros have one
  typical Liberty view for every corner, which the constraints derate by 10%
  instead of 5%.
- The macros' power and the IR drop around them (est.). The register files
  count their typical Liberty power, and the top's SRAMs that power plus the
  limits' 3.0 and 2.0 mW.
- The macros' insides. They have no layout, so DRC and LVS see only their
  abstracts.
- The top's own timing of the partitions (est.). It reads their Liberty views
  and LEF abstract, and only flat timing of both netlists sees the partitions'
  registers.
- Every FF figure that depends on wire, since the FF parasitics are the SS
  extraction.
- The partition's shift source latencies, 420 ps on its core pins and 150 ps on
  ``clk_ch`` (est.), which come from the floorplan (Port budgets of the channel
  partition, Shift mode).

Open items
----------

- Neither level is signed off. The README states the status of the latest
  build and lists the checks that stay open on it (Closed and open).
- The length and the number of inversions of each scan chain are in no run
  record yet.
- No capture mode (``test_mode`` at 1, ``scan_en`` at 0) is constrained or
  checked.
- The chip's clock jitter. The block allows only the uncertainty of its
  constraints.
- The constraints compute the mean clock arrival with sign-off's own helper.
  A hand-off SDC for other tools needs those figures written in.
- The quadrant's total power at the workload, top and four partitions
  together, has not come from one run.
