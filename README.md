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

![Top level after routing](runs/dampier_ppr_route.png)

The top after routing and fill (run `route-7`, see `runs/`): the four
partitions along the south edge, the fail-row SRAMs upright in the north band,
the repair-log SRAM at the centre; fill covers the rows.

![Partition after routing](runs/ppr_channel_route.png)

The partition after routing (run `route-5`): the read-address register file at
the centre, the record file at the north-east corner.

## Status

Nothing is signed off. Both levels are routed, filled and streamed to GDS by
`make`, and both have had a full `signoff run` on the RTL of commit 458bc8a,
at which the RTL is frozen (`doc/plan.rst`, RTL freeze).

- Partition (`route-5`): 25 checks pass, among them setup and hold in both
  modes at every corner, gate-level simulation from zeros, all ones and three
  random starts, LVS, DRC, crossings, coverage and mutants. Open: the RTL
  proof (11 registers of two arrays that synthesis names differently), IR drop
  (1.31% against 0.8%; the sign-off run loads the register files with their
  Liberty power plus the limit's 1 mW, where the requirements assume 1 mW in
  all) and slew on the read tap's delay chains (253 ps on 57 pins).
- Top (`route-7`): the tree builder's trees are balanced by a stage of our own
  (`flow/balance.tcl`), hold repair uses the kit's delay cells, and global
  routing has no overflow. Full sign-off: equivalence, the RTL proof,
  gate-level simulation from every start, crossings, LVS, coverage and power
  pass; open: setup -18.4 ps on 4 endpoints and hold -1.4 ps on 3 to 4 (in
  both modes), the port-register window and clock-pin slew on `clk_core` (late leaves
  that balancing leaves late, one leaf 90 um long), and IR drop (5.13% beside
  a fail-row SRAM).
  The sign-off run passed 23 checks (DRC and mutants among them); the top has
  no row in `runs/signoff.csv` yet, since recording takes another full run.
- Own checks: scan shift passes every chain of both levels; flat timing misses
  setup on the read tap (below) and hold by 1.4 ps; the flat clock table
  meets `clk_ch` (24 ps skew) and every gate enable, and misses `clk_core`
  (647 ps, 197 ps skew at SS); gated share 69.5%, SLVT 0%, starting
  utilization 56.0% and 50.7%.
- A fault in the plan found by flat timing is open (design review S4): the
  read tap's budget counts from the mean arrival of the partition's `clk_ch`
  registers, while the partition counts it from its pin's edge and its hold
  delay chains are sized for that; flat, every tap bit misses setup by up to
  206 ps, while each level's own run passes.

Layout figures come from runs `route-5` (partition) and `route-7` (top),
made with the flow of commit ea0ccfd; the bench, coverage and mutant figures
from the sign-off runs of those layouts, with the constraints of commit
1ccf817. That commit changed only the top's shift constraints and took them
out of the clock tree stage's checksum (no flow stage reads them), so `make`
reruns both levels from their clock tree once; the partition's stages from the
clock tree on gave byte-identical views and netlists in three runs.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup at SS, routed, partition (sign-off) | met | +7.5 ps | `route-5` |
| Hold at SS and FF, routed, partition (sign-off) | met | +3.5 ps at FF, both modes | `route-5` |
| Setup and hold, routed, top (sign-off) | met | setup -18.4 ps at SS (4 endpoints), hold -1.3 ps at SS and -1.4 ps at FF (3 endpoints) (open) | `route-7` |
| Setup and hold, flat across both levels | met | func: setup -206.0 ps at SS on the read tap (open, design review S4), hold -1.4 ps at FF; shift: met at SS and FF | `route-7`, `scripts/flat_timing` |
| `clk_core` insertion and skew, flat | 600 ps, 100 ps | SS: 449.9 to 646.9 ps, skew 197.0 ps; FF: skew 133.7 ps (open) | `route-7`, `scripts/clock_table` |
| `clk_ch` insertion and skew, flat | 350 ps, 80 ps | SS: 268.4 to 293.6 ps, skew 24.1 ps; FF: skew 17.2 ps | `route-7`, `scripts/clock_table` |
| Gate enables on propagated clocks, flat | met | all ten gates met at SS and FF (least: +286.8 ps setup, +111.5 ps hold) | `route-7`, `scripts/clock_table` |
| Static IR drop | 0.8% partition, 1.2% top (2% in all) | 1.31% partition (open); 5.13% top beside a fail-row SRAM (open) | `route-5`, `route-7` |
| Compare throughput | 1000 bursts per kcycle | 1000 | bench `workload` |
| Analysis throughput | 500 records per kcycle | 511 | bench `workload` |
| Gated share of `clk_core` registers, return bus aside | 60% or more | 69.5% | `scripts/gated_share`, final netlists |
| SLVT share of cells | 25% or less | 0% | `scripts/slvt_share`, final netlists |
| Starting utilization, partition | 54% | 56.0% | `scripts/utilization`, `route-5` placement |
| Starting utilization, top | 50% | 50.7% | `scripts/utilization`, `route-7` placement |
| Power at the workload | | partition 25.4 mW (13.5 mW in the register files' Liberty power), top 30.2 mW | `route-5`, `route-7` |
| Cells per partition (routed) | about 22,000 | 25,221 (21,807 after synthesis) | `route-5` |
| Top's own cells (routed) | about 16,000 | 43,953, of them 19,051 buffers (port, repair, tree and hold cells) | `route-7` |
| Coverage, lines and branches | 90% | top 99.1% and 98.4%, partition 99.3% and 98.5% | sign-off `coverage` |
| Mutants | 85% and 70% (control) | top 28 of 30 and 16 of 20, partition 26 of 30 and 18 of 20 | sign-off `mutants` |
| Scan shift, every chain | passes | all ten top chains (22,967 flops, 4 lockup latches) and both partition chains pass | `scripts/scan_shift` |

Open items stand in `signoff/pending`.

## Layout

- `doc/`: the plan (`plan.rst`), the interface (`interface.rst`), port budgets
  (`budgets.rst`), the model-checking note (`models.rst`) and the design review
  (`design_review.rst`).
- `rtl/`: the RTL, one module per file; `macros/`: behavioural models of the
  four SRAM macros.
- `tb/`, `model/ppr_model_pkg.sv`: the self-checking testbench and its
  reference model. `model/*.m`: Murphi models of the fence and the fail-row
  pipeline.
- `constraints/`: SDC per level and mode. `signoff/`: sign-off configurations,
  the locked limits and the open items.
- `flow/`, `Makefile`: the Yosys and OpenROAD flow, one script per stage.
- `scripts/`: own checks (gated share, SLVT share, utilization, floorplan and
  scan, four-state reset check, scan shift simulation, clock table, flat
  timing). `tests/`: their bad inputs, run by `tests/run_check_faults`.
- `runs/`: the run table, run records and layout pictures.

## Tools

The build needs the installed tools only: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3, KLayout's Python module for the
pictures and the GDS, and the machine's `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`. The ASAP7 platform is read
where it lies in `$FLOW_HOME/platforms/asap7`.

## Use

    make finish LEVEL=ppr_channel      # synthesis to GDS of the partition
    make finish LEVEL=dampier_ppr VIEWS_FROM=finish
                                       # the top, on the routed partition's views
    make signoff                       # both levels to GDS, sign-off and own checks
    make scan-shift LEVEL=...          # own scan shift simulation of every chain
    make clock-table flat-timing       # own clock table and flat timing
    make model                         # Murphi models (outside CI)

The test command, which CI runs through `.ci/run`, is:

    make ci
