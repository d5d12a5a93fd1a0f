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

The top of `route-19` (commit 0691cea) after routing, fill left out: cells
shaded by module, the four partitions along the south edge, the fail-row
SRAMs upright in the north band, the `clk_core` trunk (red) and the clock
gates (yellow). The partition's picture, `runs/ppr_channel_layout.png`, is
`route-19`'s too.

**The design is not signed off.** Neither level has a SIGNOFF PASS, and
neither can have one while the command refuses the partition's locked
`macro_mw` of 0.0 (`tool:` rows). The latest build, `route-19`
(`runs/route-19.rst`), is commit 0691cea: both levels rebuilt from the
floorplan by `make signoff` in the main checkout, then `make record`'s runs
and whole sign-off runs on the same build. Every figure below is from that
build unless the Targets table names another run.

- Every own check passes: flat timing in both modes at SS and FF (func
  setup +4.1 ps at SS, hold +3.3 ps at FF), the clock table (`clk_core`
  skew 84.3 ps at SS), scan shift, gated share, SLVT share, utilization,
  floorplan and the IR stand-in (0.514% and 0.498% against 0.8%).
- The top: 28 checks pass in a whole run after its record run (`record`
  passes), among them slack (setup +4.1 ps, hold +5.7 ps at every corner in
  both modes), clocks (clock-pin slew 35.5 ps at TT, port registers within
  43.2 ps of the mean), electrical, constrained, exceptions, routing, DRC,
  LVS, power (29.96 mW) and IR (0.58%). Open only `sdc` (the channel clocks'
  port budgets, `tool:` row) and `levels`, which follows the partition.
- The partition: 27 checks pass in a whole run after its record run (setup
  +39.7 ps, hold +3.3 ps); open only power and IR, which the command refuses
  on the locked `macro_mw` of 0.0 (`tool:` rows, tried again).
- This round traced the two gaps that `route-18` left: the four-scene
  session's 25 ps was the global routes (a session's incremental routes read
  better than a fresh routing of the same placement), and the ECO's 2.6 ps
  was the order in which it read the SDC and the wires, now sign-off's. The
  shift-mode repairs share one set of procedures with the ECO, and the shift
  round is routed again after a stop like the other rounds.
- Against `route-18` the top's margins are a few ps smaller (setup +4.1
  against +6.4 ps, `clk_core` skew 84.3 against 67.2 ps); the changes act
  from global routing on, and the top's placement already read 18 ps less.

## Targets

