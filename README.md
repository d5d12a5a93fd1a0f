# Dampier-PPR

Dampier-PPR is the soft and hard post-package repair controller for one
quadrant of an HBM3 base die, in ASAP7 at 1.06 GHz (0.943 ns). It sits in the
DFI command path of four channels, fences a channel on request, runs March
tests through the PHY's test port, folds failing bits into per-row records,
keeps a four-way fail-row table per channel and repairs rows with sPPR first
and hPPR after a failing retest.

It has two levels: the channel partition `ppr_channel` (hardened once and
placed four times, with a `fakeregfile_32x46` and a `fakeregfile_64x64`) and
the top `dampier_ppr` (four `fakeram7_64x256` fail-row tables and a
`fakeram7_256x32` repair log), 13 SRAM macros in all.

![Top level after routing](runs/dampier_ppr_layout.png)

The top of `route-12` (flow commit 92220ee) after routing, fill left out:
cells shaded by module, the four partitions along the south edge, the
fail-row SRAMs upright in the north band, the `clk_core` trunk (red) and the
clock gates (yellow). The partition's picture,
`runs/ppr_channel_layout.png`, is route-13's (commit 9d37c01).

**The design is not signed off.** Neither level has a SIGNOFF PASS. The
latest build, `route-14` (`runs/route-14.rst`), ran `make signoff` on
commit ae69a3e: only the top's ECO ran (hold margin 6 ps); its second round
stopped when the router left one net open (`DRT-0206`), so the top again
has no sign-off, and its figures below are still `route-12`'s (flow commit
92220ee). Routed again by hand in a fresh session (outside make), that round
met setup (+9.6 ps), hold (+4.9 ps) and slew in the flow; the stage now
does this by itself (committed after the build, not built). The partition's
constraints now budget the top's clock paths between its `clk_core` and
`clk_core_test` pins (flat hold -0.8 ps inside the partitions in route-13's
probe); judged on the partition in a scratch run, not built at either level.
Release 1.0 (commit 67175ba, `runs/release-1.0.rst`) is the last run with
the release bars.

- The partition (route-13, SIGNOFF OPEN) passes every check that the
  command can run, 27 of them (setup +33.4 ps, hold +4.0 ps), and leaves
  only power and IR open: the command refuses the locked `macro_mw` of 0.0
  (`tool:` rows, tried again).
- The top (route-13) routed with 31 slew violations left on the SPEF (85 in
  route-12) and setup -14.2 ps, hold -6.5 ps in the flow. The ECO's first
  round placed 51 cells; its router stopped twice on pins without an access
  point (`DRT-1231`) on flops that the ECO had not touched, and the third
  attempt routed clean (+10.6 ps setup, -5.1 ps hold, 11 slew violations).
  The second round stopped in its slew repair (`RSZ-0074`: the global route
  of one net reached seven of its eight loads), and `make signoff` ended
  there. A fix is committed after the run and not built.
- The top's last sign-off (route-12, SIGNOFF FAIL, 23 passed) met every
  item of slack and clocks; open or failed there: electrical (69
  scan-enable pins), constrained (read-tap hold in shift mode), sdc (`tool:`
  row), levels and record. The fixes for electrical and constrained are in
  route-13's build, which did not reach sign-off.
- Flat timing passed in both modes at SS and FF on route-12; the flat
  `clk_core` skew missed by 6.3 ps there (106.3 ps at SS), set by the
  partitions' lockup latches, which route-13 moves one tree stage earlier.

## Targets

