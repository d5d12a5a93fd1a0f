# Dampier-PPR testbench

`dampier_ppr_tb` drives the top `dampier_ppr` at its ports and checks it there
against the reference model `model/ppr_model_pkg.sv`. The same bench verifies
the channel partition: `designs/ppr_channel.json` builds it around the top's
RTL and takes `dut.u_channel0` as the partition under test, so the checks that
involve channel 0 are the ones that count for `ppr_channel`.

## Models

| File | Role |
|---|---|
| `tb/ppr_host_model.sv` | memory controller of one channel, drives the host command words and follows `fence_ready` |
| `tb/ppr_dram_model.sv` | DRAM and PHY of one channel: stuck bits, the read tap and the checks of the DFI command path |
| `tb/ppr_return_traffic.sv` | return bus source and its two-cycle latency check |
| `tb/ppr_apb_master.sv` | APB master with single transfers |
| `tb/ppr_bench_pkg.sv` | state shared by the models: host controls, DRAM contents, observations |
| `model/ppr_model_pkg.sv` | register shadows, fail-row tables, repair log and counters as the interface defines them |

## Runs

A run is chosen with `+test=NAME`. It passes when its last line is
`BENCH PASS`. A watchdog ends a run that hangs, with `BENCH FAIL`. The sign-off
allows twelve runs and all twelve are in use, so new checks go into the run
whose subject they share.

| Run | Subject |
|---|---|
| `workload` | sustained March tests on all four channels with host traffic, the repairs they leave, compare and analysis throughput (the power workload) |
| `idle` | host traffic only, no gate opens and no status changes |
| `thresholds` | record FIFO and log queue thresholds, records held under the high threshold, row-fast order with more rows than the merge buffer holds |
| `fence` | drain of host traffic, refresh while owned, grace window and late words |
| `repair` | soft and hard repairs, retests, TABLE_CLEAR during a repair, repairs withdrawn while they wait for a test or a fence |
| `reset_core` | core resets unfenced and fenced, transfers held by the reset, channel registers after it |
| `reset_ch` | channel resets during tests, with queued records and reads, during a PPR sequence, and of an idle channel against its test gate request |
| `reset_apb` | APB resets that cut transfers, reads held by records and cut, and a transfer held across the release |
| `limits` | full sets, exhausted spares, saturated counts, a full log and LOG_CLEAR |
| `apb` | reset values, clamps, read-only and unmapped registers, W1 fields |
| `control` | ABORT, START while busy, empty ranges, stray bursts, status bits |
| `retest_start` | START during a retest keeps the retest's settings |

The sign-off runs them with `signoff run signoff/dampier_ppr.toml --only
lock,design,bench` and the same for `signoff/ppr_channel.toml`.

## Mutant survivors

We answer each mutant that survives at either level with a check, or with
the reason that no port can see it, and list those still open. A mutant is
named here by its change, since its number depends on the draw. With the
checks below, the default draw on the current RTL catches 30 of 30 and 18 of
20 at the top, and 27 of 30 and 18 of 20 in the partition.

| Level | Change | Answer |
|---|---|---|
| top | `ppr_bist.sv:101`, bit 4 of `record_count` inverted in `outstanding` (channel 0) | `thresholds`, channel 0 reads at RL 20 while 15 records are held, no gap in any row |
| top | `ppr_reset_sync.sv:12`, `stage_one` of the APB reset synchronizer stuck at 0 | `reset_apb`, a read held across the release answers after 6 `clk_apb` edges |
| top | `ppr_channel_registers.sv:97`, reset value of `request_valid` inverted (channel 1) | `reset_core`, CH_TIMING0 of every channel after a reset that follows a channel write |
| top | `ppr_channel_registers.sv:150`, reset of `last_column` lost | `reset_core`, every RW channel register of the four channels after a core reset, each written away from its reset value first |
| top | `ppr_merge_buffer.sv:105`, `fill[8]` stuck at 0 for `slot_mask` (channel 0) | equivalent, below |
| top | `ppr_repair_log.sv:120`, `read_take` inverted as the enable of `read_zero` | open, below |
| partition | `ppr_region_request.sv:28`, `at_high` inverted in `u_test_request` | `reset_ch`, test gate request after a reset of idle channel 0 |
| partition | `ppr_read_address_fifo.sv:104`, `push_counted` stuck at 0 for `core_count` | open, below |
| partition | `ppr_sync.sv:13`, `stage_two` of the record FIFO's core status synchronizer stuck at 0 | equivalent, below |
| partition | `ppr_record_fifo.sv:143`, `!pop` stuck at 1 in `spare_from_store` | equivalent, below |
| partition | `ppr_job_control.sv:220`, `rep_request` stuck at 1 in the clear of `rep_aborted` | not visible at the top, below |
| partition | `ppr_channel_tap.sv:146`, `ch_reset` stuck at 0 for `busy` | equivalent, below |

