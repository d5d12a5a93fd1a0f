Protocol models
===============

Two parts of Dampier-PPR carry ordering rules that a bench run can only sample:
the fence of a channel, where the host controller, the command path, the
refresh keeper, the BIST, the PPR sequencer and the DRAM banks meet on one bus,
and the fail-row read-modify-write of an analysis lane, where records and the
repair scheduler share one single-port SRAM. We check both exhaustively with
Murphi models in ``model/``, at the smallest size at which the requests collide.
``make model`` builds them with rumur (Debian package ``rumur``), compiles the
generated verifiers with ``cc -O2 -mcx16`` and runs each with 8 threads and a
limit of 300 s. It fails when a verifier reports an error, a liveness property
that cannot be met, a cover property that is never reached, or runs out of
time. The logs are kept in ``build/model/``. The target runs outside CI.

Both models advance one ``clk_core`` cycle per step. Registers that are idle are
left undefined in the model, which keeps equal states equal.

Fence model
-----------

``model/fence.m`` holds one channel. The host controller sends one command word
per cycle through the three pass-through registers (top input, partition input,
partition output), and the partition output register is the DFI word that the
DRAM receives. The command path runs the fence from request to hand-back and
grants the bus to the keeper, the BIST and the PPR sequencer by messages: a
grant to the owner and a release back. The DRAM keeps per-bank state and the
timers of every command, and any word that its state does not expect is an
error (an ACT to an open or precharging bank, a command inside ``tRFC`` or
``tMOD``, a first ACT word not followed by its second, a REFA or MRS with a
bank open, a WR to a closed bank, a refresh in PPR mode, PPR programming cut
short outside a reset recovery).

The environment may at any time set or clear ``CH_CONTROL.FENCE``, start a test,
request a repair, let the refresh interval elapse and pulse ``rst_core_n`` once.
The controller issues ACT, PRE, REFA and WR to two banks, legally by its own
view of the banks. It keeps issuing for four cycles after it first sees
``fence_ready`` and may then go on issuing late words. A word it issued inside
that window is marked punctual.

.. list-table:: Fence model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Banks
     - 2
     - 32
   * - Host to DFI latency, request to ``CH_STATUS.FENCE_READY``
     - 3, 3
     - 3, 3
   * - Controller reaction, ``GRACE``
     - 4, 8
     - 4, 8
   * - ``tRP``, ``tMOD``, ``tRAS``, write recovery, ``tPGM``
     - 3 each
     - 14, 15, 33, 26, 1000 or more
   * - ``tRFC``
     - 14
     - 372
   * - ``tREFI``
     - any interval longer than ``tRFC``
     - 4134
   * - Test
     - 2 rows, each ACT, WR, PRE
     - March program
   * - ``rst_core_n``
     - one pulse of one cycle
     - four cycles or more

The timings are scaled down but keep the orders that matter: a reset pulse is
shorter than every command time, ``tRP`` and ``tMOD`` are longer than the two
cycles from one owner's last word to the next owner's first, and ``tRFC`` is longer than the twelve cycles from a
request to the closure of the fence.

The model checks:

- no host word reaches the DRAM unless it is punctual, and no punctual word is
  dropped except by a reset during a fence;
- one driver per DFI cycle, grants only to an agent that asked and releases
  only from the owner, never inside an ACT, and no half ACT at the DRAM;
- when ``CH_STATUS.FENCE_READY`` falls, every bank is precharged and idle, no
  refresh or ``tMOD`` is running and mode register 12 is out of PPR mode;
- a refresh that falls due while the fence is owned waits at most for the rest
  of one BIST row (``2 + tWR + tRP`` cycles in the model), or for the end of a
  PPR sequence;
- from every state the fence can hand back with every test and repair done
  (liveness);
- ten cover properties show that the colliding cases are reached, among them a
  closure between the two words of a host ACT, a host REFA in the grace window,
  a refresh due during a PPR sequence, a request during hand-back and a reset
  between the two words of a BIST ACT.

The fence model leaves out the RD command and its data phase (the drain treats
every command the same way, by its time), host PREA, per-bank REF and host MRS,
``tRCD`` and the other DRAM timings, the value of ``CH_LATE_COUNT`` (only that
late words are never forwarded), ``CH_CONTROL.ABORT``, ``rst_ch<c>_n`` and
``rst_apb_n``, more than one reset per run, and the other three channels.

