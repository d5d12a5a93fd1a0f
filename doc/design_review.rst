Design review
=============

Each finding below is a fault found in the plan before design work, with a
concrete failing case. The plan was fixed as stated, and each row names the
bench run, check or flow run that covers the case. S1 and S2 came from a second
reading of the plan and the requirements, S3 from the partition's first
gate-level simulation, S4 from the first flat timing of both levels, and S5
from a reading of the job control against the interface during the closure
work, which a bench run then confirmed.

Bench runs are named by their ``+test`` plusarg in ``tb/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 35 12

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A test ends with three records queued and a high threshold of eight, so
       ``gate_analysis`` never opens and the rows are never analysed. With a low
       threshold of two the ``clk_ch`` gate closes with reads outstanding, and
       the next test compares its bursts against stale read addresses.
     - A region runs while its work is requested. Thresholds act only while the
       producer is active, and afterwards every queue drains to empty. The
       ``clk_ch`` gate stays open while reads are outstanding or the merge
       buffer holds a row.
     - ``thresholds``, ``workload``, model ``fail_row_rmw``
   * - R2
     - serious
     - Host WR and RD held during a fence and replayed afterwards collide with
       data the PHY already moved and with new commands (seven cycles of
       latency against four).
     - No replay. Host words pass at fixed latency through a grace window, the
       fence closes at a command boundary and drains with data phases, late
       words are held back, counted and flagged.
     - ``fence``, model ``fence``
   * - R3
     - serious
     - A fence between the two words of an ACT sends half an activate followed
       by a precharge or refresh.
     - Closure and every change of bus owner happen at command boundaries
       decoded from the first ACT word.
     - ``fence``, model ``fence``
   * - R4
     - serious
     - ``rst_ch0_n`` alone in mid-test resets one side of each two-clock FIFO.
       The core side then reads stale records and repairs arbitrary rows.
     - Either domain's reset resets both sides of each FIFO through its own
       synchronizer. The test is aborted and flagged, and the tap is ignored
       until both sides are out of reset.
     - ``reset_ch``
   * - R5
     - serious
     - ``rst_core_n`` under full host traffic drops about seven commands and the
       return bus loses its beats.
     - The pass-through stages carry no reset. A reset during a fence keeps the
       channel fenced and runs a recovery sequence before hand-back.
     - ``reset_core``, model ``fence``
   * - R6
     - serious
     - In ``shift`` a chain hops from a ``clk_ch`` flop to a ``clk_core`` flop;
       the trees differ by about 250 ps and hold fails by about 185 ps.
     - Chains stay within one domain (partition chain 0 on the core clocks,
       chain 1 on ``clk_ch``), and the partition's ``shift`` SDC gives each
       clock port the top's source latency.
     - ``scripts/scan_shift`` (``make scan-shift``) on both levels;
       ``scripts/flat_timing`` in ``shift``
   * - R7
     - serious
     - Request flops on an early trunk tap break the 100 ps ``clk_core`` skew
       limit and the port-register window.
     - Request flops and enable synchronizers are on the balanced tree. The
       enable path is budgeted at the cycle less the gate's lead.
     - ``scripts/clock_table`` at SS and FF; sign-off ``slack`` (gating
       checks) and ``clocks``
   * - R8
     - serious
     - A ``fakeram7_64x256`` turned by 90 degrees puts its M4 pins in a row along
       M4, where none can be reached.
     - The fail-row SRAMs stay upright (R0 or MY), facing their lanes, and the
       north band is at least 46.8 um plus halo tall.
     - ``scripts/floorplan_check``
   * - R9
     - serious
     - The return bus and the configuration wires pass the repair-log SRAM on
       M6 alone: about 590 tracks for over 700 wires.
     - A macro-free west-to-east corridor with a track budget, and a narrow
       configuration bus.
     - top global-route overflow; ``scripts/floorplan_check``
   * - R10
     - minor
     - An asynchronously asserted force-open term changes ENA while the ICG
       latch is open and cuts a runt pulse.
     - The force-open term is a flop on the gate's ungated clock.
     - sign-off ``slack`` (gating checks at every ICG)
   * - R11
     - minor
     - The first outline leaves 17,580 um2 for the top, 53% instead of 50%.
     - The outline is derived from the full area sum at the first synthesis.
     - ``scripts/utilization``
   * - S1
     - serious
     - ``rst_ch0_n`` alone after a test, while ``gate_test0`` is stopped, resets
       the ``clk_ch`` pointers but not the core-side pointers, which sit on the
       stopped clock. The FIFO looks non-empty and old words reach the table.
     - The core-side FIFO pointers sit on ungated ``clk_core`` and count a push
       or pop only when the region's enable is 1, so the carried reset acts at
       once. ``gate_test<c>`` is also forced open while the carried reset is
       asserted.
     - ``reset_ch`` (idle case)
   * - S2
     - serious
     - A keeper REFA issued just before hand-back: ``fence_ready`` falls one
       cycle later and the controller's ACT reaches a bank that is still
       refreshing.
     - ``fence_ready`` falls only when ``tRP``, ``tRFC`` and ``tMOD`` have all
       passed and the keeper has stopped (interface, Fence, step 7).
     - ``fence``, model ``fence``
   * - S3
     - serious
     - Power-up from an arbitrary state: ``fence_ready`` has no reset, and the
       command path's reset keeps a fence when it reads 1, so a channel can
       leave power-up fenced and run the recovery sequence while host words
       are dropped.
     - A core reset that meets the channel's own reset, carried into
       ``clk_core``, leaves the channel unfenced (interface, Resets).
     - sign-off ``gatesim`` from all ones and random starts
   * - S4
     - serious
     - The read tap's budget (330 ps) counts from the mean arrival of the
       ``clk_ch`` registers, which sit in the partition, about 280 ps after the
       port edge at SS. The partition's constraints count its tap from the
       edge at its ``clk_ch`` pin, so its hold delay chains (four to five
       ``HB4xp67`` a bit) make every tap bit miss setup by up to 206 ps flat,
       while the top's run on the partition's views, which sees no register
       of that clock, passes.
     - The partition's tap budget (385 ps, the top's 330 ps plus its port
       buffer and wire) counts from the mean arrival of its own ``clk_ch``
       registers, as the top's does, and the delay chains are gone. The top's
       timing view of the partition carries the partition's insertion in its
       clock tree path, so both levels count from the same mean. In shift
       mode the taps reach only D pins of scan flops that take their scan
       input, so the top checks no hold from them there, and the channel
       chains' ``func`` budgets count from the partition's registers too.
     - ``scripts/flat_timing``: failed at ``route-6`` and ``route-7``, meets
       the tap at SS and FF at ``route-9``
   * - S5
     - serious
     - A ``START`` written while a retest runs is accepted, because
       ``TEST_BUSY`` is 0, and its wake made the BIST capture the new March
       program, pattern, timing, last column and ``ROW_FAST`` in the middle of
       the retest. The retest then ran with another test's tRCD, tRP and tRAS
       (127 errors in bench run ``retest_start``, among them a read 3 cycles
       after its ACT against the retest's tRCD of 6).
     - The BIST wakes when the test's job starts, not when ``START`` is
       accepted, so a test that waits behind a retest captures its settings
       only when it runs. This changed the partition's RTL after the freeze.
     - ``retest_start``