Figures come from release 1.0 (commit 67175ba; sign-off with the release
bars, own checks on the same build), except where the Run column names
another run. Route-12's figures are from flow commit 92220ee, sign-off
without the release bars and own checks on the same build. Route-13's are
from commit 9d37c01 (the partition's sign-off without the release bars and
its own checks; the top did not reach sign-off).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, partition | met | +33.4 ps (sign-off, both modes, all corners) | route-13 |
| Hold at SS, TT and FF, partition | met | +4.0 ps (sign-off) | route-13 |
| Setup, top | met | +16.0 ps (sign-off, both modes, all corners; release 1.0: -153.2 ps) | route-12 |
| Hold, top | met | +0.025 ps (sign-off; release 1.0: shift -35.4 ps at FF) | route-12 |
| Setup and hold, flat across both levels | met | func: setup +4.4 ps at SS, hold +14.6 ps at SS and +0.3 ps at FF; shift: setup +565.7 ps, hold +25.8 ps at SS and +1.4 ps at FF | route-12, `scripts/flat_timing` |
| `clk_core` insertion, flat, port to flop through the gates | 600 ps or less | 538.4 ps at SS, 311.1 ps at FF | route-12, `scripts/clock_table` |
| `clk_core` skew, flat | 100 ps or less | 106.3 ps at SS (open: 432.1 ps at the host port registers to 538.4 ps at the partitions' lockup latches' falling edge; the flops alone 83.5 ps), 53.5 ps at FF | route-12, `scripts/clock_table` |
| `clk_ch` insertion and skew, flat | 350 ps, 80 ps | 263.2 to 296.1 ps, skew 31.8 ps at SS; 22.0 ps at FF | route-12, `scripts/clock_table` |
| Gate enables on propagated clocks | met | all ten gates at SS and FF | route-12, `scripts/clock_table` |
| Port registers and clock-pin slew, top (sign-off `clocks`) | within 47.15 ps of the mean; 60 ps at TT | port registers within 43.1 ps at SS (`host_row[79]_reg`), clock-pin slew 56.3 ps at TT | route-12 |
| Slew, capacitance and fanout, top (sign-off `electrical`) | 160 ps at SS | 69 scan-enable pins over at SS, worst 175.1 ps (open; the fix is committed after the run and not yet built); capacitance and fanout met | route-12 |
| Gated share of `clk_core` flops, return bus aside | 60% or more | 69.2% (7,673 of 11,083) | route-12, `scripts/gated_share` |
| SLVT share of cells | 25% or less | 0% | route-12, `scripts/slvt_share` |
| Starting utilization, partition | 54% | 54.5% of the scan netlist at the floorplan, as the locked limits define it (56.1% after placement) | route-13 (floorplan unchanged since route-11), `scripts/utilization` |
| Starting utilization, top | 50% | 49.5% of the scan netlist at the floorplan (50.6% after placement in route-12) | route-13, `scripts/utilization` |
| Channels between partitions | 12 um or less | 10.368 um | `flow/dampier_ppr.cfg.tcl`, `scripts/floorplan_check` |
| Die area (the specification's outline) | 7,023 um2 and 79,822 um2 | 7,022.9 um2 and 79,820.5 um2 (sign-off) | release 1.0 |
| Static IR drop | 0.8% partition, 1.2% top, 2% in all | partition: not measured by the command (tool row), `scripts/ir_drop` 0.812% and 1.034% (route-13) at an activity that draws twice the workload's power (open); top: 0.48% (VDD) and 0.50% (VSS) in sign-off, where each partition draws only what its timing view states (the command's note); an IR-only run with each partition at its own 23.4 mW read 0.58% and 0.56% on `route-7`'s routing with this grid | route-12 (release 1.0 for the IR-only run) |
| Compare throughput | 1000 bursts per kcycle | 1000 | bench `workload` (sign-off) |
| Analysis throughput | 500 records per kcycle | 511 | bench `workload` (sign-off) |
| Cells per partition (routed) | about 22,000 | 24,633 (21,791 after synthesis) | route-13 |
| Top's own cells (routed) | about 16,000 | 39,408 (27,108 after synthesis) | route-12 |
| Coverage, lines and branches | 90% | partition 99.3% and 98.5%; top 99.1% and 98.4% | release 1.0 |
| Mutants | 85% and 70% (control) | partition 90% and 90%; top 100% and 90% (survivor 101, `ppr_repair_log.sv:120`, stays open in `tb/README.md`; 109 is shown equivalent there) | release 1.0 |
| Scan shift, every chain | passes | all ten top chains (22,863 flops, 4 lockup latches) and both partition chains (4,376 flops, 1 lockup latch) pass | route-12 (top), route-13 (partition), `scripts/scan_shift` |