Fail-row update model
---------------------

``model/fail_row_rmw.m`` holds one analysis lane cycle by cycle. Even cycles are
read slots and odd cycles write slots. An operation reads its set in a read
slot. In the next cycle the set arrives from the SRAM, the entry is updated, the
spare counters, ``UNREPAIRABLE_COUNT`` and ``SET_FULL`` (flops) are updated, and
the new set is held in the pending-write register. The pending write goes out
in the next write slot, the same cycle in which the following operation's read
data arrives, so a read of the same set takes the pending write instead of the
SRAM output. That bypass is the only one, and the lane never stalls a record.

Records take any read slot, at most one every two cycles. The repair scheduler
uses read slots that carry no record. It scans a set, repairs the lowest pending
way at or after its cursor, marks the entry repaired (or failing with
``pending`` clear after an aborted repair), and after a soft repair runs a
retest whose failing record the environment may send. Marks and scans are
operations of the same pipeline as records.

Every operation is also applied, at the read slot that accepts it, to a
reference table that applies records one at a time in order. The lane's updated
set and counters must equal the reference in the cycle of the update, and the
SRAM must equal the reference whenever the pipeline is empty. A further
invariant balances the spares: per bank, the spares taken equal the spares held
by its rows.

.. list-table:: Fail-row model sizes
   :header-rows: 1

   * - Quantity
     - Model
     - Design
   * - Sets, ways
     - 2, 2
     - 64, 4
   * - Rows per set, banks
     - 3, 2
     - any, 32
   * - ``SPARES.SOFT``, ``SPARES.HARD``
     - 1, 1
     - 1, 1 after reset
   * - Records per run
     - 5, plus retests
     - unbounded
   * - Records merged, ``UNREPAIRABLE_COUNT``
     - saturate at 3 and 7
     - saturate at 7 and 255

The model checks data (the reference comparison), loss and order (every
operation is compared in its own update cycle), spares that never go below zero
or above their setting, unrepairable rows and dropped records counted, no row
repaired twice, no retest record ahead of the mark of its soft repair, and that
from every state the scheduler and the pipeline can come to rest. Nine cover
properties show the bypass taken by a record, a scan and a mark, a full set,
spares exhausted, a failing retest with and without a hard spare, a hard repair
and an aborted repair.

It leaves out the failing-DQ mask and fail count (the records-merged count shows
a lost update as well), the ``partial`` and ``saturated`` flags,
``TABLE_CLEAR``, APB table reads, the repair log, ``CONTROL.REPAIR_ENABLE``,
the other three lanes and the scheduler's round robin, and resets.

Results
-------

``make model`` on the development machine (Xeon at 2.0 GHz, 8 threads):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``fence``
     - 2,329,920
     - 12,806,588
     - 94 s
     - no error, 10 covers reached
   * - ``fail_row_rmw``
     - 9,670,329
     - 16,904,803
     - 91 s
     - no error, 9 covers reached

The search itself takes about 12 s and 28 s. The rest is rumur's final liveness
pass, which runs on one thread.

Decisions
---------

