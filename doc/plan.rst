Dampier-PPR plan
================

Dampier-PPR controls soft and hard post-package repair for one quadrant of an
HBM3 base die. It sits in the DFI command path of the quadrant's four channels,
fences a channel on request, runs March tests through the PHY's test port,
folds the failing bits into per-row records, keeps a fail-row table per channel
and repairs failing rows, soft first and hard after a failing retest. We build
it in ASAP7 at 1.06 GHz (0.943 ns) in two levels, the channel partition and the
top. Ports, registers and behaviour are specified in ``doc/interface.rst``, and
this note gives the structure, the clocking and the floorplan with the
arithmetic behind their sizes.

Figures marked est. are estimates. Cell counts and areas are the measured
ones of the runs named with them (Area), and wire and clock figures will be
replaced by the first routed database.

Levels
------

=========  =================================  ===================  ==========================
Level      Module and instances               Cells (synthesized)  Macros
=========  =================================  ===================  ==========================
partition  ``ppr_channel``,                   21,807 each          ``fakeregfile_32x46``,
           ``u_channel0`` to ``u_channel3``                        ``fakeregfile_64x64``
top        ``dampier_ppr``                    27,101 own           4 ``fakeram7_64x256``,
                                                                   ``fakeram7_256x32``
=========  =================================  ===================  ==========================

That makes 13 macros. The partition is hardened once and placed four times in
one orientation (R0). It is instantiated without parameter overrides, so its one
size parameter, ``MERGE_DEPTH``, is set by its default (20, accepted 8 to 24).

Pipeline
--------

Each partition serves one channel:

- The command path (ungated ``clk_core``) holds the fence logic, the refresh
  keeper and the sPPR and hPPR sequencer. A host word crosses the top's input
  register and the partition's input and output registers, so it reaches the
  DFI three cycles after the host port.
- The BIST sequencer (gated ``clk_core_test``) runs the March program, drives
  256-bit write bursts and issues a read only when the read-address FIFO and
  the record path have room, so the tap is never stalled.
- The read-address FIFO (``fakeregfile_32x46``) crosses into ``clk_ch``, where
  compare reduces one burst per cycle to a failing-DQ mask and the merge buffer
  (``MERGE_DEPTH`` rows) folds the masks by row into 64-bit records. The record
  FIFO (``fakeregfile_64x64``) carries them back to ``clk_core_test``.

The top holds the APB slave (``clk_apb``) and the register file behind it on
ungated ``clk_core``, the host and ``fence_ready`` registers at the north edge,
and the two return-bus stages, also ungated. Four analysis lanes, the repair
scheduler and the repair log are gated. Each lane applies one record every two
cycles as a read-modify-write of its ``fakeram7_64x256``, with a bypass for
back-to-back records of one set, and the scheduler assigns spares per bank.

A fence runs in this order. The request raises ``fence_ready``, and host words
pass at the fixed latency through a grace window that covers the controller's
reaction. The fence closes at a command boundary, so an ACT is never split,
and the channel drains the forwarded commands with their data phases and
precharges all banks. While the channel is owned, the refresh keeper, the BIST
and the PPR sequencer share the bus, changing owner only at command boundaries,
and late host words are held back and counted. At hand-back the channel
precharges all banks and waits out the refresh and mode-register timings
before ``fence_ready`` falls. The interface specification gives the cycles.

Clocks, modes and resets
------------------------

=========  ====================  ====================  =================================
Clock      Port                  Period                Loads
=========  ====================  ====================  =================================
clk_core   north centre          0.943 ns              ungated branches, six gates
clk_ch<c>  south, below c        0.943 ns, any phase   compare and merge buffer of c
clk_apb    west                  10 ns                 APB slave
scan_clk   west                  10 ns                 every register in ``shift``
=========  ====================  ====================  =================================

The partition has three clock pins, ``clk_core``, ``clk_core_test`` (the output of
``gate_test<c>``) and ``clk_ch``. Its constraints give ``clk_core_test`` the
period and waveform of ``clk_core``.