## Closed and open

Closed for release 1.0:

- The partition passes every check that the command runs with the release
  bars: routing, DRC and LVS pass again, since the ECO stage no longer writes
  its database after an extraction (which reordered the wires and dropped the
  router's patches in `route-8`).
- The clock wires are estimated on M5 in every session (`runs/cts-6.rst`):
  the platform's 51 ohm/um had the top's own leaves balanced 82 ps too late.
  Flat `clk_core` skew at SS fell from 141.8 ps to 102.8 ps and the latest
  arrival from 594.8 ps to 537.3 ps.
- Earlier in this round: the read tap counts from the partition's `clk_ch`
  mean (design review S4), the RTL proof passes at the partition, a `START`
  during a retest no longer loads its settings into the retest (S5), the
  `clk_core` trunk is built by script (`cts-5`), the power grids are
  redesigned from their currents, and the log gate follows its thresholds.
- Hand-off views (`make handoff`), the gate table (`make gate-table`),
  integration notes (`doc/integration.rst`) and layout pictures by module
  (`make picture`).

Closed after release 1.0 (route-10 to route-13):

- The partition's electrical check: route-10 left 11 scan-enable pins at up
  to 161.5 ps against 160 ps; with a slew margin at global routing and in the
  ECO, route-11 passes it.
- The ECO stage routes only the nets of the cells it changes and their
  neighbours, estimates them under the routed SPEF, allows the delay cells
  for hold only, and runs a second round on its own result (the partition:
  hold -0.9 ps after one round, +3.5 ps after two, +4.1 ps in sign-off).
- A round whose router stops on a pin without access (`DRT-1231`) is routed
  again in a fresh session (`flow/eco_route.tcl`): routing again in the
  stopped session had kept the stopped routing's 323 violations through all
  64 iterations (route-11). Route-12's top took that path and routed clean.
- The top's setup and hold (route-12 sign-off: +16.0 ps and +0.025 ps; release
  1.0: -153.2 ps and -35.4 ps), its clocks check (clock-pin slew at TT 56.3 ps
  against 60 ps) and flat timing in both modes at SS and FF.

- Starting utilization is read where the locked limits define it, on the
  frozen RTL's scan netlist in the floorplan: 54.5% in the partition and
  49.5% at the top (targets 54% and 50%, 2 points either way). After
  placement the partition's cells fill 56.1%, which the check judged until
  route-12.

