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

![Top level after placement](runs/dampier_ppr_place.png)

The top after placement (run `place-5`, see `runs/`): the four partitions along
the south edge, the fail-row SRAMs upright in the north band, the repair-log
SRAM at the centre, the return-bus stages at the west and east edges.

## Status

Both levels are placed on their derived outlines. Clock trees, routing, GDS and
a full sign-off run are in progress, so nothing is signed off. The placement
figures below come from runs `place-6` (partition, `MERGE_DEPTH` 20) and
`place-5` (top), made with the flow of the commit that records them; the bench
figures come from commit ebf87ea.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Placed setup WNS at SS, partition | -47 ps or better | +99.0 ps | `place-6` |
| Placed setup WNS at SS, top | -47 ps or better | +0.5 ps | `place-5` |
| Compare throughput | 1000 bursts per kcycle | 1000 | bench `workload` |
| Analysis throughput | 500 records per kcycle | 511 | bench `workload` |
| Gated share of `clk_core` registers, return bus aside | 60% or more | 66.9% | `scripts/gated_share` on both synthesized netlists |
| SLVT share of cells | 25% or less | 0% | `place-6`, `place-5` |
| Starting utilization, partition | 54% | 55.0% | `scripts/utilization` on `place-6` |
| Starting utilization, top | 50% | 50.8% | `scripts/utilization` on `place-5` |
| Setup and hold at SS and FF, routed | met | not run | |
| `clk_core` insertion and skew | 600 ps, 100 ps | not run | |
| `clk_ch` insertion and skew | 350 ps, 80 ps | not run | |
| Gate enables on propagated clocks | met | not run | |
| Static IR drop | 0.8% partition, 1.2% top | not run | |
| Cells per partition (placed) | about 22,000 | 22,339 at `MERGE_DEPTH` 20 | `place-6` |
| Top's own cells (placed) | about 16,000 | 34,959 with port and wire buffers | `place-5` |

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
  scan, four-state reset check). `tests/`: their bad inputs.
- `runs/`: the run table, run records and layout pictures.

## Tools

The build needs the installed tools only: Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, Python 3, KLayout's Python module for the
pictures, and the machine's `signoff` command, which is the project's
sign-off. `make model` also needs Debian's `rumur`. The ASAP7 platform is read
where it lies in `$FLOW_HOME/platforms/asap7`.

## Use

    make place LEVEL=ppr_channel       # synthesis to placement of the partition
    make place LEVEL=dampier_ppr       # the top, on the partition's abstract
    make model                         # Murphi models (outside CI)

The test command, which CI runs through `.ci/run`, is:

    make ci
