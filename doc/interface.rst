Dampier-PPR interface
=====================

Dampier-PPR sits in the DFI command path of four HBM3 channels of one base-die
quadrant. It passes host commands to the PHY at a fixed latency, and on request
fences a channel, tests its DRAM with March sweeps, folds the failing bits into
per-row records, keeps a fail-row table per channel and repairs failing rows with
soft PPR first and hard PPR after a failing retest. This note specifies what is
seen at the ports and registers of the top (``dampier_ppr``) and of the channel
partition (``ppr_channel``). The floorplan and the clocking are in the plan.

All times are in cycles of the clock named. ``c`` is a channel index, 0 to 3.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Use
   * - ``clk_core``
     - 0.943 ns
     - command path, register file, return bus, and through the regional gates
       the test logic, the analysis engine and the repair log
   * - ``clk_ch0`` to ``clk_ch3``
     - 0.943 ns, any phase
     - read tap, compare and merge buffer of channel c
   * - ``clk_apb``
     - 10 ns
     - APB slave
   * - ``scan_clk``
     - 10 ns
     - every register when ``test_mode`` is 1
   * - ``rst_core_n``, ``rst_ch0_n`` to ``rst_ch3_n``, ``rst_apb_n``
     - asynchronous, active low
     - one reset per clock domain
   * - ``test_mode``, ``scan_en``
     - static in each mode
     - ``func`` mode: both 0. ``shift`` mode: both 1

Each reset is asserted asynchronously and released synchronously inside the
block, at each level. The minimum reset pulse is four cycles of the slower of the
reset's own clock and ``clk_core``.

Command words
-------------

The DFI command of a channel is one row word and one column word per
``clk_core`` cycle. HBM3 has ten row and eight column command pins sampled on
both edges, so a row word has 20 bits and a column word 16. Bits 9 to 0 of a row
word (7 to 0 of a column word) are the rising-edge half. The block decodes only
the fields below and passes every word unchanged.

.. list-table:: Row word
   :header-rows: 1

   * - ``[2:0]``
     - Command
     - Other fields
   * - ``111``
     - RNOP
     -
   * - ``010``
     - ACT, first cycle
     - ``[3]`` pseudo channel, ``[7:4]`` bank, ``[19:8]`` row bits 11 to 0
   * - ``110``
     - ACT, second cycle
     - ``[5:3]`` row bits 14 to 12, other bits 0
   * - ``000``
     - PRE (one bank)
     - ``[3]`` pseudo channel, ``[7:4]`` bank
   * - ``001``
     - PREA (all banks of both pseudo channels)
     -
   * - ``100``
     - REF (one bank)
     - ``[3]`` pseudo channel, ``[7:4]`` bank
   * - ``101``
     - REFA (all banks)
     -
   * - ``011``
     - reserved, treated as RNOP
     -

An ACT always takes two consecutive row words. The second word is part of the
command even if it carries the ``110`` code in error, so a command boundary
never falls between them.

.. list-table:: Column word
   :header-rows: 1

   * - ``[2:0]``
     - Command
     - Other fields
   * - ``111``
     - CNOP
     -
   * - ``001``
     - RD
     - ``[3]`` pseudo channel, ``[7:4]`` bank, ``[13:8]`` column
   * - ``010``
     - WR
     - ``[3]`` pseudo channel, ``[7:4]`` bank, ``[13:8]`` column
   * - ``100``
     - MRS
     - ``[7:3]`` mode register, ``[15:8]`` value
   * - others
     - reserved, treated as CNOP
     -

A burst is 256 bits: eight beats of the 32 DQ of one pseudo channel. Bit
``32*beat + dq`` of ``dfi_ch<c>_wrdata`` and ``tap_ch<c>_rddata`` is DQ ``dq``
of beat ``beat``. The write data of a WR is driven with ``dfi_ch<c>_wrdata_en``
high exactly ``WL`` cycles after the WR word appears at ``dfi_ch<c>_col``. The
PHY returns the burst of each RD on ``tap_ch<c>_rddata`` with
``tap_ch<c>_rddata_valid`` high for one ``clk_ch<c>`` cycle, in the order of the
reads.

