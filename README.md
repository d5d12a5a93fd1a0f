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

Nothing is signed off. The partition is routed, streamed and has had one full
`signoff run` (run `route-2`): 20 checks pass, and its misses (read-tap setup
at -32.4 ps, power-up behaviour in gate-level simulation, the RTL proof, IR
drop, one synchronizer in a scan chain) stand in `signoff/pending` with their
causes. The top has its clock tree on the routed
partition (run `route-3`), but the tree builder leaves 417 ps of `clk_core`
skew, hold repair added 14,000 buffers, and global routing then overflows at
the west edge where they crowd the return bus. The top is not routed and has
had no full sign-off run; a designed `clk_core` trunk is the next step. The
RTL is not frozen: gate-level simulation found a power-up fault in the command
path, whose fix is in the RTL (design review S3) but not yet in the layout,
which was built from the RTL of commit 4743f39.

Layout figures come from runs `place-5`, `place-6`, `route-2` and `route-3`,
made with the flow of commit 0511cfb (the partition's routing with the flow of
e551f91, whose routing stages 0511cfb repeats unchanged); the bench figures
from commit 4743f39.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Placed setup WNS at SS, partition | -47 ps or better | +99.0 ps | `place-6` |
| Placed setup WNS at SS, top | -47 ps or better | +0.5 ps | `place-5` |
| Compare throughput | 1000 bursts per kcycle | 1000 | bench `workload` |
| Analysis throughput | 500 records per kcycle | 511 | bench `workload` |
| Gated share of `clk_core` registers, return bus aside | 60% or more | 66.9% | `scripts/gated_share` on both synthesized netlists |
| SLVT share of cells | 25% or less | 0% | `scripts/slvt_share`, `route-2`, `route-3` |
| Starting utilization, partition | 54% | 55.0% | `scripts/utilization` on `place-6` |
| Starting utilization, top | 50% | 50.8% | `scripts/utilization` on `place-5` |
| Setup at SS, routed, partition (sign-off) | met | -32.4 ps, read tap (open) | `route-2` |
| Hold at SS and FF, routed, partition (sign-off) | met | met in func, met in shift | `route-2` |
| Setup and hold, routed, top | met | not routed | |
| `clk_core` insertion and skew, flat | 600 ps, 100 ps | 687 ps, 417 ps after the top's tree (open) | `route-3` |
| `clk_ch` insertion and skew, flat | 350 ps, 80 ps | 279 to 286 ps, 26 ps through the routed partition (top tree estimated) | `route-2`, `scripts/clock_table` |
| Gate enables on propagated clocks | met | partition root gate +539 ps setup, +146 ps hold; top gates not routed | `route-2` |
| Static IR drop | 0.8% partition, 1.2% top | 1.07% partition (open); top not run | `route-2` |
| Partition power at the workload | | 10.2 mW | `route-2` |
| Cells per partition (placed) | about 22,000 | 22,780 at `MERGE_DEPTH` 20 | `route-2` placement |
| Top's own cells (placed) | about 16,000 | 34,959 with port and wire buffers | `place-5` |
| Coverage, lines and branches | 90% | top 99.1% and 98.4%, partition 99.1% and 98.3% | sign-off `coverage` |
| Mutants | 85% and 70% (control) | top 28 of 30 and 16 of 20, partition 26 of 30 and 18 of 20 | sign-off `mutants` |
| Scan shift, every chain | passes | both partition chains and all ten top chains pass | `scripts/scan_shift` |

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
