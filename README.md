# Crozon-CPR

Crozon-CPR is the carrier phase recovery block of a wideband DVB-S2X
satellite terminal demodulator, one for each carrier, between timing
recovery and the LLR stage. It stores each 64APSK or 256APSK frame, estimates
its phase track in four passes anchored on the header and pilot blocks, and
rotates the frame in a fifth pass. It takes four symbols a beat on a 96-bit
AXI4-Stream and returns five a beat on a 120-bit AXI4-Stream, with AXI4-Lite
registers and a memory BIST. The block is one flat level, `crozon`, on ASAP7
at 1.0 GHz, with ten 256x256 and two 128x64 SRAM macros and its own power
grid fed from package bumps.

<img src="runs/r04_layout.png" width="300" alt="Layout of run 4">

**Status: not signed off.** The whole sign-off of run 5 passed every check
but DRC, which found 570 M4.S.2 spacing markers where router wires land on
the lowest read-data pins of the lower frame-buffer macros. Their cause is
open, and the open items are in `signoff/pending` and below. The
RTL is frozen at commit f87d01f: from there on an RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Figures come from the runs named. Run 5 ran on the layout that commit
4c67930 builds, and the bench figures come from the same commit; the later
GDS change left the layout and the DRC count as they were. Figures that rest on the SRAM abstracts
or the stated macro powers are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +19.2 ps (func), +1,841 ps (shift) | [run 5](runs/r05_whole_signoff.rst) |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +6.6 ps at FF | run 5 |
| port budgets (400, 450, 1,000 ps) | met | met, port skew 9.3 ps | run 5 |
| SLVT share of instances | <= 32% | 11.6% | run 5, own check |
| square outline, starting utilization | 54% of core less macros | 53.5%, die 239.76 um square | [run 2](runs/r02_first_placement.rst) |
| static IR at 1.25 x peak power, per rail | <= 3% | VDD 1.14%, VSS 1.19% (estimate) | run 5, own check |
| static IR at peak power (sign-off) | <= 2.4% | 1.31% (estimate) | run 5 |
| longest frame, last input beat to last output beat | <= 16,380 cycles | 11,345 | bench `throughput` |
| pass turnaround | <= 60 cycles | 33 (54 on a frame that ends in a pilot block) | bench |
| input stall at 500 Mbaud | 0 | 0 | bench `throughput` |
| DRC (ASAP7: no class beyond a stock block's) | none | 570 M4.S.2 markers at SRAM pins | run 5 |
| instances | about 50,000 | 92,578 cells after synthesis | [run 1](runs/r01_lane_count.rst), run 5 |

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks on
the sources, the reference model's own convergence check, the flow through
global placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence check of the placed netlist against the RTL, the early sign-off
on the placed layout and the floorplan and scan check, and ends with a line
`N passed, N failed`. It took 15 minutes on this machine.

`make signoff` rebuilds every stage from a clean checkout to GDS (about five
minutes), runs the whole sign-off (about 80 minutes on 4 cores) and then the
project's own checks (`make own-checks`): the four-state reset check, the
scan shift through every chain, SLVT share, utilization, clock slew at every
tree pin, skew and insertion delay, and IR drop at 1.25 times peak power.
Make `build/` a link to a folder under `/var/cache` first, so that the large
files stay out of the checkout.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `crozon` |
| `tb/` | the self-checking testbench, the reset and scan checks, macro models |
| `model/` | the bit-exact reference model and its convergence check |
| `tests/cases/` | input and expected output, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow; `flow/crozon/` holds the block's own settings |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `scripts/` | the project's own checks and flow scripts |
| `doc/` | the plan, interface, algorithm, units and design review |
| `runs/` | the run table, records and `signoff.csv` |

## Open items

- DRC: run 5 found 570 M4.S.2 markers (in the sampled windows) where router
  wires land on the lowest read-data pins of the lower frame-buffer macros.
  Keeping the SRAM pins off drawn metal in the GDS did not change the count.
- The block has about 92,600 cells against the plan's estimate of 50,000,
  and `LANES` stays at 5 (run 1).
- Four mutants survive the bench, as `tb/README.rst` lists with their
  reasons.