The row key of a DRAM row is 20 bits: ``{pseudo channel, bank[3:0], row[14:0]}``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``host_ch<c>_row``
     - in
     - 20
     - ``clk_core``
     - north
     - host row word of channel c
   * - ``host_ch<c>_col``
     - in
     - 16
     - ``clk_core``
     - north
     - host column word of channel c
   * - ``fence_ready``
     - out
     - 4
     - ``clk_core``
     - north
     - bit c high from the fence request of channel c until its bus is handed back
   * - ``dfi_ch<c>_row``
     - out
     - 20
     - ``clk_core``
     - south
     - row word to the PHY
   * - ``dfi_ch<c>_col``
     - out
     - 16
     - ``clk_core``
     - south
     - column word to the PHY
   * - ``dfi_ch<c>_wrdata``
     - out
     - 256
     - ``clk_core``
     - south
     - test write data
   * - ``dfi_ch<c>_wrdata_en``
     - out
     - 1
     - ``clk_core``
     - south
     - test write data valid
   * - ``tap_ch<c>_rddata``
     - in
     - 256
     - ``clk_ch<c>``
     - south
     - read data tap
   * - ``tap_ch<c>_rddata_valid``
     - in
     - 1
     - ``clk_ch<c>``
     - south
     - read data tap valid
   * - ``ret_in_data``, ``ret_in_valid``
     - in
     - 512, 1
     - ``clk_core``
     - west
     - return bus of the neighbouring quadrant
   * - ``ret_out_data``, ``ret_out_valid``
     - out
     - 512, 1
     - ``clk_core``
     - east
     - the same bus, two cycles later
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``clk_apb``
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``clk_apb``
     - west
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``clk_apb``
     - west
     - write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``clk_apb``
     - west
     - read data, ready, error
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - ``scan_clk``
     - west
     - scan chains (``scan_out`` is 0 before scan insertion)

Latency and pass-through paths
------------------------------

- A host word at ``host_ch<c>_*`` appears at ``dfi_ch<c>_*`` exactly three
  ``clk_core`` cycles later while channel c is not fenced, and during the grace
  window of a fence. No host word is ever delayed, reordered or replayed.
- ``ret_out_*`` equals ``ret_in_*`` two ``clk_core`` cycles earlier, always.
- The command pass-through stages and the return bus carry no reset, valid bits
  included, so both keep flowing through ``rst_core_n``.

Fence
-----

A fence is requested for channel c while any of these holds: ``CH_CONTROL.FENCE``
is 1, a test started by ``CH_CONTROL.START`` is running, or a repair or retest
request from the repair scheduler is pending or running. The sequence is:

1. Request. ``fence_ready[c]`` rises four cycles after the cycle in which the
   request arises in the channel (``CH_STATUS.FENCE_READY`` one cycle earlier).
2. Grace window. For ``GRACE`` cycles after ``CH_STATUS.FENCE_READY`` rises,
   host words still pass at the fixed latency. With the request in cycle t,
   the controller sees ``fence_ready`` in cycle t+4, its last word leaves in
   t+7 and reaches the DFI in t+10, the last of the cycles t+3 to t+10 in which
   host words pass, so ``GRACE`` must be at least 8.
3. Closure. At the end of the grace window the fence closes at the next command
   boundary. If the last host row word of the window is the first cycle of an
   ACT, its second cycle is forwarded too.
4. Drain. The channel waits until every command forwarded before closure has
   finished: ``RL + 2`` after a RD, ``WL + 2 + tWR`` after a WR, ``tRAS`` after
   an ACT, ``tRP`` after a PRE or PREA, ``tRFC`` after a REF or REFA and
   ``tMOD`` after an MRS, each counted from the cycle the word left the block.
   It then issues a PREA and waits ``tRP``. ``CH_STATUS.OWNED`` rises.
5. Owned. The refresh keeper issues a REFA at once and then one every
   ``tREFI`` cycles. The BIST sequencer and the PPR sequencer use the bus
   between refreshes. The owner changes only at command boundaries, and an
   owner releases the bus only once its last command has finished: the keeper
   ``tRFC`` after its REFA, the BIST ``tRP`` after its PRE and ``RL + 2`` after
   its last RD, whichever is later, and the PPR sequencer ``tMOD`` after its
   last MRS. The keeper takes the bus only when every bank is precharged, and a
   PPR sequence is never interrupted. Refreshes that fall due while one owner
   holds the bus are issued as one REFA after the hold, and the interval keeps
   its grid from the first REFA, so a hold longer than ``tREFI`` loses
   refreshes. A BIST row holds the bus from its ACT to its PRE with at most 32
   reads in flight, so the tap's latency must keep a row within ``tREFI``.
6. Late host words. Any host row word other than RNOP, or column word other
   than CNOP, that reaches the channel after closure and before hand-back, or
   in the three cycles after ``CH_STATUS.FENCE_READY`` falls, is not
   forwarded. It is counted in ``CH_LATE_COUNT`` and sets
   ``CH_STATUS.LATE_COMMAND``. The two words of an ACT are forwarded or dropped
   together, decided on the first word, and a dropped ACT counts once. The
   three cycles cover every word that the controller sent while
   ``fence_ready[c]`` was high, including when a new fence's grace window
   starts in them.
