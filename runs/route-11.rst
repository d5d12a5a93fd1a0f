route-11: slew margins and a second ECO round
=============================================

``route-11`` builds both levels from an empty build folder (the machine that
held ``route-10``'s build was replaced) on ``route-10``'s flow with three
changes. Each level ran at 12 threads a stage; ``make signoff`` drove the run.

Changes
-------

- Global routing's ``repair_design`` works to a 10% slew margin and the ECO
  stage's to 5%, on both levels. In ``route-10`` the scan-enable pins met
  160 ps on global-route estimates and came out up to 1.5 ps over it on the
  routed wires (the partition's electrical check at SS, and 18 pins of the
  top after its ECO).
- The ECO stage runs in two rounds (``ECO_ROUND=2``): the second reads the
  first round's database and SPEF and repairs what its routing left, or
  changes nothing where the design meets. The partition's first round closed
  hold at +3.5 ps on estimates for the nets it changed and read -0.9 ps
  (``u_record_fifo.u_ram.u_ram/raddr_in[5]`` at FF, ``clk_core`` into
  ``clk_core_test``) once they were routed and extracted, in its own
  session and again in the finish stage's.
- Synthesis sums every RTL file. Its list of sources came from the previous
  synthesis, which a new build folder lacks, so every level synthesized a
  second time on the next ``make``.

The partition's first ECO round ran with the stage as committed at
``6a71b2c``; the second round was run by hand on its result with the stage of
``683349d``, whose first round differs only in its messages, and the stage's
checksum was then written as ``make`` writes it, so that the next ``make``
went on from there.

Partition
---------

Flow figures (setup at SS, hold at FF, on the flow's parasitics):

========================  ==============  ==============
Stage                     Setup           Hold
========================  ==============  ==============
global placement          +127.4 ps       -7.5 ps
placement                 +79.5 ps        +14.7 ps
clock tree                +36.6 ps        +4.9 ps
global routing, repaired  +18.1 ps        +5.0 ps
routed                    +34.3 ps        -3.0 ps
ECO, first round          +36.2 ps        -0.9 ps
ECO, second round         +37.3 ps        +3.5 ps
finish (with fill)        +37.3 ps        +3.5 ps
========================  ==============  ==============

Global routing's slew repair, now to 144 ps, buffered 2 nets; the routed
partition had no slew or capacitance violation, so the ECO's first round
repaired hold only (4 cells, 221 nets routed again, no ``DRT-1231`` this
time) and its second round one hold buffer (54 nets routed again).

Sign-off (``signoff run signoff/ppr_channel.toml``, without the release bars),
the tool's own lines for what is not a plain pass:

::

    PASS  electrical   19 of 19 items passed, 130 s
    PASS  slack        42 of 42 items passed, 133 s
    OPEN  power        0 of 1 items passed, 1095 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero [open: tool: ...]
    OPEN  ir           0 of 1 items passed, 1095 s
            error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero [open: tool: ...]
    figures: ... die_area_um2=7022.9 core_area_um2=6856.8 cell_area_um2=3738.2 wire_length_um=1.3247e+05
             period_ns=0.943 setup_slack_ns=0.038066 hold_slack_ns=0.004062 ...
    SIGNOFF OPEN ppr_channel (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==============  ==============
Figure (sign-off)                      route-10        route-11
=====================================  ==============  ==============
electrical (slew at SS)                161.5 ps, FAIL  PASS
setup                                  +38.3 ps        +38.1 ps
hold                                   +4.1 ps         +4.1 ps
cell area                              3,737.6 um2     3,738.2 um2
checks passed                          26              27
=====================================  ==============  ==============

The power and IR checks stop on the locked ``macro_mw`` of 0.0, as in every
run since the limits changed (``tool:`` rows in ``signoff/pending``); this
run tried them again with signoff 1.6d. Own checks on the partition, run on
this build: ``scan_shift`` PASS (2 chains, 4,376 flops, 1 lockup latch),
``floorplan_check`` PASS, ``utilization`` FAIL at 56.1% after placement (as
before), ``ir_drop`` FAIL at 0.813% (VDD) and 1.025% (VSS) against 0.8%, at
its default activity that draws about twice the workload's power.

Top
---

The top ran on the partition's views from this build:

========================  ==============  ==============
Stage                     Setup           Hold
========================  ==============  ==============
global placement          -16.8 ps        -7.1 ps
placement                 +2.0 ps         +18.6 ps
clock tree                +0.2 ps         +9.1 ps
global routing            -14.1 ps        0.0 ps
global routing, repaired  +18.0 ps        +8.4 ps
shift-mode hold           -4.7 ps, then -0.3 ps (122 cells)
routed                    -34.9 ps        -6.5 ps
========================  ==============  ==============

The tree balanced ``clk_core``'s 5,289 sinks to 460.5 to 492.2 ps at SS on
estimates (31.7 ps apart; ``route-10``: 32.2 ps). The routed design read 85
slew violations at SS despite global routing's 10% margin, so the margin
does not reach what makes the top's routed slews: that stays open.

The routed setup miss is ``host_ch0_row[15]`` into ``host_row[15]_reg``, as
in ``route-10`` (-13.5 ps there): its input budget counts from analysis
tap 0's registers (launch at 512.4 ps with the late derate), the port
register is clocked from the ungated trunk at 409.8 ps with the early
derate, and the input carries two ``HB4xp67`` and a ``BUFx2`` of hold delay
(265 ps at SS) that the functional and shift-mode hold repairs put there.
Shift-mode hold on the routed database, read in a session of its own with
the shift constraints and the routed SPEF, was +2.7 ps at FF
(``host_ch1_col[8]`` into ``host_col[24]_reg``).

The ECO's first round removed 14 buffers and resized 12 cells for setup,
added 42 slew buffers and 22 hold buffers (82 cells), and its incremental
detailed routing of 4,768 nets stopped on a pin without access
(``DRT-1231``, ``u_lane1.read_state[0]_reg/SE``), so it routed every net
again. That full routing ran all 64 iterations and ended with 323
violations (122 metal spacing, 102 end-of-line keep-out, 46 shorts, 21
end-of-line spacing, 5 cut spacing, 1 cut short, 26 to recheck), many of them
between the supply rails and ``clock_trunk_leaves0_net``,
``clock_trunk_leaves1_net`` or ``clock_apb`` nets on M1 and M2; the stage
stopped there (``detailed routing after the ECO ends with 323 violations``),
after 57 minutes of detailed routing. The route stage runs the same commands
on the repaired placement and ended with none, so the difference lies in the
ECO's placement or in routing again in a session whose detailed router has
already stopped once; which of the two was not read. The guide's answer to that error (``signoff help closing``, ASAP7 at
size) is to destroy the wires of the failing pin's nets as well and route
incrementally again. The stage does that from commit ``bd03413``
(``eco_detailed_route`` in ``flow/eco.tcl``, up to ``eco_access_retries`` = 2
times, then every net as before). Its control flow was run once with a
stand-in router that stops twice with ``DRT-1231``; no real routing has taken
that path yet, and it too routes again in the session whose router has
stopped. The top's ECO failed, so its finish and sign-off did not run, and
the top has no sign-off verdict from ``route-11``.
