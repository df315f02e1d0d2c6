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

<img src="runs/r13_layout.png" width="300" alt="Layout of the release run">

**Status: release 1.0, signed off.** `make signoff` from a clean checkout of
commit 2170126 rebuilt the block from RTL to GDS and ended in `SIGNOFF PASS`
for `crozon`, with every project check passing. `signoff run
signoff/crozon.toml --release` then ran on the same checkout and ended in
`SIGNOFF PASS` with nothing open ([run 13](runs/r13_release.rst)).
`signoff/pending` is empty. The RTL is
frozen at commit f87d01f: it has changed once since, in `output_stream`, for
a read past the end of its store (design review row 19).

## Targets and results

Every figure comes from the release run on commit 2170126 unless the row
says otherwise. Figures that rest on the SRAM abstracts or the stated macro
powers are estimates.

| target | limit | measured | check |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +16.5 ps (func), +1,845 ps (shift) | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +4.6 ps at FF, +21.5 ps at SS | sign-off `slack` |
| port budgets (400, 450, 1,000 ps; scan 4.0 of 10 ns) | met | met, port skew 10.4 ps | sign-off `slack`, `clocks` |
| transition, data and clock paths | 200 ps, 60 ps | met; clock tree 53.2 ps at SS | sign-off `electrical`, own `clock-slew` |
| SLVT share of instances | <= 32% | 10.6% | own `slvt-share` |
| square outline, starting utilization | 54% of core less macros | 53.7%, die 239.76 um square (57,485 um2, goal <= 57,500) | own `utilization`, sign-off `goals` |
| static IR at 1.25 x peak power, per rail | <= 3% | VDD 1.27%, VSS 1.32% (estimate) | own `ir-125`, [IR analysis](doc/ir_analysis.rst) |
| static IR at peak power | <= 2.4% | 1.30% (estimate) | sign-off `ir` |
| longest frame, last input beat to last output beat | <= 16,380 cycles | 11,345 | bench `throughput` |
| pass turnaround | <= 60 cycles | 33 | bench |
| input stall at 500 Mbaud | 0 | 0 | bench `throughput` |
| DRC (ASAP7: no class beyond a stock block's) | none | none | sign-off `drc` |
| LVS | clean | clean, SRAMs as black boxes | sign-off `lvs` |
| memory BIST on the final netlist | pass | pass, and each planted fault names its macro alone (37 runs) | own `bist-netlist` |
| power at peak load | -- | 175.6 mW (estimate) | sign-off `power` |
| instances | about 50,000 | 93,032 cells after synthesis | sign-off `size`, [plan](doc/plan.rst) |

## What is closed and what is open

Closed in this release: the DRC markers of the SRAM abstracts
([run 11](runs/r11_drc_macro_pins.rst)), global routing with no overflow
([run 7](runs/r07_congestion.rst), [run 12](runs/r12_integration.rst)),
transition limits in both modes with a clock tree built to them and
`scan_en` timed in shift mode ([run 6](runs/r06_clock_tree.rst)), the IR
figures of the two analyses explained ([run 9](runs/r09_ir.rst)), the hand-off
views ([run 8](runs/r08_views.rst)) and the BIST on the final netlist
([run 10](runs/r10_bist_netlist.rst)).

Open, and stated where they stand:

- The block has 93,032 cells against the plan's estimate of 50,000, and
  `LANES` stays at 5 ([plan](doc/plan.rst), Size).
- Three control mutants survive the bench, as `tb/README.rst` lists with
  their reasons.
- The SRAMs have no layout in the kit, so the GDS holds each as its outline
  and the memory's own layout must replace it at chip assembly. DRC and LVS
  take them as black boxes from their LEF pins.
- The sign-off's DRC runs on a sample of 116 of the die's 576 windows.
- The commits after 2170126 add records, documents, the unit size page's
  make target and the IR page's default record name; they change no input
  of the layout or of the sign-off.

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
`N passed, N failed`. It took 11 minutes on this machine.

`make signoff` rebuilds every stage from a clean checkout to GDS (about eight
minutes), runs the whole sign-off (about 60 minutes on 4 cores) and then:

- the project's own checks (`make own-checks`): the four-state reset check,
  the scan shift through every chain, SLVT share, utilization, clock slew at
  every tree pin, skew and insertion delay, IR drop at 1.25 times peak power,
  and the memory BIST on the final netlist with planted faults;
- the hand-off views (`make views`) and their read-back (`make views-check`):
  GDS, LEF abstract, Liberty models at the slow and fast corners, the
  scan-inserted netlist with its scan chain table, SPEF and the SDC of both
  modes, in `build/crozon/views/`;
- the generated pages (`make docs`, `make ir-page`): the
  [pin order](doc/pin_order.rst), the [bump map](doc/bump_map.rst) and the
  [IR analysis](doc/ir_analysis.rst), checked against the layout as they are
  written;
- the layout picture (`make picture`).

It ends with `make signoff: every step passed` or `make signoff: a step
failed`. Make `build/` a link to a folder under `/var/cache` first, so that
the large files stay out of the checkout. [doc/integration.rst](doc/integration.rst)
gives what the chip needs from the block.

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
| `doc/` | the plan, interface, algorithm, units, design review, integration notes and the generated pages |
| `runs/` | the run table, records and `signoff.csv` |