The modes are ``func``, with ``test_mode`` and ``scan_en`` at 0, and ``shift``,
with both at 1. A clock mux right after each of the ``clk_core``, ``clk_ch<c>``
and ``clk_apb`` ports then selects ``scan_clk``. Every clock gate is an ASAP7 ICG
behind a wrapper with SE tied to ``test_mode``, so every region runs in
``shift``.

Each domain has its own active-low reset (``rst_core_n``, ``rst_ch0_n`` to
``rst_ch3_n``, ``rst_apb_n``), asserted asynchronously and released through a
synchronizer at each level. For a reset alone the rules are:

- Control registers reset synchronously from the synchronized reset, and
  datapath registers not at all, as ASAP7 has no asynchronous-reset scan flop.
- The command pass-through stages and the return bus have no reset, valid bits
  included, so they keep flowing through a ``clk_core`` reset.
- A reset on either side of a two-clock FIFO resets both sides through its own
  synchronizer and aborts the running test.
- A flop on the gate's ungated clock forces every gate of a domain in reset
  open, so synchronous resets reach stopped regions and the enable stays timed.
- No port accepts a transfer while the logic behind it is in reset.

What each reset does at the ports, including during a fence, is specified in
``doc/interface.rst``.

Regional clock gates
--------------------

================  ==========================================  ===============================
Gate              Region                                      Queue watched
================  ==========================================  ===============================
gate_test0 to 3   test logic of partition c                   record FIFO of channel c
gate_analysis     analysis lanes and repair scheduler         the four record FIFOs
gate_log          repair log                                  log write queue (4 entries)
clk_ch root gate  compare and merge buffer, per partition     reads outstanding, merge buffer
================  ==========================================  ===============================

The command path, the register file, the host and fence registers and the
return bus stay ungated. A region runs whenever its work is requested, such as
a test or repair in progress or a producer waiting for room. Otherwise it
follows the two-threshold rule of "Fast Adaptive Speed Scaling Mechanism and
Implementation on NetFPGA Platform", section 2.2, with inclusive thresholds
and with stopped and running in place of its two frequencies. While the
producer is active, the region starts when its queue reaches the high
threshold and stops when the queue falls to the low one. Once the producer is
done, the queue drains to empty first.

Queue counters, hysteresis state and the core-side FIFO pointers run on
ungated clocks. The ``clk_ch`` root gate's enable enters ungated ``clk_ch``
through two flops. A handshake between two regions is qualified in ungated
logic by both enables of the same cycle.

Scan
----

Chains stay within one functional domain, and where one must change domain a
DLLx1 lockup latch clocked by the launching domain sits at the change. The
partition has chain 0 on its core clocks (``clk_core`` and ``clk_core_test`` share
one balanced tree) and chain 1 on ``clk_ch``. It has no ``scan_clk`` pin, so its
``shift`` constraints put ``scan_clk`` on all three clock pins with the source
latency that the top gives each.

Bits 2c and 2c + 1 of the top's ``scan_in`` and ``scan_out`` carry chains 0 and 1
of ``u_channel<c>``, about 1,800 flops each (est.). Bit 8 carries half of the
top's ``clk_core`` registers (2,500, est.), and bit 9 the ``clk_apb`` registers,
a DLLx1 and the other half (2,650, est.).

Floorplan
---------

The die is a 3:1 rectangle. The partitions stand side by side on the south
edge in channel order from west to east, each above its PHY, with 12 um
channels between them and a strip of port buffers and ``clk_ch`` muxes below.
The north band holds a macro-free corridor on its south side, the SRAM row
with the lanes, the register file at the west end and the repair log and
scheduler at the centre, and a strip of host and fence registers at the north
edge. Partitions route on M1 to M6 and the top on M1 to M7. The top crosses a
partition only on the vertical M7, so east-west top wires stay in the band or
the south strip. ``clk_core`` enters at the north centre, drops to the corridor
and runs along the band's south edge, with each ``gate_test<c>`` right above
partition c's ``clk_core_test`` pin and the other two gates at the centre.