Open (each stands in `signoff/pending`, except the ECO's own faults):

- The top's ECO (route-13): its second round stops in `repair_design` with
  `RSZ-0074` (a net whose global route in the ECO's session reaches seven of
  its eight loads), so `make signoff` does not reach the top's finish and
  sign-off on route-13's commit. The ECO now estimates the nets it changes
  by placement under the SPEF; on route-13's round-1 database that repair
  ran without the error and left no slew violation, setup +10.6 ps and hold
  +4.4 ps before routing (a probe); a hand run of the whole round on that
  copy routed clean and read setup +10.1 ps, hold -0.6 ps, no slew
  violation. Committed after route-13, not built; hold after the ECO's
  routing still needs margin. Its first round's router stopped twice on untouched
  flops' pins (`DRT-1231`) and routed on the third attempt; each attempt
  costs about 30 minutes at the top, however few nets it routes.
- The top's slew: 69 scan-enable pins at up to 175.1 ps against 160 ps at
  SS in route-12's sign-off. Global routing and the ECO now lift the case
  analysis around their slew repair; route-13 built that (31 slew
  violations after routing, 11 after the ECO's first round, on the flow's
  SPEF) without reaching sign-off.
- The top's `constrained` check: the shift constraints now cut every path
  from the read taps; the command's `constrained` and `exceptions` checks
  passed with them on route-12's layout (a run of those checks alone);
  route-13 built them without reaching sign-off.
- `clk_core` skew at SS: 106.3 ps against 100 ps (route-12), set by the
  partitions' scan lockup latches at their falling edge (up to 538.4 ps;
  the flops alone span 83.5 ps). Route-13 hangs each latch one tree stage
  earlier (on the partition alone its falling edge now comes 27 ps before
  the latest flop's rising edge). A probe on route-13's first ECO round,
  finished by hand in a scratch folder (not built by `make`), read 76.6 ps
  at SS and 50.4 ps at FF flat; the row stays open until a built top
  measures it.
- The partition's power and IR checks: the command refuses the locked
  `macro_mw` of 0.0 (`tool:` rows, tried again in route-13);
  `scripts/ir_drop` stands in (0.812% and 1.034% at twice the workload's
  power, open). With them, `levels` at the top.
- The top's `sdc` check on the read-tap budgets (`tool:` row).
- Flat hold inside the partitions: the probe on route-13's first ECO round
  read -0.8 ps at FF on the record FIFO's register-file address (the
  partition alone: +4.0 ps in sign-off), besides the top's own -4.5 ps that
  the ECO's second round was to repair. The partition closes hold with too
  little margin for flat timing; not changed yet.

## Layout

- `doc/`: the plan (`plan.rst`), the interface (`interface.rst`), port budgets
  (`budgets.rst`), integration notes (`integration.rst`), the model-checking
  note (`models.rst`) and the design review (`design_review.rst`).
- `rtl/`: the RTL, one module per file; `macros/`: behavioural models of the
  four SRAM macros.
- `tb/`, `model/ppr_model_pkg.sv`: the self-checking testbench and its
  reference model (`tb/README.md`). `model/*.m`: Murphi models of the fence
  and the fail-row pipeline.
- `constraints/`: SDC per level and mode. `signoff/`: sign-off configurations,
  the locked limits and the open items.
- `flow/`, `Makefile`: the Yosys and OpenROAD flow, one script per stage, with
  the clock trunk (`flow/trunk.tcl`), branch balancing (`flow/balance.tcl`),
  the ECO stage (`flow/eco.sh`, `flow/eco.tcl`, `flow/eco_route.tcl`) and the hand-off views (`flow/handoff.mk`).
- `scripts/`: own checks (gated share, SLVT share, utilization, floorplan and
  scan, four-state reset check, scan shift simulation, clock table, gate
  table, flat timing, IR stand-in). `tests/`: their bad inputs, run by
  `tests/run_check_faults`.
- `runs/`: the run table, run records, the gate table and layout pictures.

## Tools

The build needs the installed tools only: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3, KLayout's Python module for the
pictures and the GDS, and the machine's `signoff` command, which is the
project's sign-off. `make model` also needs Debian's `rumur`. The ASAP7
platform is read where it lies in `$FLOW_HOME/platforms/asap7`.

Where the command cannot serve the design, the item stays open with a reason
that starts with `tool:` and an own check stands in. Now that is the
partition's power and IR checks, which stop on the locked `macro_mw` of 0.0
for the register files; `scripts/ir_drop` stands in.

## Use

    make finish LEVEL=ppr_channel      # synthesis to GDS of the partition
    make finish LEVEL=dampier_ppr VIEWS_FROM=finish
                                       # the top, on the routed partition's views
    make signoff                       # both levels to GDS, sign-off and own checks
    make record                        # renew runs/signoff.csv from the built levels
    make release                       # make signoff with the release bars (after make record)
    make handoff                       # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
    make gate-table RUN=...            # insertion, skew and enable slack per gate
    make picture LEVEL=...             # layout picture by module
    make scan-shift LEVEL=...          # own scan shift simulation of every chain
    make clock-table flat-timing       # own clock table and flat timing
    make model                         # Murphi models (outside CI)

The test command, which CI runs through `.ci/run`, is:

    make ci
