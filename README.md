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

The top of run `route-9` after routing, fill left out: cells shaded by
module, the four partitions along the south edge, the fail-row SRAMs upright
in the north band, the `clk_core` trunk (red) and the clock gates (yellow).
The partition's picture is `runs/ppr_channel_layout.png` (run `route-8`).

**The design is not signed off.** Neither level has a SIGNOFF PASS, and
release 1.0 has not been made: its run (`make signoff` from a clean checkout
and `signoff run --release` on each level) has not been run. What is open is
listed below and in `signoff/pending`.

## Targets

Figures come from run `route-8` (the partition, built with the flow of commit
2b16f5b and signed off in full with `--record`) and run `route-9` (the top,
built with the flow of commit 1f2f283 on `route-8`'s views; flow figures and
own checks, its sign-off run has not been made). The bench, coverage and
mutant figures are those of commit 4cf1520. The top's last full
sign-off run is `route-7`, from before the closure work.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, partition | met | +4.7 ps (sign-off, both modes) | `route-8` |
| Hold at SS and FF, partition | met | +5.1 ps (sign-off) | `route-8` |
| Setup and hold, top | met | setup -18.6 ps at SS, hold -19.3 ps (flow, extracted; open) | `route-9` |
| Setup and hold, flat across both levels | met | func: setup -20.3 ps at SS, hold -19.3 ps at SS and -12.8 ps at FF (open); read tap met at SS and FF; shift met | `route-9`, `scripts/flat_timing` |
| `clk_core` insertion, flat, port to flop through the gates | 600 ps or less | 594.8 ps at SS, 335.7 ps at FF | `route-9`, `scripts/clock_table` |
| `clk_core` skew, flat | 100 ps or less | 141.8 ps at SS (open), 58.6 ps at FF | `route-9`, `scripts/clock_table` |
| `clk_ch` insertion and skew, flat | 350 ps, 80 ps | 264.4 to 295.5 ps, skew 29.9 ps at SS; 20.8 ps at FF | `route-9`, `scripts/clock_table` |
| Gate enables on propagated clocks | met | all ten gates at SS and FF (least +234.7 ps setup, +150.0 ps hold) | `route-9`, `scripts/clock_table`, `runs/gate_table.rst` |
| Gated share of `clk_core` flops, return bus aside | 60% or more | 69.2% | `route-9`, `scripts/gated_share` |
| SLVT share of cells | 25% or less | 0% | `route-9`, `scripts/slvt_share` |
| Starting utilization, partition | 54% | 54.1% of the scan netlist at the floorplan, 56.1% after placement (open) | `route-8`, `scripts/utilization` |
| Starting utilization, top | 50% | 50.6% | `route-9`, `scripts/utilization` |
| Channels between partitions | 12 um or less | 10.368 um | `flow/dampier_ppr.cfg.tcl`, `scripts/floorplan_check` |
| Die area (the specification's outline) | 7,023 um2 and 79,822 um2 | 7,022.9 um2 (sign-off); 79,821 um2 | `route-8`, `route-9` |
| Static IR drop | 0.8% partition, 1.2% top, 2% in all | partition: not measured by the command (tool row), 0.54% and 0.52% in an IR-only run with the new grid; top: 0.58% and 0.56% in an IR-only run on `route-7` with the new grid; last sign-off 5.13% (open) | `route-8`, `route-7`, `runs/*_ir_after.png` |
| Compare throughput | 1000 bursts per kcycle | 1000 | bench `workload` |
| Analysis throughput | 500 records per kcycle | 511 | bench `workload` |
| Cells per partition (routed) | about 22,000 | 24,861 (21,791 after synthesis) | `route-8` |
| Top's own cells (routed) | about 16,000 | 39,909, of them 3,290 hold and 671 balancing buffers | `route-9` |
| Coverage, lines and branches | 90% | partition 3 of 3 items pass; top 3 of 3 (CI) | sign-off `coverage` |
| Mutants | 85% and 70% (control) | top 30 of 30 and 18 of 20; partition 27 of 30 and 18 of 20 | sign-off `mutants` (bench of commit 4cf1520) |
| Scan shift, every chain | passes | all ten top chains (22,863 flops, 4 lockup latches) and both partition chains (4,376 flops, 1 lockup latch) pass | `route-8`, `route-9`, `scripts/scan_shift` |

## Closed and open

Closed in this round (the closure issue's classes):

- The read tap counts from the partition's `clk_ch` mean at both levels; its
  delay chains are gone, flat timing meets the tap at SS and FF, and the
  partition's slew limit passes (design review S4, `route-8`, `route-9`).
- The RTL proof passes at the partition: synthesis maps register arrays word
  by word (`route-8`).
- A `START` during a retest no longer loads its settings into the retest
  (design review S5, bench run `retest_start`).
- The `clk_core` trunk is built by script (`flow/trunk.tcl`, `cts-5`):
  insertion 594.8 ps against 646.9 ps, skew 141.8 ps at SS and 58.6 ps at FF
  against 197.0 ps and 133.7 ps, and half the hold buffers (3,290 against
  6,944).
- The power grids are redesigned from their currents (`runs/*_ir_*.png`).
- The log gate follows its thresholds in the bench (`thresholds`), which now
  kills mutant 98; four more mutants are killed and the rest have written
  reasons (`tb/README.md`).
- Hand-off views (`make handoff`), the gate table (`make gate-table`),
  integration notes (`doc/integration.rst`) and layout pictures by module
  (`make picture`).

Open (each stands in `signoff/pending`):

- The top has not been signed off since `route-7`; `route-9`'s figures are
  the flow's and our own checks'. Setup -18.6 ps and hold -19.3 ps remain,
  on the return bus's middle stage and lane 0's scan inputs.
- The ECO stage (`flow/eco.tcl`) first ran at the partition, where its second
  routing wrote stacked vias that the stream and the rules read wrongly
  (`route-8`: routing, DRC and LVS fail), and at the top, where it judged an
  extraction that it had not read back. Both faults are fixed in the script;
  neither level has been built with the fixed stage.
- `clk_core` skew at SS (141.8 ps against 100 ps).
- The partition's power and IR checks: the command refuses the locked
  `macro_mw` of 0.0 (`tool:` rows); `scripts/ir_drop` stands in and reads
  0.81% and 1.02% at a default activity that draws twice the workload's
  power.
- The partition's utilization after placement (56.1%).
- Release 1.0 and its run are not made.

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
    make handoff                       # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
    make gate-table RUN=...            # insertion, skew and enable slack per gate
    make picture LEVEL=...             # layout picture by module
    make scan-shift LEVEL=...          # own scan shift simulation of every chain
    make clock-table flat-timing       # own clock table and flat timing
    make model                         # Murphi models (outside CI)

The test command, which CI runs through `.ci/run`, is:

    make ci