Inside the partition, write data takes the west half of the south edge, the
DFI command the centre and the read tap with ``clk_ch`` the east half. Compare
and the merge buffer fill the south-east quarter, the BIST the south-west and
the command path a central column. The read-address SRAM sits between the BIST
and compare, the record SRAM between the merge buffer and the north edge, each
with its pin edge toward the logic that uses it.

Area
~~~~

The average cell area is the Liberty area (RVT) of a typical mix: 18% scan
flops (SDFHx1, 0.365 um2), 22% inverters and buffers, 36% small NAND, NOR, AOI
and OAI cells, 8% AND and OR, 8% XOR and XNOR and 2% complex AO and OA cells.
That gives 0.127 um2, and we plan with 0.13 um2 (est.). Utilization is counted
as sign-off counts it: cells, taps and macros over the core, where the top
counts each hardened partition as a macro. Macro halos are 2.16 um (8 rows) in
x at both levels, and in y 2.16 um in the partition and 0.54 um (2 rows) at
the top, so the strip under the partitions keeps its rows. Each partition core
has a 0.54 um margin to its die edge.

=====================  ================  =====================  ======
Item                   Partition         Top                    Basis
=====================  ================  =====================  ======
fakeregfile_32x46      6.08 x 16.8 um                           LEF
fakeregfile_64x64      8.36 x 28.0 um                           LEF
fakeram7_64x256                          4 x 33.25 x 46.8 um    LEF
fakeram7_256x32                          8.36 x 42.0 um         LEF
utilization            54%               50%                    target
=====================  ================  =====================  ======

The band, not the area sum, is the hard constraint. Above the partitions it
must hold the upright SRAM row (46.8 um plus halos) and a corridor for the
return bus:

====================================================  ======
Height, south to north (first plan)                   um
====================================================  ======
south strip (8 rows, 552 port buffers per channel)    2.16
partitions (core 240 rows and two margins)            65.88
corridor (58 rows)                                    15.66
SRAM row (46.8 + 2 x 2.16 halo, 190 rows)             51.30
north strip (4 rows)                                  1.08
die                                                   136.08
====================================================  ======

A die set by the band alone (408 x 136 um) holds the partitions, SRAMs and top
cells at about 69% of its core. At 50% the core must be about 40% larger, so
the flow derives the outline from the synthesized areas: the core holds the
four partition dies, the SRAMs and the top's scan-swapped cells at 50%, the die
is three times as wide as tall, and the partitions sit in the middle of the
south edge with 10.37 um channels. The band then has room to spare above the
SRAM row, which goes to the corridor and the lanes. The partition core is sized
for 54% by the same count, 0.75 as tall as wide.

The planned sizes came from a cell estimate at 0.13 um2 a cell. The measured
ones replace them:

=========================  ===================  =======================================
Figure                     Plan (est.)          Measured (run)
=========================  ===================  =======================================
cells per partition        22,000 placed        21,807 synthesized, 23,296 placed,
                                                25,221 routed (``route-5``)
cell area per partition    2,860 um2            3,796 um2 routed (``route-5``)
top's own cells            16,000               27,101 synthesized, 35,347 placed
                                                (``route-6``), 43,953 routed
                                                (``route-7``)
top's own cell area        2,080 um2            5,792 um2 routed (``route-7``)
partition die              92.66 x 65.88 um     96.34 x 72.90 um (``route-5``)
outline                    408.24 x 136.08 um   489.46 x 163.08 um (``route-6``)
starting utilization       54%, 50%             56.0%, 50.7% (``route-5``, ``route-7``)
=========================  ===================  =======================================

The top's routed cell area is its 40,459 um2 with macros (``route-7``) less the
four partition dies and the five SRAMs (LEF). Its synthesized count is that of
the netlist that ``route-6`` synthesized and ``route-7`` reuses, less the four
partitions and five SRAMs.

The partition synthesizes close to its estimate. Placement adds port and repair
buffers, and the clock tree stage adds 1,893 cells: the tree, hold repair and
1,182 delay cells on the read tap, which the flow no longer inserts.

