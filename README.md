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

The top of release 1.0 after routing, fill left out: cells shaded by
module, the four partitions along the south edge, the fail-row SRAMs upright
in the north band, the `clk_core` trunk (red) and the clock gates (yellow).
The partition's picture is `runs/ppr_channel_layout.png` (release 1.0).

**The design is not signed off.** Release 1.0 is commit 67175ba: both levels
built in an empty folder from a clean clone (continued in that folder through
the two flow fixes the build asked for) and judged by `signoff run --release`;
`runs/release-1.0.rst` records the commands and the verdicts. Neither level
has a SIGNOFF PASS. The partition passes every check that the command can
run and fails only power and IR, which the command refuses to run on the
locked `macro_mw` of 0.0 (`tool:` rows). The top fails slack, electrical,
clocks (clock-pin slew at TT on 10 pins), sdc (a `tool:` row), ir (only a
pending row with nothing left under it), levels (the partition's verdict)
and record (two figures that its record run left out). What is open is
listed below and in `signoff/pending`.

Since the release, two builds ran on later commits (`runs/route-10.rst`,
`runs/route-11.rst`). Route-11 (commit 683349d, with the partition's second
ECO round run by hand as its record says) built the partition, which passes
27 checks including electrical and leaves only power and IR open on the same
refusal (SIGNOFF OPEN). The top of route-11 was routed, at -34.9 ps setup and
-6.5 ps hold before its ECO; the ECO stopped on a pin without access,
routed every net again and ended with 323 routing violations, so the stage
failed and the top was neither finished nor signed off. The top's last sign-off verdicts are therefore still release
1.0's; the flow fixes since then (ECO delay cells for hold only, shift-mode
hold at global routing, budgets of the channel chains, the clock leaves'
fanout and the `clk_apb` leaves) have not been judged by a sign-off run of
the top.

## Targets

Figures come from release 1.0 (commit 67175ba; sign-off with the release
bars, own checks on the same build), except where the Run column names
another run; route-11's figures are from commit 683349d (sign-off without the
release bars).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, partition | met | +38.1 ps (sign-off, both modes, all corners) | route-11 |
| Hold at SS, TT and FF, partition | met | +4.1 ps (sign-off) | route-11 |
| Setup, top | met | -153.2 ps at SS on 7 endpoints, lane 0's table address after the ECO stage (routed before it: -4.7 ps); `scan_out[7]` -33.3 ps (open); route-10's flow read +5.7 ps after its ECO and route-11's -34.9 ps routed, neither signed off | release 1.0 |
| Hold, top | met | func +1.0 ps (FF); shift -35.4 ps at FF on 280 read-tap inputs (open) | release 1.0 |
| Setup and hold, flat across both levels | met | func: setup -165.1 ps at SS (open, the ECO fault), hold +17.7 ps at SS and +0.6 ps at FF; shift: setup met, hold -9.8 ps at FF on 5 host inputs (open); the read tap meets setup and hold in both modes | release 1.0, `scripts/flat_timing` |
| `clk_core` insertion, flat, port to flop through the gates | 600 ps or less | 537.3 ps at SS, 319.4 ps at FF | release 1.0, `scripts/clock_table` |
| `clk_core` skew, flat | 100 ps or less | 102.8 ps at SS (open; 141.8 ps in `route-9`), 66.0 ps at FF | release 1.0, `scripts/clock_table` |
| `clk_ch` insertion and skew, flat | 350 ps, 80 ps | 262.9 to 295.0 ps, skew 31.0 ps at SS; 21.5 ps at FF | release 1.0, `scripts/clock_table` |
| Gate enables on propagated clocks | met | all ten gates at SS and FF | release 1.0, `scripts/clock_table` |
| Gated share of `clk_core` flops, return bus aside | 60% or more | 69.2% (7,673 of 11,083) | release 1.0, `scripts/gated_share` |
| SLVT share of cells | 25% or less | 0% | release 1.0, `scripts/slvt_share` |
| Starting utilization, partition | 54% | 54.1% of the scan netlist at the floorplan; 56.1% after placement (open) | release 1.0, `scripts/utilization` |
| Starting utilization, top | 50% | 50.6% | release 1.0, `scripts/utilization` |
| Channels between partitions | 12 um or less | 10.368 um | `flow/dampier_ppr.cfg.tcl`, `scripts/floorplan_check` |
| Die area (the specification's outline) | 7,023 um2 and 79,822 um2 | 7,022.9 um2 and 79,820.5 um2 (sign-off) | release 1.0 |
| Static IR drop | 0.8% partition, 1.2% top, 2% in all | partition: not measured by the command (tool row), `scripts/ir_drop` 0.81% and 1.03% (route-11: 0.813% and 1.025%) at an activity that draws twice the workload's power (open); top: 0.50% (VDD) and 0.48% (VSS) in sign-off, where each partition draws only what its timing view states (the command's note); an IR-only run with each partition at its own 23.4 mW read 0.58% and 0.56% on `route-7`'s routing with this grid | release 1.0 |
| Compare throughput | 1000 bursts per kcycle | 1000 | bench `workload` (sign-off) |
| Analysis throughput | 500 records per kcycle | 511 | bench `workload` (sign-off) |
| Cells per partition (routed) | about 22,000 | 24,624 (21,791 after synthesis) | release 1.0 |
| Top's own cells (routed) | about 16,000 | 39,066 (27,108 after synthesis) | release 1.0 |
| Coverage, lines and branches | 90% | partition 99.3% and 98.5%; top 99.1% and 98.4% | release 1.0 |
| Mutants | 85% and 70% (control) | partition 90% and 90%; top 100% and 90% (survivor 101, `ppr_repair_log.sv:120`, stays open in `tb/README.md`; 109 is shown equivalent there) | release 1.0 |
| Scan shift, every chain | passes | all ten top chains (22,863 flops, 4 lockup latches) and both partition chains (4,376 flops, 1 lockup latch) pass | release 1.0, `scripts/scan_shift` |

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

