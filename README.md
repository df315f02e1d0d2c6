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

<img src="runs/r14_layout.png" width="300" alt="Layout of release 1.1">

**Status: release 1.1, signed off.** Release 1.1 adds a bypass bit to each
constellation descriptor (`DESCn_CONFIG` bit 31), which outputs a frame
derotated by phase zero for bring-up ([interface](doc/interface.rst),
Bypass). It is made as an ECO on release 1.0's routed database: `rtl/` and
`tb/` stay as release 1.0 has them, and the change is a patch in
[eco/bypass](eco/bypass/README.rst) that make applies to copies.
`make signoff` from a clean checkout of commit 3ac10dd rebuilt release
1.0's layout unchanged, applied the ECO, and ended in `SIGNOFF PASS` for
both `crozon` and `crozon_bypass`, the latter run with `--release`, with
every project check passing on both layouts
([run 15](runs/r15_release_1_1.rst), [run 14](runs/r14_bypass_eco.rst)).
`signoff/pending` is empty.

Release 1.0 stands as before: `make signoff` and `signoff run
signoff/crozon.toml --release` on commit 2170126 ended in `SIGNOFF PASS`
([run 13](runs/r13_release.rst)). The RTL was frozen at commit f87d01f and
is now locked as of release 1.0.

## Targets and results

Release 1.0's figures come from run 13 and release 1.1's from run 15.
Figures that rest on the SRAM abstracts or the stated macro powers are
estimates.