Figures come from release 1.0 (commit 67175ba; sign-off with the release
bars, own checks on the same build), except where the Run column names
another run. Route-19's figures are from the build of commit 0691cea
described above: sign-off runs without the release bars, and own checks on
the same databases. Route-16's come from the partition of c58b171
and the top of c055d7c, and route-12's from flow commit 92220ee.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, partition | met | +39.7 ps (sign-off, both modes, all corners) | route-19 |
| Hold at SS, TT and FF, partition | met | +3.3 ps (sign-off; route-17: +5.0 ps) | route-19 |
| Setup, top | met | +4.1 ps (sign-off, both modes, all corners; route-18: +6.4 ps; release 1.0: -153.2 ps) | route-19 |
| Hold, top | met | +5.7 ps (sign-off, both modes; route-18: +5.9 ps; release 1.0: shift -35.4 ps at FF) | route-19 |
| Setup and hold, flat across both levels | met | func: setup +4.1 ps at SS and +215.2 ps at FF, hold +16.4 ps at SS and +3.3 ps at FF; shift: setup +285.6 ps at SS, hold +16.4 ps at SS and +5.7 ps at FF | route-19, `scripts/flat_timing` |
| `clk_core` insertion, flat, port to flop through the gates | 600 ps or less | 519.5 ps at SS, 313.4 ps at FF | route-19, `scripts/clock_table` |
| `clk_core` skew, flat | 100 ps or less | 84.3 ps at SS (435.2 to 519.5 ps; route-18: 67.2 ps), 46.5 ps at FF | route-19, `scripts/clock_table` |
| `clk_ch` insertion and skew, flat | 350 ps, 80 ps | 268.2 to 296.7 ps, skew 26.7 ps at SS; 16.6 ps at FF | route-19, `scripts/clock_table` |
| Gate enables on propagated clocks | met | all ten gates at SS and FF | route-19, `scripts/clock_table` |
| Port registers and clock-pin slew, top (sign-off `clocks`) | within 47.15 ps of the mean; 60 ps at TT | met: 43.2 ps at SS (route-18: 34.3 ps); clock-pin slew 35.5 ps at TT (route-15: 167.4 ps on one `clk_core` leaf) | route-19 |
| Slew, capacitance and fanout, top (sign-off `electrical`) | 160 ps at SS | met, with every port buffered | route-19 |
| Gated share of `clk_core` flops, return bus aside | 60% or more | 69.2% (7,673 of 11,083) | route-19, `scripts/gated_share` |
| SLVT share of cells | 25% or less | 0% | route-19, `scripts/slvt_share` |
| Starting utilization, partition | 54% | 54.5% of the scan netlist at the floorplan, as the locked limits define it (56.1% after placement) | route-19 (floorplan unchanged since route-11), `scripts/utilization` |
| Starting utilization, top | 50% | 49.5% of the scan netlist at the floorplan (50.6% after placement in route-12) | route-19, `scripts/utilization` |
| Channels between partitions | 12 um or less | 10.368 um | `flow/dampier_ppr.cfg.tcl`, `scripts/floorplan_check` |
| Die area (the specification's outline) | 7,023 um2 and 79,822 um2 | 7,022.9 um2 and 79,820.5 um2 (sign-off) | release 1.0 |
| Static IR drop | 0.8% partition, 1.2% top, 2% in all | partition: not measured by the command (tool row); `scripts/ir_drop` 0.514% and 0.498% (route-17: 0.826% and 0.843%) at an activity that draws twice the workload's power; top: 0.580% and 0.492% in sign-off (route-18: 0.489% and 0.493%), where each partition draws only what its timing view states (the command's note); top plus the partition's stand-in 1.09% and 0.99%; an IR-only run with each partition at its own 23.4 mW read 0.58% and 0.56% on `route-7`'s routing with this grid | route-19 (release 1.0 for the IR-only run) |
| Compare throughput | 1000 bursts per kcycle | 1000 | bench `workload` (sign-off) |
| Analysis throughput | 500 records per kcycle | 511 | bench `workload` (sign-off) |
| Cells per partition (routed) | about 22,000 | 24,746 (21,791 after synthesis) | route-19 |
| Top's own cells (routed) | about 16,000 | 39,119 (27,108 after synthesis) | route-19 |
| Coverage, lines and branches | 90% | partition 99.3% and 98.5%; top 99.1% and 98.4% | release 1.0 |
| Mutants | 85% and 70% (control) | partition 90% and 90%; top 100% and 90% (survivor 101, `ppr_repair_log.sv:120`, stays open in `tb/README.md`; 109 is shown equivalent there) | release 1.0 |
| Scan shift, every chain | passes | all ten top chains (22,863 flops, 4 lockup latches) and both partition chains (4,376 flops, 1 lockup latch) pass | route-19, `scripts/scan_shift` |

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

Closed in route-15:

- The top's ECO routes each round at the first attempt. Its sessions take
  the clock roots' non-default rule off (the router had read their wires
  against the rails as spacing violations and stopped on pins without
  access), route again every net whose pins the repair changed, and start the
  incremental global routing before the repair.
- The top's scan-enable slew, its read-tap hold in shift mode (`constrained`)
  and its setup and hold in sign-off.
- Flat `clk_core` skew (84.1 ps at SS), and flat hold inside the partitions
  (the partition's constraints budget the top's lag between its
  `clk_core` and `clk_core_test` pins).

Closed in route-16:

- The top's clock-pin slew (`clocks`, `electrical`): a `clk_core` leaf
  buffer moves to the centre of its sinks when one lies beyond the 40 um
  reach, and every macro clock pin and each far group of register pins get a
  copy of their leaf buffer (45.2 ps at TT in sign-off; `route-15`:
  167.4 ps).