Closed after release 1.0, in the flow (route-10 and route-11):

- The partition's electrical check: route-10 left 11 scan-enable pins at up
  to 161.5 ps against 160 ps; with a slew margin at global routing and in the
  ECO, route-11 passes it.
- The ECO stage routes only the nets of the cells it changes and their
  neighbours, estimates them under the routed SPEF, allows the delay cells
  for hold only, and runs a second round on its own result (the partition:
  hold -0.9 ps after one round, +3.5 ps after two, +4.1 ps in sign-off).

Open (each stands in `signoff/pending`):

- The top's setup and hold: release 1.0's sign-off read -153.2 ps (the ECO's
  delay-cell wire buffers, fixed in the flow), shift-mode hold -35.4 ps on the
  read taps (taken off with its reason and repaired at global routing since)
  and `scan_out[7]` -33.3 ps (its budget now counts from the partition's
  registers). No sign-off of the top has run since. Route-11 routed at
  -34.9 ps on a host input whose budget counts from a gated region's
  registers while its port register sits on the ungated trunk, with 265 ps of
  hold delay on the input, and its ECO stopped on a pin without access
  (`DRT-1231`) and routed every net again, which ended with 323 routing
  violations (cause not yet read). The stage now destroys the
  failing pin's nets and its neighbours' and routes incrementally once more
  (twice at most) before it routes every net; no real routing has taken
  that path yet.
- The top's routed slew: 85 violations at SS in route-11 despite the margin
  at global routing.
- `clk_core` skew at SS (102.8 ps against 100 ps, release 1.0).
- The partition's power and IR checks: the command refuses the locked
  `macro_mw` of 0.0 (`tool:` rows, tried again with signoff 1.6d in
  route-11);
  `scripts/ir_drop` stands in.
- The partition's utilization after placement.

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
  the ECO stage (`flow/eco.tcl`) and the hand-off views (`flow/handoff.mk`).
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