7. Hand-back. When no request remains and the owner has finished, the keeper
   stops, though a refresh already due may still be issued first. A fence
   whose request has ended by the time it is owned is handed back at once,
   and its first REFA may be left out. Once every
   command on the bus has finished (``tRFC`` after the last REFA, ``tMOD``
   after the last MRS, ``tRP`` after the last PRE), the channel issues a PREA.
   ``CH_STATUS.FENCE_READY`` falls exactly ``tRP`` after it and
   ``fence_ready[c]`` one cycle later. Every bank is precharged and idle, no
   refresh is running and no mode register is in PPR mode when
   ``fence_ready[c]`` falls, so the controller may issue an ACT in the next
   cycle. The controller must resume refresh itself within ``tREFI`` of the
   fall.

Each wait of the fence, the recovery after a core reset and the PPR sequence is
a minimum. A command that waits only for the end of a wait follows within three
cycles of it, or four for the MRS that opens a PPR sequence. The hand-back PREA
comes five cycles after the last request ends, or within three cycles of the
end of the last command if that is later.

While a fence is closed, ``dfi_ch<c>_*`` carries only the keeper's, the BIST's
and the PPR sequencer's words, and RNOP and CNOP otherwise.

Requests that meet:

- A fence requested while the host's REFA is in flight: the REFA is forwarded if
  it is in the grace window, and the drain waits ``tRFC`` after it.
- A fence requested in the middle of an ACT: closure waits for the second word.
- A test started while a PPR sequence runs: the test waits until the sequence
  has ended. A repair requested while a test runs waits until the test ends.
- ``CH_CONTROL.FENCE`` cleared while a test runs: the fence holds until the test
  ends.
- A host word that arrives in the same cycle as the closure is forwarded if and
  only if it is inside the grace window.
- A request that arises during the hand-back lets the hand-back complete. The
  new fence starts in the next cycle, so ``fence_ready[c]`` is low for at least
  three cycles, and the controller's words in them pass in the new grace
  window.
- A running test holds off a pending repair of its channel, so tests started
  back to back can delay a repair without bound. Software starts a test only
  when ``STATUS.REPAIR_BUSY`` is 0 if repairs must go first.

Test sequence and records
-------------------------

Writing 1 to ``CH_CONTROL.START`` while ``CH_STATUS.TEST_BUSY`` is 0 starts a
test. ``CH_STATUS.TEST_BUSY`` rises in the next cycle and ``TEST_DONE`` and
``TEST_ABORTED`` clear. The test runs the March program of ``CH_MARCH0`` to
``CH_MARCH7`` over the address range of ``CH_RANGE_BANK``, ``CH_RANGE_ROW`` and
``CH_RANGE_COL``, once the fence is owned. A START while a test runs is ignored.

Address order. With ``CH_RANGE_COL.ROW_FAST`` at 0 an element with ascending
order visits pseudo channel, then bank, then row, then column, each from first
to last, with column fastest. Each row is opened with one ACT and closed with
one PRE for each element that visits it. With ``ROW_FAST`` at 1 the row is the
fastest and the column the second fastest (pseudo channel, then bank, then
column, then row), and every address is opened with its own ACT and closed with
its own PRE, so the reads of one row spread over the whole pass of its bank and
the merge buffer folds up to ``MERGE_DEPTH`` rows at once. A descending element
visits the same addresses in exactly the reverse order. At each address the
element's operations run in order. In both orders the last read of a row in an
element is the read of its last column that comes last in that element.

Data. The write data and the expected read data of an operation are
``pattern(background, seed, key, column) ^ {256{polarity}}``, where polarity is
the operation's polarity bit. ``pattern`` is defined by ``CH_PATTERN.BACKGROUND``:

.. list-table::
   :header-rows: 1

   * - Value
     - Name
     - Bit ``32*beat + dq``
   * - 0, 6, 7
     - solid
     - 0
   * - 1
     - checkerboard
     - ``dq[0] ^ beat[0] ^ row[0] ^ column[0]``
   * - 2
     - row stripe
     - ``row[0]``
   * - 3
     - column stripe
     - ``dq[0]``
   * - 4
     - address
     - bit ``dq`` of ``A = {key, column, beat, 3'b000} ^ {4{seed}}``
   * - 5
     - random
     - bit ``dq`` of ``xorshift(A)``, where ``x = A; x ^= x << 13; x ^= x >> 17;
       x ^= x << 5`` on 32 bits

Reads. The BIST issues a RD only when the read-address FIFO has a free entry
and the record path has room for every record that the outstanding reads can
still produce, so compare never has to stall the tap. Each read entry holds the
row key, column, polarity, background, seed and two flags: last read of its row
in this element, and retest.

Compare. Every burst on the tap while the fence of a running test or retest
is owned (``CH_STATUS.OWNED``) is compared with its expected data. A burst with
no outstanding read sets ``CH_STATUS.TAP_UNEXPECTED`` and is dropped. Bursts at
other times are ignored, so the PHY must return the burst of a host read
within ``RL + 2 + tRP`` cycles of its RD at ``dfi_ch<c>_col``. The failing-DQ
mask of a burst has bit ``dq`` set when any beat of that DQ differs, and its
fail count is the number of differing bits.

Merge. The merge buffer holds up to ``MERGE_DEPTH`` rows (20 in this build). A
burst with no failing bit changes nothing except that the last read of a row
evicts that row's entry, if it has one. A failing burst whose row is in the
buffer ORs its mask into the entry and adds its count. A failing burst of a new
row takes a free entry, or, when the buffer is full, the slot of the oldest
entry, which is evicted with the ``partial`` flag. A row's entry is evicted when
its last read has been merged. Bursts of one row may arrive back to back. At most
one record leaves the buffer per cycle, in eviction order.

.. list-table:: Record, 64 bits
   :header-rows: 1

   * - Bits
     - Field
   * - ``[19:0]``
     - row key
   * - ``[51:20]``
     - failing-DQ mask
   * - ``[60:52]``
     - fail count, saturating at 511
   * - ``[61]``
     - retest: the reads came from a retest
   * - ``[62]``
     - partial: evicted before the row's last read, because the buffer was full
   * - ``[63]``
     - saturated: the fail count reached 511

A test ends when every element has run and every read has been compared and
merged, and every record has been accepted by the analysis engine. Then
``TEST_BUSY`` falls and ``TEST_DONE`` rises. ``CH_CONTROL.ABORT`` stops the test
at the next row boundary. The rows already read are recorded normally, and
``TEST_ABORTED`` rises with ``TEST_DONE``.

With ``ROW_FAST`` at 1 a row has its last read of an element only at the end of
the element's pass over its bank, so the row boundary at which ABORT stops the
test is the end of that pass. Every row visited has then had its last read, and
the abort makes no record partial. The stop can therefore come up to one bank
pass after the write, that is every row and column of the range in one bank,
each address with its own ACT and PRE.

ABORT acts only on a test started by ``START`` and is ignored while none runs.
It does not stop a retest. A test that is aborted while it still waits for a
retest or PPR sequence to end issues no March command.

A retest runs the March program on its row alone, over the columns of
``CH_RANGE_COL`` and in the order that ``ROW_FAST`` selects. With ``ROW_FAST`` at
1 it reads the same addresses in the same order as with 0, but opens and closes
the row for each address.

Analysis and repair
-------------------

Each channel has a fail-row table of 64 sets of four ways. The set of a row key
is ``key[5:0]`` and its tag ``key[19:6]``. Records of a channel are applied in
the order they leave its merge buffer, at up to one record every two ``clk_core``
cycles per channel.

.. list-table:: Table entry, 64 bits
   :header-rows: 1

   * - Bits
     - Field
   * - ``[0]``
     - valid
   * - ``[2:1]``
     - state: 0 failing, 1 soft repaired, 2 hard repaired, 3 unrepairable
   * - ``[3]``
     - pending: a spare is taken and its repair has not run yet
   * - ``[4]``
     - hard: the spare taken last is a hard one
   * - ``[18:5]``
     - tag
   * - ``[50:19]``
     - failing-DQ mask, OR of every record
   * - ``[59:51]``
     - fail count, saturating sum at 511
   * - ``[60]``
     - retest failed
   * - ``[63:61]``
     - records merged, saturating at 7

A record is applied as follows.

- Hit (a valid way with the tag): the mask is ORed, the count added and the
  record count incremented. If the record is a retest, the state is soft
  repaired and nothing is pending, then ``retest failed`` is set and a hard
  spare of the bank is taken: the entry gets ``pending`` and ``hard``. With no
  hard spare left the state becomes unrepairable.
- Miss with a free way: the lowest free way is filled with the record in state
  failing. A soft spare of the bank is taken if one is left, else a hard spare
  (``hard`` set), and ``pending`` is set. With neither left the state is
  unrepairable.
- Miss in a full set: the record cannot be kept. ``UNREPAIRABLE_COUNT`` of the
  channel is incremented and ``STATUS.SET_FULL`` is set.
- Every entry that becomes unrepairable also increments ``UNREPAIRABLE_COUNT``.

Spares are counted per bank (32 banks per channel, both pseudo channels). Each
bank has ``SPARES.SOFT`` soft and ``SPARES.HARD`` hard spares after a table
clear. Two records of one set in consecutive slots are applied in order, the
second seeing the first's result. Every read of the table (records, the
scheduler's scans and marks, and APB table reads) sees every earlier update.
Records are applied whether or not repairs are enabled, and applying a record
never waits for a repair. A scheduler mark is a read-modify-write in a slot
that carries no record.

Repairs run only while ``CONTROL.REPAIR_ENABLE`` is 1. The repair scheduler
visits the channels with pending entries in round-robin order. In a channel it
reads the table from set 0 to set 63, and for each way from 0 to 3 whose entry
is pending:

1. waits while the repair log is full;
2. has the channel fence and run the sPPR or hPPR sequence on the row (after the
   channel's running test, if any, has ended);
3. writes a log entry;
4. marks the table entry soft or hard repaired and clears ``pending``;
5. after a soft repair, has the channel run the March program on that row
   alone, as a retest. A failing retest shows as a retest record and makes the
   entry pending again for a hard repair, which a later pass of the scheduler
   runs. A passing retest leaves the entry soft repaired.

The order of repairs across channels is free. Within a channel they follow
ascending set and way in each pass. A repair runs from the first command of
its PPR sequence. One that still waits for its channel's test or fence is
withdrawn by clearing ``REPAIR_ENABLE`` or by ``TABLE_CLEAR``, and its entry
stays pending. ``TABLE_CLEAR`` also withdraws a retest that waits for its
channel's test. The scheduler runs one repair at a time, so a repair that
waits for its channel's test holds off the other channels' repairs too.
``TABLE_CLEAR`` written while a repair runs takes effect when that repair has
ended, and the scheduler then starts afresh.
Clearing ``REPAIR_ENABLE`` ends the pass once a running repair and its retest
have ended. The pass is not resumed, and the next starts at set 0 of the next
channel in round-robin order.

A PPR sequence on the bus is: MRS to mode register 12 with value 1 (soft) or
2 (hard), wait ``tMOD``, ACT to the row, wait ``tPGM_SOFT`` cycles or
``4096 * tPGM_HARD`` cycles and at least ``tRAS``, PRE of the bank, wait
``tRP``, MRS to mode register 12 with value 0, wait ``tMOD``.

If ``rst_ch<c>_n`` cuts a repair short, the log entry has the aborted bit, the
entry returns to failing with ``pending`` clear and the spare stays taken. A
cut repair skips the rest of its programming wait, keeping ``tRAS`` after its
ACT, and ends with PRE, ``tRP``, MRS 12 = 0 and ``tMOD``. A repair cut before
its ACT issues no ACT. Its first MRS and ``tMOD`` still run, even when the cut
came before them, and MRS 12 = 0 and ``tMOD`` follow. A cut retest leaves its
entry soft repaired, unless a retest record applied before the cut made it
pending for a hard repair.

.. list-table:: Repair log entry, 32 bits
   :header-rows: 1

   * - Bits
     - Field
   * - ``[19:0]``
     - row key
   * - ``[21:20]``
     - channel
   * - ``[22]``
     - 1 hard, 0 soft
   * - ``[23]``
     - aborted
   * - ``[31:24]``
     - sequence number, the entry's index since the last log clear, from 0

The log has 256 entries. When it holds 256, ``STATUS.LOG_FULL`` is 1 and the
scheduler waits until ``CONTROL.LOG_CLEAR`` empties it.
No repair is ever performed without its log entry.

Regional clocks
---------------

Each region is clocked while its work is requested, and otherwise by the
two-threshold rule of "Fast Adaptive Speed Scaling Mechanism and Implementation
on NetFPGA Platform", section 2.2, with inclusive thresholds, applied to its
input queue.

.. list-table::
   :header-rows: 1

   * - Gate
     - Runs while
     - Queue, thresholds
     - Producer, active while
   * - ``gate_test<c>``
     - a test or retest of channel c runs, the channel is in reset, or channel
       c's records are being moved to the analysis engine
     - channel c's record FIFO, ``CH_THRESHOLD``
     - channel c's test or retest, until its BIST has issued its last command
       and every read has been compared and merged
   * - ``gate_analysis``
     - any channel requests it, a record is being applied, repairs are enabled
       and an entry is pending, a repair runs, a table clear or table read is
       pending, or ``clk_core`` is in reset
     - the four record FIFOs, through the channels' requests
     - as for ``gate_test<c>``
   * - ``gate_log``
     - a log read is pending, or ``clk_core`` is in reset
     - the log write queue (4 entries), ``LOG_THRESHOLD``
     - the repair scheduler, while ``STATUS.REPAIR_BUSY`` is 1
   * - ``clk_ch<c>`` root gate
     - a test or retest of channel c runs, a read is outstanding, compare or the
       merge buffer holds a burst or row, or either domain is in reset
     -
     -

``GATE_STATUS`` and ``GATE_ACTIVITY`` show the enables.

While its producer is active a queue's region starts when the queue reaches the
high threshold and stops when it falls to the low one, so it stays stopped while
the queue holds fewer entries than the high threshold. Once the producer is
done, any entry starts the region, and the queue is drained to empty before the
region stops. Thresholds are clamped on write: high to 1 through 32
(``CH_THRESHOLD``) or 1 through 4 (``LOG_THRESHOLD``), and low to 0 through high
minus 1.

The same rule holds for the log write queue. A pending log write does not by
itself start ``gate_log``, so with ``LOG_THRESHOLD`` at 3 and 4 up to three
entries wait in the queue while repairs go on. At the reset values (low 0,
high 1) the region runs for every write. A log read is work, and the queued
writes reach the log before the read, so ``LOG_DATA`` returns every repair
logged before it.

Each request is a register on ``clk_core``, so an enable follows its queue one
cycle late. The region starts in the cycle after the queue reaches the high
threshold and stops in the cycle after it falls to the low one. The log region
takes one entry in each cycle it runs, so without a new write meanwhile it stops
with the queue one entry below the low threshold (empty when the low threshold
is 0).

Resets
------

``rst_core_n`` alone:

- Host words and the return bus keep flowing at their fixed latency.
- All registers of ``clk_core`` reset, the partitions' included. A test or
  retest in progress ends, and the test logic of each channel and its
  ``clk_ch`` side (compare, merge buffer, both FIFOs) are reset.
- If channel c was fenced when the reset arrived, ``fence_ready[c]`` stays high
  through the reset. An ACT whose first word had left the block is completed in
  the next cycle, because the output stage holds the second word without reset.
  After release the channel waits until every command that left the block has
  finished, issues a PREA, waits ``tRP``, issues MRS to mode register 12 with
  value 0 and waits ``tMOD``. Only then does ``fence_ready[c]`` fall. Host words
  that arrive meanwhile are late words. If channel c was not fenced, nothing is
  seen on its DFI.
- A BIST write whose data phase falls after the reset gets no write data, so
  its column holds unknown data. The test it belonged to is lost anyway.
- The drain timer, which tracks when the commands that left the block finish,
  carries no reset, so a fence requested right after an unfenced reset still
  waits out a host REFA issued before it.
- APB transfers are held (``apb_pready`` low) until the core side is out of reset.
- Tables, spare counts and the repair log are cleared at release, so the first
  ``TABLE_INDEX`` read after release returns 0.

``rst_core_n`` together with ``rst_ch<c>_n`` (power-up):

- A core reset that meets the channel's own reset, carried into ``clk_core``,
  in any of its cycles leaves channel c unfenced: ``fence_ready[c]`` is low at
  release and no recovery sequence is issued, because the DRAM behind the
  channel is taken to be initialised again.
- The drain timer has no reset, so the first drain after power-up may last
  until 1,025 ``clk_core`` cycles into the power-up reset.

``rst_ch<c>_n`` alone:

- The compare, merge buffer and ``clk_ch`` sides of both FIFOs of channel c
  reset, and the reset is carried into ``clk_core``, where it resets the
  ``clk_core`` sides of both FIFOs, whether or not ``gate_test<c>`` is running.
- A running test or retest of channel c is aborted: ``TEST_ABORTED`` and
  ``TEST_DONE`` rise, the BIST stops issuing, closes its row, and the fence then
  hands back. Records that had already reached the record FIFO may still be
  applied in the two or three cycles the reset takes to cross, because they
  describe real failures. No burst that arrives after the reset is compared,
  and after the reset both FIFOs hold nothing from before it, so the next test
  gives exactly its own records.
- The tap is ignored until both sides are out of reset.
- A test started while ``rst_ch<c>_n`` is asserted runs once the channel side
  is out of reset. One started in the two or three cycles the reset takes to
  cross is aborted like a running test.
- Other channels and the host path are not affected.

``rst_apb_n`` alone:

- The APB slave resets. A transfer in progress is dropped: its register access
  either took effect whole or not at all. ``apb_pready`` is low during the reset.
- Nothing else changes.

No port accepts a transfer while the logic behind it is in reset. The first
cycle after any reset is released accepts a transfer normally.

APB and registers
-----------------

APB transfers take at least six ``clk_apb`` cycles, because each crosses to
``clk_core`` and back. Addresses not listed read 0 and answer with
``apb_pslverr`` high, and writes to them are ignored. Read-only fields ignore
writes. Fields marked W1 read 0 and act when 1 is written. RW fields without a
value in parentheses reset to 0, and bits not listed read 0.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Fields
   * - ``0x000``
     - ID
     - RO ``0x5050_5201``
   * - ``0x004``
     - CONTROL
     - ``[0]`` REPAIR_ENABLE (RW, 0). ``[1]`` LOG_CLEAR (W1: empties the log,
       writes still queued included). ``[2]`` TABLE_CLEAR
       (W1: clears the four tables and the spare counts, about 70 cycles)
   * - ``0x008``
     - STATUS
     - RO. ``[3:0]`` fence_ready. ``[4]`` LOG_FULL. ``[5]`` TABLE_BUSY.
       ``[6]`` REPAIR_BUSY (repairs enabled and an entry pending, or a repair running). ``[7]`` SET_FULL (sticky,
       cleared by TABLE_CLEAR)
   * - ``0x00C``
     - SPARES
     - RW. ``[1:0]`` SOFT (1). ``[3:2]`` HARD (1)
   * - ``0x010``
     - LOG_THRESHOLD
     - RW. ``[2:0]`` LOW (0). ``[10:8]`` HIGH (1), clamped as above
   * - ``0x014``
     - LOG_COUNT
     - RO. ``[8:0]`` repairs logged since the last clear, writes still in the
       log write queue included, 0 to 256
   * - ``0x018``
     - LOG_INDEX
     - RW. ``[7:0]`` entry that LOG_DATA returns
   * - ``0x01C``
     - LOG_DATA
     - RO. Log entry ``LOG_INDEX``; an entry not yet written reads 0
   * - ``0x020``
     - TABLE_INDEX
     - RW. ``[1:0]`` channel. ``[7:2]`` set. ``[9:8]`` way
   * - ``0x024``
     - TABLE_LOW
     - RO. Bits 31 to 0 of the entry at TABLE_INDEX; the read also latches
       bits 63 to 32 for TABLE_HIGH
   * - ``0x028``
     - TABLE_HIGH
     - RO. Bits 63 to 32 latched by the last TABLE_LOW read
   * - ``0x02C``
     - UNREPAIRABLE_COUNT
     - RO. Byte c counts unrepairable rows and dropped records of channel c,
       saturating at 255; cleared by TABLE_CLEAR
   * - ``0x030``
     - REPAIR_COUNT
     - RO. ``[15:0]`` soft repairs, ``[31:16]`` hard repairs since reset. A
       repair cut short is not counted
   * - ``0x034``
     - GATE_STATUS
     - RO. Enables in this cycle: ``[3:0]`` ``gate_test<c>``, ``[4]``
       ``gate_analysis``, ``[5]`` ``gate_log``, ``[11:8]`` the core-side request
       of the ``clk_ch<c>`` root gate
   * - ``0x038``
     - GATE_ACTIVITY
     - Same layout, each bit set whenever its enable has been 1 since the bit
       was last cleared; write 1 to clear. Set by reset

Channel c's registers sit at ``0x100 + 0x100*c`` and are carried to the
partition over its configuration bus. Offsets:

.. list-table:: Channel registers
   :header-rows: 1

   * - Offset
     - Name
     - Fields
   * - ``0x00``
     - CH_CONTROL
     - ``[0]`` FENCE (RW, 0). ``[1]`` START (W1). ``[2]`` ABORT (W1).
       ``[3]`` CLEAR_ERRORS (W1: clears LATE_COMMAND, TAP_UNEXPECTED,
       CH_LATE_COUNT)
   * - ``0x04``
     - CH_STATUS
     - RO. ``[0]`` FENCE_READY. ``[1]`` OWNED. ``[2]`` TEST_BUSY. ``[3]``
       TEST_DONE. ``[4]`` TEST_ABORTED. ``[5]`` LATE_COMMAND. ``[6]``
       TAP_UNEXPECTED. ``[7]`` PPR_BUSY (a repair or retest request of the
       scheduler is pending or running on the channel)
   * - ``0x08``
     - CH_LATE_COUNT
     - RO. ``[15:0]`` late host commands, saturating
   * - ``0x0C``
     - CH_TIMING0
     - RW. ``[7:0]`` tRCD (14). ``[15:8]`` tRP (14). ``[23:16]`` tRAS (33).
       ``[31:24]`` tWR (16)
   * - ``0x10``
     - CH_TIMING1
     - RW. ``[5:0]`` RL (20). ``[11:8]`` WL (8, values below 2 read 2).
       ``[25:16]`` tRFC (372)
   * - ``0x14``
     - CH_TIMING2
     - RW. ``[15:0]`` tREFI (4134). ``[23:16]`` GRACE (8, written values below
       8 read 8). ``[31:24]`` tMOD (15)
   * - ``0x18``
     - CH_PPR_TIMING
     - RW. ``[15:0]`` tPGM_SOFT (1000). ``[31:16]`` tPGM_HARD, in units of 4096
       cycles (50000)
   * - ``0x1C``
     - CH_RANGE_BANK
     - RW. ``[0]`` first pseudo channel. ``[1]`` last. ``[7:4]`` first bank.
       ``[11:8]`` last bank
   * - ``0x20``
     - CH_RANGE_ROW
     - RW. ``[14:0]`` first row. ``[30:16]`` last row
   * - ``0x24``
     - CH_RANGE_COL
     - RW. ``[5:0]`` last column; columns 0 to last are tested. ``[8]``
       ROW_FAST (0): the row is the fastest address
   * - ``0x28``
     - CH_PATTERN
     - RW. ``[2:0]`` BACKGROUND. ``[15:8]`` SEED
   * - ``0x2C``
     - CH_THRESHOLD
     - RW. ``[5:0]`` LOW (2). ``[13:8]`` HIGH (8), clamped as above
   * - ``0x34``
     - CH_RECORD_COUNT
     - RO. ``[15:0]`` records sent to the analysis engine since reset, wrapping
   * - ``0x40`` to ``0x5C``
     - CH_MARCH0 to CH_MARCH7
     - RW, one March element each. ``[0]`` enable (elements after the first
       disabled one are skipped). ``[1]`` descending. ``[3:2]`` number of
       operations minus one. ``[11:4]`` operations, two bits each from bit 4:
       ``[0]`` 1 write, 0 read; ``[1]`` polarity

A range with its last value below its first is empty, and a test over it ends
at once with no command. Register values that the test logic uses are taken
when the test or retest starts and held until it ends. A test starts when
START is written, or later if it waits for a retest, a PPR sequence or a
channel reset. A write in the cycle in which a test or retest starts may or may
not reach it.

Partition ports
---------------

``ppr_channel`` has the channel's south ports without the channel index
(``dfi_row``, ``dfi_col``, ``dfi_wrdata``, ``dfi_wrdata_en``, ``tap_rddata``,
``tap_rddata_valid``) and these:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``, ``clk_core_test``, ``clk_ch``
     - in
     - 1
     -
     - ungated core clock, the output of ``gate_test<c>``, channel clock
   * - ``rst_core_n``, ``rst_ch_n``
     - in
     - 1
     -
     - resets, asynchronous
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - ``scan_clk``
     - chain 0 on the core clocks, chain 1 on ``clk_ch``
   * - ``host_row``, ``host_col``
     - in
     - 20, 16
     - ``clk_core``
     - host words from the top's input register
   * - ``fence_ready``
     - out
     - 1
     - ``clk_core``
     - to the top's output register
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 6, 32
     - ``clk_core``
     - register request, one cycle; ``cfg_addr`` is the word offset
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``clk_core``
     - answer, exactly two cycles after ``cfg_valid``. A write takes effect
       in the cycle of its ``cfg_ack``
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - ``clk_core``
     - record to the analysis lane; ``rec_valid`` is already qualified by the
       test region's enable
   * - ``rec_ready``
     - in
     - 1
     - ``clk_core``
     - lane ready, already qualified by the analysis region's enable, so a
       record moves in each cycle with both high
   * - ``rep_request``, ``rep_op``, ``rep_key``
     - in
     - 1, 2, 20
     - ``clk_core``
     - repair request, level, held until ``rep_ack`` rises or withdrawn while
       ``rep_busy`` is low; ``rep_op`` 0 soft repair, 1 hard repair, 2 retest.
       ``rep_op`` and ``rep_key`` are held with ``rep_request``. After a
       withdrawal they stay until the next cycle, and until ``rep_ack`` rises
       if ``rep_busy`` is high in that cycle
   * - ``rep_ack``, ``rep_aborted``
     - out
     - 1, 1
     - ``clk_core``
     - four-phase answer: ``rep_ack`` rises when the operation has ended and
       falls after ``rep_request`` falls
   * - ``rep_busy``
     - out
     - 1
     - ``clk_core``
     - register output, high from the cycle after a retest job or a PPR
       sequence starts until ``rep_ack`` rises. A request withdrawn while it
       is low ends without an answer, and an operation that starts in the
       cycle of the withdrawal runs to its end and is answered
   * - ``test_clock_request``
     - out
     - 1
     - ``clk_core``
     - register output, drives the enable of ``gate_test<c>``
   * - ``analysis_request``
     - out
     - 1
     - ``clk_core``
     - register output, asks for ``gate_analysis``
   * - ``channel_clock_request``
     - out
     - 1
     - ``clk_core``
     - register output, the core-side request of the ``clk_ch`` root gate, for
       ``GATE_STATUS``

``cfg_valid`` sampled at the first two rising edges of ``clk_core`` after
``rst_core_n`` rises at the pin is ignored, and at the third it may be. The top
sends no request that early.