- Flat setup and hold in func mode at SS and FF. The partition's views are
  written at the clock slew that the top delivers (the cause of
  `route-15`'s -0.4 ps), and the flat check's port budgets count from the
  top's own registers, as the top's sign-off counts them (the flat reference
  had been a partition register at 504.6 ps at SS, which failed a host input
  by 9.9 ps that the sign-off meets by 1.7 ps).
- One build from one commit: the partition and the top of `route-16` come
  from one `make signoff` whose stages no later commit changes.

Closed in route-17:

- Shift mode is timed through the clock gates at both levels and flat (the
  shift SDCs of 0b511d0); the top's shift-mode hold repair and the flat check
  see every register.
- Flat timing in shift mode: the partitions' crossing exceptions stand
  between registers only, so the top's channel chain ports keep their scan
  budget; the flat port reference equals the sign-off's in both modes.
- `test_mode` and `scan_en` are buffered at their ports (the partition's
  `electrical` had failed on `test_mode` once the SDC left it to the timer).
- The ECO's setup repair removes no buffer: the incremental global router
  stopped at its first move (`GRT-0703`) in route-17's first attempt.
- `make record` runs whole sign-offs, and `make signoff` starts the top's
  sign-off whenever the top is built, whatever the partition's verdict.

Closed in route-18:

- The partition's IR stand-in (0.514% and 0.498%): M5 straps a pair every
  1.35 um, from the drop map's spots under the compare unit's adder trees
  (`runs/route-18.rst`, with drop maps from `scripts/drop_map`).
- The top's shift-mode hold repair keeps functional setup: at global
  routing it runs with both modes loaded (each mode's SDC written by OpenSTA,
  since the sign-off helper's budgets work in one mode a session), and a last
  ECO round (`flow/eco_shift.tcl`) repairs shift-mode hold on the extracted
  wires. `route-17`'s "84 ps lost to routing" was that repair (69 ps) and the
  estimates (15 ps).
- Every own check passes.

Closed in route-19 (`runs/route-19.rst`):

- The four-scene session's 25 ps below `flow/groute.tcl`: a two-corner
  session on fresh global routes reads what the four scenes read, so the gap
  is the global routes. The stage's own figure is on its incremental routes,
  and every later session routes the placement afresh. The stage now routes
  its repaired placement again and repairs once more; on the top the next
  fresh routing still read 10.6 ps below that pass (open below). Routing on
  the routes stored in the database was tried and left out (-32.3 ps routed
  against -21.7 ps on fresh routes).
- The ECO's 2.6 ps above the shift round: its sessions read the SDC before
  the wires, so `at_mean_arrival` picked another reference register than
  sign-off does (+9.4 against +6.0 ps on `route-18`'s final top; sign-off
  +6.4 ps). They now read the SPEF first.
- The shift-mode repairs share `flow/scenes.tcl` and the ECO's procedures
  (`duplicates` lists no pair among them), one `flow/mode_sdc.tcl` writes the
  mode SDCs, the shift round is routed again after a stop like the other
  rounds, and the route stage and the ECO stop on a net without a wire.

Open (each stands in `signoff/pending`):

- The partition's power and IR checks: the command refuses the locked
  `macro_mw` of 0.0 (`tool:` rows, tried again in route-19);
  `scripts/ir_drop` stands in and passes. With them, `levels` at the top.
- The top's `sdc` check on the channel clocks' port budgets (`tool:` row).

Weaknesses found and left (not in `signoff/pending`, since no check fails on
them): a fresh global routing of a repaired placement reads 10 to 39 ps of
setup below the repairing session's incremental routes at the top (none at
the partition), not traced further; against `route-18` the top's `clk_core`
spread grew to 84.3 ps and its port registers to 43.2 ps of 47.15 ps, not
traced; `flow/eco_route.tcl` and `flow/finish.tcl` read the SDC before the
wires (they only report); the resizer's hold summary counts nothing in a
session with several modes; OpenSTA's `check_setup` lists the gates' `SE`
pins as unconstrained in shift mode, although the bound on `test_mode` times
them (`runs/route-17.rst`).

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
  the ECO stage (`flow/eco.sh`, `flow/eco.tcl`, `flow/eco_route.tcl`, and at the top `flow/eco_shift.tcl`), the top's sessions with both modes (`flow/scenes.tcl`, `flow/mode_sdc.tcl`) and the hand-off views (`flow/handoff.mk`).
- `scripts/`: own checks (gated share, SLVT share, utilization, floorplan and
  scan, four-state reset check, scan shift simulation, clock table, gate
  table, flat timing, IR stand-in), and `drop_map`, which draws drop maps and checks nothing. `tests/`: the checks' bad inputs, run by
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
for the register files; `scripts/ir_drop` stands in (it passes on route-19).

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