The top's own logic synthesizes to 1.7 times the estimate. Its registers are
close to the plan (5,439 flops in ``route-6`` against the 5,016 of the gated
share table below), so the excess is the logic around them. Each lane carries
256-bit read, bypass and write registers for its fail-row SRAM with their
selects (about 3,300 cells), the return bus has 1,026 flops, and every top port
has its own buffer. Of the 43,953 routed cells, 19,051 are buffers (port
buffers, timing repair, the clock tree with 1,197 balancing buffers, and 6,252
hold buffers).

We keep the measured sizes. No function was added or removed to approach the
estimates, and both outlines are derived from the synthesized areas, so they
grew with them.

North band
~~~~~~~~~~

Each ``fakeram7_64x256`` stands upright above its partition. Its 521 signal
pins lie on M4 along one 46.8 um edge at a 48 nm pitch. Turned by 90 degrees,
that edge would run along M4's own direction, and at that pitch no pin could be
reached in M4 or from M5 through a via. The SRAM row is therefore 46.8 um plus
two 2.16 um halos, 51.30 um on the row grid. The SRAMs of lanes 0 and 1 are
placed MY and those of lanes 2 and 3 R0, so each pin edge faces its lane logic
on the side toward the centre. The log SRAM (pins 0.528 um apart) stands
upright at x = 204.1 um, above the channel between partitions 1 and 2.

Horizontal tracks
~~~~~~~~~~~~~~~~~

The horizontal layers are M2, M4 and M6, at 0.036, 0.048 and 0.064 um in the
tech LEF. M2 carries the follow-pin rails and the cells' own wiring, so we
count none of it for through wires. Each 0.288 um M6 strap takes about 6
tracks, two straps every 5.4 um. Every layer is derated by the flow's 25%
global-route adjustment. The worst cut is at the centre through the log SRAM,
where M4 is free only in the corridor.

==========================================================  ======
Centre cut (est. where marked)                              Tracks
==========================================================  ======
M4 in the corridor (326 tracks in 15.66 um)                 245
M6 in the corridor (208)                                    156
M6 over the SRAM row (683 in 51.30 um)                      512
M6 in the north strip (14)                                  11
usable                                                      924
return bus (512 data and valid)                             513
configuration to partitions 2 and 3 (39 shared, 34 each)    107
register bus to the lanes, scheduler and log (est.)         35
scheduler to lanes 0 and 1 (40 each, est.)                  80
repair handshakes of partitions 0 and 1 (25 each)           50
analysis request and enable of channels 0 and 1             4
scan, test controls and resets (est.)                       20
``clk_core`` trunk (2 nets of 3 tracks)                     6
needed                                                      815
==========================================================  ======

The demand is 88% of the usable tracks, and 11.4 um of corridor would be the
bare minimum. If the band overflows in global routing, the top's M6 straps can
move to a 10.8 um pitch, which frees about 78 tracks at an IR cost well inside
the budget below.

South pins
~~~~~~~~~~

Each partition has 552 pins on its south edge: the DFI row, column, write data
and write enable (20 + 16 + 256 + 1), the read tap and its valid (256 + 1),
``clk_ch`` and ``rst_ch_n``. The top has the same 552 ports below each partition.

=====  ======  ==========================  ======================
Layer  Pitch   Tracks over 92.66 um        552 pins use
=====  ======  ==========================  ======================
M3     0.036   2,574                       21%, 1 in 4.7 tracks
M5     0.048   1,770 (160 lost to straps)  31%, 1 in 3.2 tracks
=====  ======  ==========================  ======================

Pins go on M5 at least three tracks apart. The densest half, 257 write data
pins in 46.3 um, uses 29% of its M5 tracks.

Power
~~~~~

Both levels have M1 and M2 follow-pin rails and M5 and M6 straps (0.12 and
0.288 um wide, a pair every 5.4 um). The partition's supply pins are its M6
straps. The top adds M7 straps (0.288 um, a pair every 10.8 um) over the whole
die as its supply pins, and we assume the chip's M8 grid crosses them at the
same pitch. The drops of the two levels add, so the 2% static limit is split.