### Log read of an entry being pushed

The mutant takes `read_zero` in the `clk_log` cycle after the read is taken
instead of in that cycle. The two differ only when a repair is pushed into the
log queue in the very cycle that a LOG_DATA read of the entry it becomes is
taken, and only if the SRAM still holds an older word at that index from
before a LOG_CLEAR. The read is started from APB and the push by the end of a
PPR sequence, and no short run can put both on one `clk_core` cycle over a
cleared entry. We tried a poll of LOG_DATA during the 256 repairs of `limits`.
It met the push cycle three times, but over words never written, which read 0
in both versions, so we did not keep it. The mutant is not equivalent and
stays open.

### Merge write of a buffer slot

Yosys keeps `slot_mask` as an array with three write ports per slot, in the
order shift, fill and merge, and enables the merge port with
`!shift & !fill & merge_here`. The mutant drops `fill[8]` from that enable
only. `fill[8]` needs `allocate` and `merge_here[8]` needs `merge_in_place`,
which are registered from one lookup with `lookup_hit_any` low and high
respectively, so the two are never high together and the enable does not
change. A stronger fault that loses the fill of slot 8's mask altogether is
caught by `thresholds`, whose row-fast test has bits that fail a single r1
read of their row.

### Read count without the push of the cycle

The mutant leaves the push of the current cycle out of the read-address
FIFO's `core_count` for one cycle, so the count is one low in every cycle that
follows a push. For the FIFO itself this is harmless. The room rule then lets
33 reads be in flight instead of 32, and the channel side holds 34 of them
(the 32 words of the store plus the head and spare flops). An unread word is
overwritten only when the head and spare are both full with no pop, which
takes 35 reads in flight. A scratch run at read latency 63, where the FIFO
fills before the first burst returns, reached 33 on the mutant and passed.

The count also feeds `outstanding`, so the record room lets one more read out
than the reserve of `READS_IN_FLIGHT` (3) allows. The record FIFO could then
overflow only in the worst case that the reserve is sized for, with every read
giving two records at the limit, and the flooded tests of `thresholds` on
channel 0 did not reach it. We have no proof and no short test for this part,
so the mutant stays open.

### Core reset status into the record FIFO's channel side

Without `core_reset_seen`, the channel side of the record FIFO still clears
its pointers at every reset, since both `rst_ch_n` and `rst_core_n` (through
`core_reset_synced` in the tap) raise `ch_reset`. Only the start and end of
the clear move, by a few `clk_ch` cycles. No record is pushed in that span.
A push needs a read issued after the reset, and the BIST issues none while the
read-address FIFO's core side is in reset, where its count reads 32 for
fifteen cycles after the reset ends. That span outlasts the shifted end of the
clear. At the start, a record pushed before the clear moves the write pointer,
but the core side is then already held in reset by its own status, so
`core_count` and the head stay at zero, the pointers are zero in both versions
when it leaves reset, and the word written to the store is overwritten before
it can be read.

### Spare register load in the record FIFO

With `spare_valid` low, the mutant also loads `spare_record` in a cycle where
a record arrives while the head is popped. `spare_valid` stays low in that
cycle, and it rises only in a cycle where both versions load `spare_record`.
`spare_record` is read only while `spare_valid` is high, so the extra load is
never used.

### Repair answer flag after the handshake

The mutant leaves `rep_aborted` at its last value when `rep_request` falls.
The partition pin shows it, but the partition is simulated only inside the
top, where the repair scheduler samples `rep_aborted` only while `rep_ack` is
high. `rep_ack` rises in the same edge that loads `rep_aborted` with the new
answer, so the scheduler never sees the old value and no top port changes.

### Tap busy under reset

The mutant lets `busy` fall one or two `clk_ch` cycles later when a reset
meets a busy tap. `busy` is high only while reads or records of a job are in
the tap, and on the core side it is used only next to the read count
(`producer_active`, the root gate request and the job's drain check). The
read-address FIFO's core side enters reset three `clk_core` edges after
`ch_reset_level` rises, before the later fall of `busy` arrives, and its count
then reads 32 until fifteen cycles after the reset. So every use of the
synchronized `busy` sees the same value in both versions.

## Coverage exclusions

Neither configuration has a coverage exclusion.
