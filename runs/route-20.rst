route-20: repairs withdrawn before their PPR sequence, the APB reset's cut access, the partition's power and IR
==================================================================================================================

``route-20`` is the build of commit ``7eee133`` (RTL of ``37085c5``), both
levels rebuilt from synthesis by ``make signoff`` in the main checkout on a
new machine with an empty build folder. It carries two RTL mends, three new
bench checks and the partition's first sign-off of power and IR on the
locked limits as they now stand. A first build of ``4b7afeb`` in the same
folder reached the partition's sign-off and the top's routing and was
stopped when the repair mend was extended (``37085c5``).

Repairs after REPAIR_ENABLE is cleared
--------------------------------------

The repair scheduler checked its stop condition (``REPAIR_ENABLE`` low or a
``TABLE_CLEAR`` waiting) while it scanned and while it waited for log room,
but not once it had raised ``rep_request``. The partition holds a request
until the channel's running test has ended, so a repair enabled and disabled
again during a long test ran after the test with the enable at 0, and a
``TABLE_CLEAR`` written meanwhile waited for the whole test and then for the
repair.

- ``4b7afeb``: the scheduler withdraws a request that the channel has not
  started, and the partition gets a register output ``rep_busy``, so that the
  scheduler can tell a withdrawn request from one that the channel took in the
  cycle of the withdrawal (that one runs to its end and is logged and marked).
- ``37085c5``: with ``rep_busy`` rising at the job's start, a repair whose
  job had started but whose fence was still closing (grace window and drain)
  still ran after the enable fell. The command path now starts a PPR
  sequence only in a cycle in which ``rep_request`` is still held and tells
  the job control (``ppr_start``); a job without a started sequence ends
  without an answer when its request falls, and ``rep_busy`` rises after the
  sequence starts (for a retest, after its job starts).
- ``TABLE_CLEAR`` also withdraws a retest that waits for its channel's test;
  clearing ``REPAIR_ENABLE`` does not, because no later pass retests a soft
  repair.

The first APB transfer after rst_apb_n
--------------------------------------

The core register file's wait states (channel, table and log accesses) never
looked at the synchronized request, and the APB side starts a new transfer
once its own request, ready and the synchronized acknowledge are low, which
holds right after its reset while the core still serves the cut access. The
core then answered the old access under the new request. The register file
now notes a request that falls during an access (``access_cut``), finishes
the access whole and returns to idle without an answer, so the next transfer
is decoded afresh.

Bench checks
------------

Each was run on the RTL before its mend and fails there:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
     - Before the mend
   * - ``repair``
     - repairs enabled and disabled again (or ``TABLE_CLEAR`` written) while
       a channel 0 test runs: no PPR after the test, entries still pending,
       ``TABLE_BUSY`` low about 100 cycles after the clear, and the repairs
       run and are logged once the enable is set again
     - 0c2dbfe: ``channel 0: PPR sequence while repairs are disabled``, 5
       errors
   * - ``repair``
     - the same within a 255-cycle grace window with no test running
     - 5492880 (RTL of 4b7afeb): ``repairs withdrawn in the grace window by
       clearing REPAIR_ENABLE: channel 0 ran 1 PPR sequences``, 6 errors
   * - ``reset_apb``
     - a TABLE_LOW read held by a record drain, cut by a four-cycle APB
       reset, then a SPARES write or an ID read at the first edge after the
       release
     - 0c2dbfe: ``ID read after an APB reset that cut a held read: 00088009
       with pslverr 0, expected 50505201``, 4 errors

The bench's DRAM model now lets a fence whose request ended before it was
owned hand back without its first REFA, in that check's window only; the
interface states that behaviour of the command path (Fence, step 7).

The partition's power and IR
----------------------------

The locked partition limits now give the register files no ``macro_mw``, so
they count at their Liberty power at the workload (5.76 mW each). The
command's power and IR checks ran for the first time at this level, first
on the build of ``4b7afeb`` (power 23.55 mW, IR 0.54% and 0.52%) and then on
this build:

::

    PASS  power        5 of 5 items passed, 593 s
    PASS  ir           2 of 2 items passed, 620 s
    Worstcase IR drop: 3.75e-03 V   Percentage drop  : 0.54 %   (VDD)
    Worstcase IR drop: 3.63e-03 V   Percentage drop  : 0.52 %   (VSS)

The worst pins of both rails are the read-address register file's
(``u_read_address_fifo.u_ram.u_ram``, at 48.2, 19.9 um), where the command
draws the macro's 5.76 mW. The cells stay below a third of the limit (drop
map from the sign-off run's ``ir/NET.voltage.csv``, ``scripts/drop_map
--limit 0.8``, VDD left, VSS right):

.. image:: ppr_channel_drop_route-20.png

The own stand-in ``scripts/ir_drop`` read 0.533% and 0.507% on the same
database, its last run; it is removed, since the command now serves.

Partition
---------