=========  ======  ========  ===============================  =======  ==========
Level      Share   At 0.7 V  Power (est.)                     Current  Drop (est.)
=========  ======  ========  ===============================  =======  ==========
partition  0.8%    5.6 mV    6 mW logic, 2 x 1 mW macros      11 mA    0.3 mV
top        1.2%    8.4 mV    7 mW logic, 4 x 3 mW and 2 mW    76 mA    0.9 mV
                             macros, 32 mW in partitions
=========  ======  ========  ===============================  =======  ==========

Logic power takes 1 uW per clocked flop, 0.05 uW per other cell and 20% for
the clock tree. The top's worst spot is a ``fakeram7_64x256``, whose 4.3 mA
cross 372 V4 cuts onto its 62 M4 supply stripes (0.14 mV), 5.4 um of M5 strap
(0.2 mV) and 10.8 um of M6 strap (0.3 mV), at the platform's resistances.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV and 28 ps of uncertainty.
The SS Liberty (RVT, 60 ps clock slew) gives SDFHx1 clock to output of 112 ps
into 3 fF and setup of 32 ps, ICGx4 enable setup of 77 ps, and 54 ps for a
BUFx4f port buffer into 10 fF. For repeated M4 and M5 wire we stepped BUFx4f,
BUFx6f and BUFx12f chains over the platform's per-layer RC (Liberty tables per
stage, Elmore for the wire) and found 0.61 to 0.88 ps per um at the best
spacing of 100 to 140 um. We budget 0.8 ps per um (est.) on routes 40% longer
than the straight distance.

Port hops
~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, and a port
register may sit 47 ps (5% of the period) from that mean. An input hop gets the
period less its budget, the uncertainty, the setup and the 47 ps, divided by
1.05 for OCV. An output hop gets the same with the clock to output in place of
the setup. The port buffer takes 54 ps of either.

=================  =======  ======  ===========  =======  ======
Port               Budget   Path    Wire reach   Planned  Margin
=================  =======  ======  ===========  =======  ======
host_ch<c>_* in    510 ps   310 ps  320 um       10 um    245 ps
fence_ready out    470 ps   267 ps  266 um       10 um    202 ps
dfi_ch<c>_* out    375 ps   358 ps  380 um       5 um     298 ps
tap_ch<c>_* in     330 ps   482 ps  535 um       5 um     422 ps
ret_in_* in        425 ps   391 ps  422 um       100 um   225 ps
ret_out_* out      425 ps   310 ps  320 um       100 um   144 ps
apb_* in, out      4.5 ns   5.1 ns  over 6 mm    60 um    4.9 ns
=================  =======  ======  ===========  =======  ======

The host and fence registers sit in the north strip above their partition,
and the DFI and tap registers at the partition's south edge behind the top's
port buffer. Return-bus stage 1 sits within 100 um of the west edge and stage 2
within 100 um of the east edge, leaving the 208 um between them a whole cycle
(734 ps of path for 233 ps of wire). The partition's shares are derived in
``doc/budgets.rst``.

Gate enables
~~~~~~~~~~~~

A region must run in the cycle after its request, so the request is a flop
driving the ICG's enable through one gate at most. The gate sits early on the
trunk and samples the enable ahead of the register edges by its lead, the
delay from its clock pin to the leaves.

=====================================================  ============
Term                                                   ps
=====================================================  ============
period                                                 943
setup uncertainty                                      -28
ICG enable setup (ICGx4)                               -77
request flop clock to output                           -112
OCV, 5% of about 950 ps of branch clock and path       -47
before the lead                                        679
lead of the gate on the leaves (est.)                  -175 to -250
left for enable logic and wire                         429 to 504
=====================================================  ============

The request flops and the ``clk_ch`` enable synchronizers are clocked from the
balanced tree like every other register. A flop tapped early from the trunk
would win the lead back, but at about 190 ps ahead of the leaves it would break
the 100 ps skew limit and the 47 ps window of the port registers. The
``gate_test<c>`` request comes from the partition's north edge, 10 um below the
gate, and ``gate_analysis`` ORs requests from up to 200 um away (about 280 ps).