Each row below was a counterexample of the model written as the interface
first stated it, or a choice the model needed. The model now follows the
decision, and each case is a bench test.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Counterexample or open point
     - Decision
   * - ``rst_core_n`` in a fence one cycle after a host ACT. The recovery PREA
       follows two cycles after release and violates ``tRAS``. With the design's
       timings the PREA also lands inside ``tRFC`` of a refresh issued just
       before the reset.
     - After release the channel waits until every command that left the block
       has finished, then issues PREA, waits ``tRP``, issues MRS to mode
       register 12 with value 0 and waits ``tMOD``. Only then does
       ``fence_ready[c]`` fall.
   * - The keeper released the bus right after its REFA, and the BIST's ACT
       arrived inside ``tRFC``. With the hand-back of step 7, the PREA lands
       inside ``tRFC`` of the keeper's last REFA (S2).
     - An owner releases the bus only once its last command has finished (the
       keeper ``tRFC`` after its REFA, the BIST ``tRP`` after its PRE, the PPR
       sequencer ``tMOD`` after its last MRS). The hand-back PREA is issued
       once every command on the bus has finished, and ``fence_ready[c]``
       falls ``tRP`` after it.
   * - ``rst_core_n`` between the two words of a BIST ACT. The sequencer is
       reset and the DRAM sees half an ACT.
     - An ACT whose first word has left the block is always completed in the
       next cycle. The output stage holds the second word without reset.
   * - A late host word issued in the last cycle that ``fence_ready`` was high
       reached the channel after ``CH_STATUS.FENCE_READY`` fell and was
       forwarded, after the controller had taken every bank as idle.
     - Host words are dropped for three more cycles after
       ``CH_STATUS.FENCE_READY`` falls, so every word issued while
       ``fence_ready[c]`` was high and after the grace window is a late word.
       This also holds when a new fence's grace window starts in those cycles.
   * - The first word of a late ACT was dropped in those cycles and its second
       word, arriving after them, was forwarded on its own.
     - The two words of an ACT are forwarded or dropped together, decided on
       the first word, and a dropped ACT counts once.
   * - A host REFA, then ``rst_core_n`` outside a fence, then a fence request.
       The reset had cleared the drain timer, so the closing PREA landed inside
       ``tRFC``.
     - The drain timer carries no reset, like the pass-through stages.
   * - The grace window of 8 cycles.
     - ``GRACE`` = 8 is exact. The controller sees ``fence_ready`` in cycle
       t+4 of a request in cycle t, its last word leaves in t+7 and reaches the
       DFI in t+10, the last of the cycles t+3 to t+10 in which host words still
       pass. With 7 the model drops that word.
   * - A request that arises during the hand-back.
     - The hand-back completes and ``fence_ready[c]`` falls. The new fence
       starts in the next cycle, so ``fence_ready[c]`` is low for three cycles
       and the controller's words in them pass in the new grace window.
   * - A test that is running holds off a pending repair, so tests started back
       to back can hold it off indefinitely.
     - Left as specified. The model checks only that every repair can still
       complete.
   * - A scheduler scan in the read slot after a record of the same set read
       the set without the record's pending write and missed its pending
       entry.
     - The bypass serves every read of the port (records, scheduler scans and
       marks, and APB table reads alike), not only the next record.
   * - A scheduler mark written into a free write slot as a masked write. A
       record that had read the set before the mark wrote the whole set back
       with the entry still pending, so the row would be repaired twice.
     - A scheduler mark is a read-modify-write through the lane's pipeline in a
       read slot that carries no record. Records never wait for it.
   * - Where spares and counts are decided.
     - Spare counters, ``UNREPAIRABLE_COUNT`` and ``SET_FULL`` are flops updated
       in the update cycle, in record order.
   * - When a retest may start.
     - The scheduler starts a retest only after its soft-repair mark has entered
       the lane, and it reads the set again after every repair.

To see that each check can fail, we ran copies of the models with one decision
taken back. Each stopped with the error below.

.. list-table::
   :header-rows: 1

   * - Change in the copy
     - Error
   * - ``GRACE`` of 7
     - host word inside its window not forwarded
   * - Keeper releases the bus right after its REFA
     - DRAM: command during tRFC
   * - Keeper releases at once and the hand-back waits only ``tRP``, without
       PREA (fence bit only, no test or repair)
     - fence_ready falls with the DRAM not idle
   * - BIST releases the bus right after its PRE
     - DRAM: REFA with a bank not precharged
   * - PPR sequencer releases right after its last MRS
     - DRAM: command during tMOD
   * - Reset does not complete a started ACT
     - DRAM: ACT cut in half
   * - No drop window after ``CH_STATUS.FENCE_READY`` falls
     - DRAM: late host word forwarded
   * - Drain timer cleared by ``rst_core_n``
     - DRAM: command during tRFC
   * - Recovery PREA right after release
     - DRAM: command during tRFC
   * - Reset hands the bus back at once
     - fence_ready falls with the DRAM not idle
   * - Refresh bound one cycle shorter
     - refresh overdue
   * - No bypass
     - table differs from records applied in order
   * - Bypass for records only
     - table differs from records applied in order
   * - Scheduler mark as a masked write
     - table differs from records applied in order
   * - Failing retest takes a hard spare without counting it
     - every spare taken is held by one row of its bank