| target | limit | release 1.0 | release 1.1 | check |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +16.5 ps (func), +1,845 ps (shift) | +16.6 ps (func), +1,845 ps (shift) | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +4.6 ps at FF, +21.5 ps at SS | +4.6 ps at FF, +21.5 ps at SS | sign-off `slack` |
| port budgets (400, 450, 1,000 ps; scan 4.0 of 10 ns) | met | met, port skew 10.4 ps | met, port skew 10.3 ps | sign-off `slack`, `clocks` |
| transition, data and clock paths | 200 ps, 60 ps | met; clock tree 53.2 ps at SS | met; clock tree 53.2 ps at SS | sign-off `electrical`, own `clock-slew` |
| SLVT share of instances | <= 32% | 10.6% | 10.6% | own `slvt-share` |
| square outline, starting utilization | 54% of core less macros | 53.7%, die 239.76 um square (57,485 um2, goal <= 57,500) | unchanged (frozen) | own `utilization`, sign-off `goals`, `frozen` |
| static IR at 1.25 x peak power, per rail | <= 3% | VDD 1.27%, VSS 1.32% (estimate) | VDD 1.27%, VSS 1.32% (estimate) | own `ir-125`, [IR analysis](doc/ir_analysis.rst) |
| static IR at peak power | <= 2.4% | 1.30% (estimate) | 1.30% (estimate) | sign-off `ir` |
| longest frame, last input beat to last output beat | <= 16,380 cycles | 11,345 | 11,345 | bench `throughput` |
| pass turnaround | <= 60 cycles | 33 | 33 | bench |
| input stall at 500 Mbaud | 0 | 0 | 0 | bench `throughput` |
| DRC (ASAP7: no class beyond a stock block's) | none | none | none, on three draws of windows | sign-off `drc` |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | sign-off `lvs` |
| memory BIST on the final netlist | pass | pass (37 runs) | pass (37 runs) | own `bist-netlist` |
| power at peak load | -- | 175.6 mW (estimate) | 175.6 mW (estimate) | sign-off `power` |
| instances | about 50,000 | 93,032 cells after synthesis | 92,510 cells after synthesis of the patched RTL; the layout keeps release 1.0's cells, 86 added and 78 removed | sign-off `size`, [plan](doc/plan.rst) |
| ECO size: cells added, removed, resized, moved; nets rerouted | 90, 80, 0, 0, 500 | -- | 86, 78, 0, 0, 429 | sign-off `frozen`, `goals` |

## What is closed and what is open

Closed in release 1.1: the bypass bit, specified, reviewed (design review
rows 22 to 28), modelled bit-exactly and tested by the bench runs `bypass`
and `bypass_write`, made by a scripted ECO on the released database
(`flow/functional_eco.tcl`) and proved equal to the patched RTL. Mutant 96
is explained in `tb/README.rst`, and the fast Liberty model's hold figure
in [run 8](runs/r08_views.rst).

Open, and stated where they stand:

- The block has 93,032 cells against the plan's estimate of 50,000, and
  `LANES` stays at 5 ([plan](doc/plan.rst), Size).
- Three control mutants survive the release 1.0 bench, as `tb/README.rst`
  lists with their reasons; mutant 96 cannot be reached through the ports
  from the mutant check's start.
- The SRAMs have no layout in the kit, so the GDS holds each as its outline
  and the memory's own layout must replace it at chip assembly. DRC and LVS
  take them as black boxes from their LEF pins.
- The sign-off's DRC checks 116 of the die's 576 windows a run; release 1.1
  was checked on three draws ([run 14](runs/r14_bypass_eco.rst)).
- The ECO's changed registers are named in its settings from the RTL
  patch; the equivalence checks show the list complete.

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout,
Verilator and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks on
the sources, the lock, design and bench checks of release 1.1's patched
sources, the reference model's own convergence check, the flow through
global placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence check of the placed netlist against the RTL, the early sign-off
on the placed layout and the floorplan and scan check, and ends with a line
`N passed, N failed`. It took 11 minutes on this machine.

`make signoff` rebuilds every stage from a clean checkout to GDS (about eight
minutes), applies the bypass ECO to the released database (about eight
minutes), runs the whole sign-off on each layout (`signoff/crozon.toml` and
`signoff/crozon_bypass.toml`, about 60 minutes each on 4 cores) and, beside
each, on its own layout:

- the project's own checks (`make own-checks`): the four-state reset check,
  the scan shift through every chain, SLVT share, utilization, clock slew at
  every tree pin, skew and insertion delay, IR drop at 1.25 times peak power,
  and the memory BIST on the final netlist with planted faults;
- the hand-off views (`make views`) and their read-back (`make views-check`):
  GDS, LEF abstract, Liberty models at the slow and fast corners, the
  scan-inserted netlist with its scan chain table, SPEF and the SDC of both
  modes, in `build/crozon/views/` and, for release 1.1, beside them in
  `build/crozon_bypass/views/` (`make views` writes both; `make eco-checks`
  and `make eco-views` check the ECO's layout and views);
- the generated pages (`make docs`, `make ir-page`): the
  [pin order](doc/pin_order.rst), the [bump map](doc/bump_map.rst) and the
  [IR analysis](doc/ir_analysis.rst), checked against the layout as they are
  written;
- the layout picture (`make picture`).

The ECO's layout also gets the equivalence check against the patched RTL
(`make eco-equiv`) and its picture. `SIGNOFF_ARGS` and `ECO_SIGNOFF_ARGS`
pass options such as `--record` or `--release` to the two sign-off runs.
It ends with `make signoff: every step passed` or `make signoff: a step
failed`, and the own checks' logs are in `build/logs/`. Make `build/` a link to a folder under `/var/cache` first, so that
the large files stay out of the checkout. [doc/integration.rst](doc/integration.rst)
gives what the chip needs from the block.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `crozon` (release 1.0, locked) |
| `eco/` | release 1.1's bypass ECO: RTL and bench patches and its design list |
| `tb/` | the self-checking testbench, the reset and scan checks, macro models |
| `model/` | the bit-exact reference model and its convergence check |
| `tests/cases/` | input and expected output, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the layout flow; `flow/crozon/` holds the block's own settings |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `scripts/` | the project's own checks and flow scripts |
| `doc/` | the plan, interface, algorithm, units, design review, integration notes and the generated pages |
| `runs/` | the run table, records and `signoff.csv` |