Clock insertion
~~~~~~~~~~~~~~~

===============================================  ============  ==========
Segment (est.)                                   ``clk_core``  ``clk_ch``
===============================================  ============  ==========
port and mux (AO22x2, 108 ps into 20 fF)         110 ps        100 ps
trunk to the gates (about 270 um) or to the pin  200 ps        5 ps
gate and its subtree to the leaves               250 ps        240 ps
total                                            560 ps        345 ps
limit                                            600 ps        350 ps
===============================================  ============  ==========

On ``clk_core`` the partition gets at most 250 ps from its ``clk_core`` pin and
190 ps from its ``clk_core_test`` pin, which arrives about 60 ps later behind
the top's gate. Of the 100 ps skew, measured flat across both levels, 50 ps is
the partition's own, 20 ps matches the arrivals at the four partitions' pins,
and 30 ps covers the drift between SS and FF. On ``clk_ch`` the partition's 240
ps is its root gate (ICGx8DC, 47 ps) and a tree of about 190 ps to some 1,800
sinks (est.), with 60 ps of the 80 ps skew. This is the tightest clock budget,
and the first CTS run checks it before the partition is routed.

Read tap
~~~~~~~~

The top has no register on ``clk_ch<c>``: every register of that clock sits in
the partition. Both levels therefore count the tap's budget from the mean
arrival of the partition's ``clk_ch`` registers. At the top that mean is the
arrival at the partition's ``clk_ch`` pin plus the clock tree path of the
partition's timing view, and the outside gets 330 ps from it. The partition
counts its 385 ps (the top's 330 ps, its port buffer and the wire to the pin)
from the same mean, so the two levels agree on where the data may arrive.

The minimum is 0 from that mean at both levels. Data then reaches the tap
registers no earlier than the mean clock edge at them, so hold needs only the
spread of the partition's ``clk_ch`` tree, and the tap has no delay chains.

An earlier version counted the partition's tap from the edge at its ``clk_ch``
pin and put four to five ``HB4xp67`` in front of each tap register for hold.
Flat across both levels every tap bit then missed setup by up to 206 ps (design
review S4), while each level passed on its own.

Gated share
-----------

The target is at least 60% of the ``clk_core`` registers, the return bus aside,
behind a regional gate.

=================================================  =============  ============
Region                                             Clock          Flops (est.)
=================================================  =============  ============
partition BIST, write data, WL queue               gate_test<c>   4 x 1,200
analysis lanes, spare counters, scheduler          gate_analysis  3,350
repair log and its write queue                     gate_log       190
partition command path and channel registers       ungated        4 x 600
top host, fence, APB bridge, register file         ungated        450
return bus, not counted                            ungated        1,026
=================================================  =============  ============

That makes 8,340 gated registers of 11,190, or 75%. Without registered read
data in the lanes and without a WL queue for the write data, the share would
fall to about 64%. The first synthesis gives the real counts.

RTL freeze
----------

The RTL is frozen at commit 458bc8a. The partition's gate-level simulation
(run ``route-2``) had found that a channel can leave power-up fenced, because
the command path kept a fence through a core reset by reading ``fence_ready``,
which has no reset; since 458bc8a a core reset that meets the channel's own
reset leaves the channel unfenced (interface, Resets). Both levels were then
rebuilt on that RTL (runs ``route-5`` and ``route-7``), and the partition's
gate-level simulation passes from zeros, all ones and three random starts.
After the freeze an RTL change needs a reason from a report, a review or a
failing test. The outline derived from the synthesized figures at the freeze
(54% in the partition, 50% at the top) is given in the README, for the
sign-off limits.

One change followed the freeze, with its reason in the design review (S5): a
``START`` accepted during a retest loaded its settings into the running retest,
so the BIST now wakes when the test's job starts (``ppr_job_control``). The
bench run ``retest_start`` covers it.