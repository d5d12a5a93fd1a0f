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

The top of `route-20` (commit 7eee133) after routing, fill left out: cells
shaded by module, the four partitions along the south edge, the fail-row
SRAMs upright in the north band, the `clk_core` trunk (red) and the clock
gates (yellow). The partition's picture, `runs/ppr_channel_layout.png`, is
`route-20`'s too.

**The design is not signed off.** The partition `ppr_channel` has a SIGNOFF
PASS. The top has every check but one: `sdc` stays open on its `tool:` row.
The latest build, `route-20` (`runs/route-20.rst`), is commit 7eee133: both
levels rebuilt from synthesis by `make signoff` in the main checkout, then
`make record`'s runs and whole sign-off runs on the same build. The whole
runs read the RTL of b06a0ac, whose only change is a cast that Icarus needs;
both levels synthesize from it to the same netlists, byte for byte. Every
figure below is from that build unless the Targets table names another run.

- The partition: SIGNOFF PASS, 29 checks, among them power (23.52 mW at the
  workload, each register file at its Liberty power) and IR (0.54% on VDD
  and 0.52% on VSS against 0.8%), which the command now runs on the locked
  limits as they stand. Setup +32.3 ps, hold +6.5 ps.
- The top: 29 checks pass in a whole run after its record run, among them
  `levels` on the partition's PASS, slack (setup +5.1 ps, hold +6.1 ps at
  every corner in both modes), clocks (clock-pin slew 36.2 ps at TT, port
  registers within 46.9 ps of the mean against 47.15 ps), power (124.0 mW,
  each partition at its own run's 23.52 mW) and IR (0.49% and 0.55%). Open
  only `sdc` (the channel clocks' port budgets, `tool:` row).
- Every own check passes: flat timing in both modes at SS and FF (func
  setup +5.1 ps at SS, hold +6.1 ps at FF), the clock table (`clk_core`
  skew 82.8 ps at SS), scan shift, gated share, SLVT share, utilization and
  floorplan.

## Targets

Figures come from release 1.0 (commit 67175ba; sign-off with the release
bars, own checks on the same build), except where the Run column names
another run. Route-20's figures are from the build of commit 7eee133
described above: sign-off runs without the release bars, and own checks on
the same databases. Route-16's come from the partition of c58b171
and the top of c055d7c, and route-12's from flow commit 92220ee.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, partition | met | +32.3 ps (sign-off, both modes, all corners; route-19: +39.7 ps) | route-20 |
| Hold at SS, TT and FF, partition | met | +6.5 ps (sign-off; route-19: +3.3 ps) | route-20 |
| Setup, top | met | +5.1 ps (sign-off, both modes, all corners; route-19: +4.1 ps; release 1.0: -153.2 ps) | route-20 |
| Hold, top | met | +6.1 ps (sign-off, both modes; route-19: +5.7 ps; release 1.0: shift -35.4 ps at FF) | route-20 |
| Setup and hold, flat across both levels | met | func: setup +5.1 ps at SS and +215.6 ps at FF, hold +10.0 ps at SS and +6.1 ps at FF; shift: setup +325.3 ps at SS, hold +10.0 ps at SS and +6.5 ps at FF | route-20, `scripts/flat_timing` |
| `clk_core` insertion, flat, port to flop through the gates | 600 ps or less | 514.1 ps at SS, 307.0 ps at FF | route-20, `scripts/clock_table` |
| `clk_core` skew, flat | 100 ps or less | 82.8 ps at SS (431.3 to 514.1 ps; route-19: 84.3 ps), 42.3 ps at FF | route-20, `scripts/clock_table` |
| `clk_ch` insertion and skew, flat | 350 ps, 80 ps | 269.6 to 295.8 ps, skew 25.4 ps at SS; 18.7 ps at FF | route-20, `scripts/clock_table` |
| Gate enables on propagated clocks | met | all ten gates at SS and FF | route-20, `scripts/clock_table` |
| Port registers and clock-pin slew, top (sign-off `clocks`) | within 47.15 ps of the mean; 60 ps at TT | met: 46.9 ps at SS (route-19: 43.2 ps); clock-pin slew 36.2 ps at TT (route-15: 167.4 ps on one `clk_core` leaf) | route-20 |
| Slew, capacitance and fanout, top (sign-off `electrical`) | 160 ps at SS | met, with every port buffered | route-20 |
| Gated share of `clk_core` flops, return bus aside | 60% or more | 69.2% (7,673 of 11,092) | route-20, `scripts/gated_share` |
| SLVT share of cells | 25% or less | 0% | route-20, `scripts/slvt_share` |
| Starting utilization, partition | 54% | 54.5% of the scan netlist at the floorplan, as the locked limits define it (56.1% after placement) | route-20 (floorplan unchanged since route-11), `scripts/utilization` |
| Starting utilization, top | 50% | 49.5% of the scan netlist at the floorplan (50.6% after placement in route-12) | route-20, `scripts/utilization` |
| Channels between partitions | 12 um or less | 10.368 um | `flow/dampier_ppr.cfg.tcl`, `scripts/floorplan_check` |
| Die area (the specification's outline) | 7,023 um2 and 79,822 um2 | 7,022.9 um2 and 79,820.5 um2 (sign-off) | release 1.0 |
| Static IR drop | 0.8% partition, 1.2% top, 2% in all | partition: 0.54% (VDD) and 0.52% (VSS) in sign-off, at the read-address register file; top: 0.49% and 0.55% in sign-off, each partition at its own run's 23.52 mW (route-19: 0.58% and 0.49% with the partitions at their views' power); the top's drop at the worst partition pin (0.35% and 0.55%) plus the partition's own, 0.89% and 1.07% | route-20 |
| Compare throughput | 1000 bursts per kcycle | 1000 | bench `workload` (sign-off) |
| Analysis throughput | 500 records per kcycle | 511 | bench `workload` (sign-off) |
| Cells per partition (routed) | about 22,000 | 24,691 (21,793 after synthesis) | route-20 |
| Top's own cells (routed) | about 16,000 | 39,179 (27,037 after synthesis) | route-20 |
| Coverage, lines and branches | 90% | partition 99.3% and 98.5%; top 99.1% and 98.4% | release 1.0 |
| Mutants | 85% and 70% (control) | partition 90% and 90%; top 100% and 90% (survivor 101, `ppr_repair_log.sv:120`, stays open in `tb/README.md`; 109 is shown equivalent there) | release 1.0 |
| Scan shift, every chain | passes | all ten top chains (22,872 flops, 4 lockup latches) and both partition chains (4,378 flops, 1 lockup latch) pass | route-20, `scripts/scan_shift` |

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

Closed in route-20 (`runs/route-20.rst`):

- The partition's power and IR checks run on the locked limits as they now
  stand (no `macro_mw` for the register files) and pass: 23.52 mW, 0.54%
  and 0.52% against 0.8%. The partition has a SIGNOFF PASS, and with it the
  top's `levels`. The own stand-in `scripts/ir_drop` is removed.
- A repair that waits for its channel's test or fence is withdrawn by
  clearing `REPAIR_ENABLE` or by `TABLE_CLEAR` (the partition's new port
  `rep_busy` tells the scheduler whether the PPR sequence has started), and
  `TABLE_CLEAR` also withdraws a retest that waits for a test.
- An access that `rst_apb_n` cuts is finished in the core without an
  answer, so the first transfer after the release is carried out.

Open (each stands in `signoff/pending`):

- The top's `sdc` check on the channel clocks' port budgets (`tool:` row;
  tried again on `route-20`'s build and on a rebuild of commit 4ceaf30:
  the same -min of 228.9 ps).

Weaknesses found and left (not in `signoff/pending`, since no check fails on
them): a fresh global routing of a repaired placement reads up to 39 ps of
setup below the repairing session's incremental routes at the top (in
`route-20` 15.2 ps, and 8.5 ps after the second repair), not traced further; the
top's port registers sit within 46.9 ps of the mean against 47.15 ps, and
the `clk_core` spread is 82.8 ps, neither traced; `flow/eco_route.tcl` and
`flow/finish.tcl` read the SDC before the wires (they only report); the
resizer's hold summary counts nothing in a session with several modes;
OpenSTA's `check_setup` lists the gates' `SE` pins as unconstrained in
shift mode, although the bound on `test_mode` times them
(`runs/route-17.rst`). The bench's check of the `rst_apb_n` fault rests on
timing that holds a TABLE_LOW read past the reset, and no port shows that
the hold happened; the fence-withdrawal check lands only in the grace
window, never in the drain; and no bench run forces a withdrawal in the very
cycle in which the partition starts the sequence.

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
  table, flat timing), and `drop_map`, which draws drop maps and checks nothing. `tests/`: the checks' bad inputs, run by
  `tests/run_check_faults`.
- `runs/`: the run table, run records, the gate table and layout pictures.

## Tools

The build needs the installed tools only: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3, KLayout's Python module for the
pictures and the GDS, and the machine's `signoff` command, which is the
project's sign-off. `make model` also needs Debian's `rumur`. The ASAP7
platform is read where it lies in `$FLOW_HOME/platforms/asap7`.

Where the command cannot serve the design, the item stays open with a reason
that starts with `tool:` and an own check stands in. Now that is the top's
`sdc` check, which judges the channel clocks' port budgets at the port's own
edge; `scripts/flat_timing` times those paths across both levels and passes.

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