- Rebuilt from synthesis (21,793 cells): global placement +117.1 ps,
  placement +78.3 ps, clock tree +4.6 ps and hold +4.7 ps (``rec_ready`` to
  the record FIFO's read pointer; ``route-19``: +36.3 ps).
- Global routing (160 s): -7.8 ps before repair, +16.2 ps and +5.0 ps on the
  incremental routes, +17.7 ps on fresh routes and the same after the second
  pass.
- Routing (1,256 s): setup +31.3 ps, hold -0.1 ps.
- ECO (564 s): round 1 changed 63 cells and routed 2,040 nets again, to
  +32.2 ps and +5.4 ps; round 2 found nothing.
- 24,691 cells (``route-19``: 24,746).

Top build
---------

- The top's netlist is the one of ``4b7afeb`` (the partition's ports did not
  change in ``37085c5``), rebuilt from the floorplan on the new views: global
  placement +17.4 ps, placement +17.8 ps, clock tree (263 s) -0.2 ps and hold
  +2.4 ps.
- Global routing (491 s): -48.4 ps before repair, +20.0 ps and +5.1 ps on the
  incremental routes, +4.8 ps on fresh routes and +19.3 ps after the second
  pass; the four-scene session read func setup +10.8 ps at SS and shift hold
  -10.6 ps at FF after its repair.
- Routing (1,458 s): setup +4.0 ps, hold -1.1 ps, 28 slew violations.
- ECO (1,674 s): round 1 repaired the slew violations with 56 new or resized
  cells and routed 5,236 nets again: +4.9 ps, hold +5.7 ps. Round 2 found
  nothing. The shift round changed 2 cells, routed 52 nets again and ended at
  func setup +5.2 ps at SS and hold +5.7 ps in both modes at FF.
- 39,179 cells (``route-19``: 39,119).

Sign-off
--------

``make signoff`` in the main checkout (``NUM_THREADS`` 12), then the
partition's record run and its whole run, then the top's record run and its
whole run, so that the top's ``levels`` reads the partition's PASS.

::

    SIGNOFF FAIL ppr_channel (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dampier_ppr (not signed off): 27 passed; failed: record; open: sdc, levels; not applicable: frozen, antenna, rebuilt, faults

The partition's ``record`` failed on its first ``power_mw``, and the top's on
``power_mw`` (124 against 29.958 mW; each partition now counts with its own
run's power) and ``excepted_endpoints`` (1,350 against 1,354). The top's
``levels`` read the partition's failing run.

The record runs, the partition's first, each on ``make signoff``'s
databases:

::

    SIGNOFF PASS ppr_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dampier_ppr (not signed off): 27 passed; failed: levels; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record
            fail pending/*: nothing fails under the pending row dampier_ppr:levels: remove the row

The top's ``levels`` passes its own item on the partition's PASS and fails
only because ``signoff/pending`` still listed it; the row is removed.

A cast for Icarus
~~~~~~~~~~~~~~~~~

The local CI run on ``3fcd8f1`` failed in the four-state check
(``scripts/xcheck``), which Icarus builds:

::

    rtl/ppr_register_file.sv:186: error: This assignment requires an explicit cast.
    rtl/ppr_repair_scheduler.sv:199: error: This assignment requires an explicit cast.
    xcheck: FAIL: iverilog could not build dampier_ppr

The new enum assignments from a conditional expression now carry a cast
(``b06a0ac``). In a scratch checkout, Yosys gives both levels the same
netlists as ``route-20``'s build, byte for byte, so the layout stands for
that RTL. A rewrite as ``if`` and ``else``, tried first, changed the top's
netlist and was not kept. The whole runs below read ``b06a0ac``'s RTL.

Whole runs after the record runs, the partition's first, against the new
rows of ``runs/signoff.csv``:

::

    SIGNOFF PASS ppr_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN dampier_ppr (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults

``record`` passes at both levels (20 of 20), and the top's ``levels`` passes
on the partition's PASS. The mutant survivors are those that
``tb/README.md`` lists.

Partition: setup +32.3 ps (func SS), hold +6.5 ps, power 23.52 mW (11.5 mW
of it the two register files), IR 0.54% and 0.52%. Top: setup +5.1 ps
(``host_ch1_col[12]`` to ``host_col[28]_reg/D``, func SS; ``route-19``:
+4.1 ps), hold +6.1 ps (``apb_pwdata[27]`` to ``apb_write_data[27]_reg/D``,
func FF; +5.7 ps); clock-pin slew 36.2 ps at TT (35.5 ps); port registers
within 46.9 ps of the mean at SS (43.2 ps; limit 47.15 ps); power 124.0 mW;
IR 0.487% (VDD) and 0.546% (VSS) against 1.2%. ``sdc`` stays open on its
``tool:`` row (-min 228.9 ps).

The top's drop map from ``make signoff``'s run, the same database as the
record run (``scripts/drop_map --limit 1.2 --pixel 1.08 --scale 1``, VDD
left, VSS right, red at 1.2%):

.. image:: dampier_ppr_drop_route-20.png

The worst VDD pin is a ``clk_core`` leaf buffer by the west edge
(``clkbuf_leaf_11_clock_trunk_leaves0_net``, 0.487%); the worst VSS pin is
``u_channel2``'s (0.546%), where the command draws the partition's power.
The top's drop at the worst partition pin (0.353% on VDD at ``u_channel0``,
0.546% on VSS) plus the partition's own (0.54% and 0.52%) is 0.89% and
1.07% against the chip's 2%.

Own checks
----------

The own checks of ``make signoff``:

======================  =====================================================
Check                   Result
======================  =====================================================
flat timing             PASS, both modes at SS and FF: func setup +5.1 ps at
                        SS, hold +6.1 ps at FF; shift setup +325.3 ps at SS,
                        hold +6.5 ps at FF
clock table             PASS, 30 rows; ``clk_core`` 431.3 to 514.1 ps at SS,
                        skew 82.8 ps (``route-19``: 84.3 ps), 42.3 ps at FF;
                        ``clk_ch`` skew 25.4 ps
scan shift              PASS, both levels (the top's ten chains, 22,872 flops
                        and 4 lockup latches; the partition's two, 4,378 and
                        1)
gated share             PASS, 69.2%
SLVT share              PASS, 0%
utilization             PASS, 54.5% and 49.5%
floorplan               PASS, both levels
======================  =====================================================

Before and after
----------------

=============================================  ==============  ==============
Figure                                         ``route-19``    ``route-20``
=============================================  ==============  ==============
partition verdict                              OPEN (power,    PASS
\                                              ir refused)
partition setup and hold, sign-off             +39.7, +3.3 ps  +32.3, +6.5 ps
partition power, IR (VDD, VSS)                 not run         23.52 mW,
\                                                              0.54, 0.52%
top setup, sign-off                            +4.1 ps         +5.1 ps
top hold, sign-off                             +5.7 ps         +6.1 ps
top routed setup (flow)                        -14.6 ps        +4.0 ps
flat ``clk_core`` skew at SS                   84.3 ps         82.8 ps
port registers off the mean (top, SS)          43.2 ps         46.9 ps
top power                                      29.96 mW        124.0 mW
top IR (VDD, VSS)                              0.580, 0.492%   0.487, 0.546%
top cells                                      39,119          39,179
=============================================  ==============  ==============

The top's power now counts each partition at its own run's 23.52 mW; before,
the partitions drew only what their timing views state. The top's worst VSS
pin is now ``u_channel2``'s, where the command draws that power.

Noticed and left
----------------

- The top's port registers sit within 46.9 ps of the mean at SS against
  47.15 ps (``host_row[68]_reg`` at 424.3 ps, mean 471.1 ps). It passes by
  0.3 ps and is not traced.
- A fresh global routing read 15.2 ps below the stage's incremental routes,
  and the next fresh routing 8.5 ps below the second repair.
- The fault-2 check rests on timing that holds a TABLE_LOW read past the
  APB reset; no port shows that the hold happened. The fence-withdrawal check
  lands in the grace window only. No bench run forces a withdrawal in the
  cycle in which the partition starts the sequence; that case rests on the
  reasoning written in ``rtl/ppr_repair_scheduler.sv`` and
  ``rtl/ppr_job_control.sv``.
- With the request gone when its fence is owned, the channel hands the fence
  back without the keeper's first REFA. The interface now states it (Fence,
  step 7); a controller sees one refresh interval stretched by the fence's
  closing time.

The ``sdc`` row tried again
---------------------------

``signoff run --only sdc`` on the top's ``route-20`` build (2026-12-24),
with ``signoff`` 1.6d as in the whole runs above, gives the same figures
(tool's lines, cut):

.. code-block:: text

    OPEN  sdc          26 of 28 items passed, 839 s
            fail input_delay/func: scan_in[1], scan_in[3], scan_in[5] and 1 more:
              [0.2289, 0.3289] ns against the mean clock arrival at SS (min at most 0,
              max at least 0.1); tap_ch0_rddata[0], ... and 1025 more: [0.2289, 0.5589] ns
              against the mean clock arrival at SS (min at most 0, max at least 0.33)
            fail output_delay/func: scan_out[1], scan_out[3], scan_out[5] and 1 more:
              [-0.2289, -0.1289] ns against the mean clock arrival at SS

``make signoff`` on commit 4ceaf30 (2026-12-25), from an empty build folder
on a new machine and with the same RTL and flow, rebuilt both levels and gave
route-20's figures again. The partition has its SIGNOFF PASS (setup +32.3 ps,
hold +6.5 ps, power 23.52 mW). The top is SIGNOFF OPEN with 29 checks passed
and the same two ``sdc`` lines (-min 228.9 ps), at setup +5.1 ps, hold
+6.1 ps and power 124.0 mW. Every own check passed. The bench of that commit
adds the reset checks of ``reset_core``, and the mutant draws left the same
survivors at both levels.

Next
----

- The top's ``sdc`` row (``tool:``).
