# Crozon-CPR

Crozon-CPR is the carrier phase recovery block of a wideband DVB-S2X
satellite terminal demodulator, one for each carrier, between timing
recovery and the LLR stage. It stores each 64APSK or 256APSK frame, estimates
its phase track in four passes anchored on the header and pilot blocks, and
rotates the frame in a fifth pass. It takes four symbols a beat on a 96-bit
AXI4-Stream and returns five a beat on a 120-bit AXI4-Stream, with AXI4-Lite
registers and a memory BIST. The block is one flat level, `crozon`, on ASAP7
at 1.0 GHz, with a speed grade at 1.1 GHz and that grade's spare-cell base
for changes on the metal layers, with ten 256x256 and two 128x64 SRAM
macros and its own power grid fed from package bumps.

<img src="runs/r25_layout.png" width="300" alt="Layout of crozon, release 1.5">

**Status: release 1.5, with the soft demapper mended in all six layouts.
Each layout passes the sign-off command (`SIGNOFF PASS`), `crozon` in
run 25, the derivative in run 28 (with `--release`) and the other four in
run 26 (with `--record`), and each passes the project's own eight checks.
Run 28 mended the derivative's clock tree, whose worst pin read 60.8 ps at
SS on the sign-off's parasitics against the 60 ps clock-path limit. The
project's clock-slew check had read 59.3 ps on the layout tool's own
extraction, and now extracts as the sign-off does. The derivative's worst
tree pin now reads 55.2 ps
([run 28](runs/r28_low_power_clock_slew.rst)). The design is not yet signed off as a whole:
one `make signoff` of all six from a clean checkout has not been made, the
grade's Liberty views read `m_axis_tready`'s setup about 3 ps optimistic
(a fault of the layout tool's model writer, a `tool:` row in
`signoff/pending`), and the metal change leaves two sites of the south
strip 24.5 um from a free spare of a kind that it used, against the 20 um
reach (listed in `signoff/pending`).**

| layout | release | what it is | clock |
|---|---|---|---|
| `crozon` | 1.0 | the block | 1.0 GHz |
| `crozon_bypass` | 1.1 | adds the bypass bit of each constellation descriptor (`DESCn_CONFIG` bit 31, [interface](doc/interface.rst), Bypass) by an ECO on `crozon`'s routed layout, with the patches in [eco/bypass](eco/bypass/README.rst) | 1.0 GHz |
| `crozon_low_power` | 1.2 | release 1.1's function with 44 clock gates from [low_power](low_power/README.rst), built from synthesis on `crozon`'s outline, pins, pin order and bump map | 1.0 GHz |
| `crozon_fast` | 1.3 | release 1.2's function and RTL at 909 ps, built from synthesis on the same outline, pins and bumps ([fast](fast/README.rst)) | 1.1 GHz |
| `crozon_fast_spares` | 1.4 | the speed grade built again with 98 groups of spare cells over every standard-cell region ([plan](doc/plan.rst), Spare cells; [spares](spares/README.rst)) | 1.1 GHz |
| `crozon_fast_metal` | 1.4 | adds `STATUS` bit 11 ([interface](doc/interface.rst), Bypass status) by reconnecting spares of that base on its metal and via layers alone ([eco/metal](eco/metal/README.rst)) | 1.1 GHz |

Release 1.5 builds all six again with the mended soft demapper. The
demapper took, on each of the two nearest rings, the two points that
bracket the symbol, which pulled a symbol lying on a point toward its
neighbour, so that at large weight shifts passes 2 to 4 turned a correct
track off the constellation. It now takes the nearer ring's point with both
its neighbours and the other ring's point alone ([algorithm](doc/algorithm.rst),
Soft demapper; design review rows 54 to 62). The bench test `on_points`
judges noise-free frames turned by 0.1 turn against the points sent, and
the model's convergence check does the same at every weight shift from 0 to
31 ([run 25](runs/r25_demapper_mend.rst)). The scripts, patches and
settings of each layout are those of its release; the functions of
releases 1.0 to 1.4 are otherwise unchanged.

## Targets and results

All figures come from the sign-offs of release 1.5's layouts, `crozon`'s
in run 25 ([run 25](runs/r25_demapper_mend.rst)), the derivative's in
run 28 ([run 28](runs/r28_low_power_clock_slew.rst)) and the others' in
run 26 ([run 26](runs/r26_release_1_5_signoff.rst)), and every clock tree
slew from run 28; `crozon_fast` and the
layouts built on it are timed at 909 ps, the others at 1,000 ps. Figures
that rest on the SRAM abstracts or the stated macro powers are estimates.

| target | limit | `crozon` | `crozon_bypass` | `crozon_low_power` | `crozon_fast` | `crozon_fast_spares` | `crozon_fast_metal` | check |
|---|---|---|---|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +13.4 ps (func), +1,845 ps (shift) | +13.3 ps (func), +1,845 ps (shift) | +20.6 ps (func), +1,842 ps (shift) | +10.4 ps (func), +1,857 ps (shift) | +11.9 ps (func), +1,854 ps (shift) | +11.9 ps (func), +1,848 ps (shift) | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +5.6 ps at FF, +11.4 ps at SS | +5.6 ps at FF, +11.4 ps at SS | +8.2 ps at FF, +10.8 ps at SS | +8.5 ps at FF, +20.1 ps at SS | +7.7 ps at FF, +22.1 ps at SS | +7.7 ps at FF, +22.1 ps at SS | sign-off `slack` |
| port budgets (400, 450, 1,000 ps; scan 4.0 of 10 ns) | met | met, port skew 7.8 ps | met, port skew 7.7 ps | met, port skew 15.6 ps | met (the same budgets in ps), port skew 13.3 ps | met, port skew 13.9 ps | met, port skew 13.9 ps | sign-off `slack`, `clocks` |
| transition, data and clock paths | 200 ps, 60 ps | met; clock tree 49.8 ps at SS | met; clock tree 49.8 ps at SS | met; clock tree 55.2 ps at SS | met; clock tree 51.6 ps at SS | met; clock tree 53.6 ps at SS | met; clock tree 53.6 ps at SS | sign-off `electrical`, `clocks`, own `clock-slew` |
| SLVT share of instances | <= 32% | 14.8% | 14.8% | 15.3% | 14.0% | 13.9% | 13.9% | own `slvt-share` |
| square outline, starting utilization | 54% of core less macros | 55.2%, die 239.76 um square (57,485 um2, goal <= 57,500) | `crozon`'s (frozen) | 53.9%, `crozon`'s die, pins and pin order (frozen) | 55.3%, `crozon`'s die, pins and pin order (frozen) | 55.3%, `crozon`'s die, pins and pin order (frozen) | the base's (frozen) | own `utilization`, sign-off `goals`, `frozen` |
| static IR at 1.25 x peak power, per rail | <= 3% | VDD 1.33%, VSS 1.35% (estimate) | VDD 1.34%, VSS 1.35% (estimate) | VDD 1.17%, VSS 1.23% (estimate) | VDD 1.13%, VSS 1.18% (estimate) | VDD 1.36%, VSS 1.46% (estimate) | VDD 1.36%, VSS 1.46% (estimate) | own `ir-125`, [IR analysis](doc/ir_analysis.rst) |
| static IR at peak power | <= 2.4% | 1.31% (estimate) | 1.31% (estimate) | 0.94% (estimate) | 0.90% (estimate) | 1.12% (estimate) | 1.12% (estimate) | sign-off `ir` |
| longest frame, last input beat to last output beat | <= 16,380 cycles | 11,345 | 11,345 | 11,345 | 11,345 (the derivative's RTL) | 11,345 (the derivative's RTL) | 11,345 (bench at 908 ps) | bench `throughput` |
| pass turnaround | <= 60 cycles | 55 at worst, for frames that end 37 to 46 symbols after a pilot block starts (such as 1,567 symbols with pilots, `m_axis_tready` high), over 3,060 frame shapes; 33 for frames that end away from a pilot block | as `crozon` | as `crozon` | as `crozon` | as `crozon` | as `crozon` | `TURNAROUND_MAX`, `scripts/turnaround_sweep.py` |
| input stall at 500 Mbaud | 0 | 0 | 0 | 0 | 0 (the derivative's RTL) | 0 (the derivative's RTL) | 0 | bench `throughput` |
| DRC (ASAP7: no class beyond a stock block's) | none | none | none | none | none | none | none | sign-off `drc` |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | sign-off `lvs` |
| memory BIST on the final netlist | pass | pass (37 runs) | pass (37 runs) | pass (37 runs) | pass (37 runs) | pass (37 runs) | pass (37 runs) | own `bist-netlist` |
| power at peak load | derivative: <= 145 mW | 179.4 mW (estimate) | 179.4 mW (estimate) | 137.9 mW (estimate) | 143.9 mW at 1.1 GHz (estimate) | 143.6 mW at 1.1 GHz (estimate) | 143.6 mW at 1.1 GHz (estimate) | sign-off `power`, [power](doc/power.rst) |
| instances | about 50,000 | 94,844 cells after synthesis | the layout keeps `crozon`'s cells, 106 added and 77 removed | 91,307 cells after synthesis | 95,203 cells after synthesis | 95,203 cells after synthesis, 1,372 spares counted apart | 95,276 cells after synthesis of the patched RTL; the layout keeps the base's cells | sign-off `size`, [plan](doc/plan.rst) |
| ECO size: cells added, removed, resized, moved; nets rerouted | bypass 112, 80, 0, 0, 500; metal 0, 0, 0, 0 | -- | 106, 77, 0, 0, 384 | -- | -- | -- | 0, 0, 0, 0; 14 nets rerouted | sign-off `frozen`, `goals` |

## What is closed and what is open

Closed in release 1.5: the soft demapper's pull off a point, specified
again, reviewed twice (design review rows 54 to 62), modelled bit-exactly,
judged against the points sent by the bench test `on_points` and by the
model's convergence check at every weight shift, and built into all six
layouts ([run 25](runs/r25_demapper_mend.rst)). The pass turnaround was
swept over 3,060 frame shapes (`scripts/turnaround_sweep.py`, run 25).
The bypass ECO on the new layout now repairs slew on its own nets, cuts a
scan link only where the link serves scan alone, and clocks each new
register from its nearest leaf (run 26). The clock-slew check times a routed
layout on parasitics extracted as the sign-off extracts them, and the
derivative's ECO stage resizes the driver of a tree net whose loads read
over 56 ps (run 28).

Closed before: the bypass bit and its ECO (release 1.1, design review rows
22 to 28), the power recovery and its lockstep run against release 1.1
(release 1.2, rows 29 to 44), the speed grade (release 1.3, runs 19 to 21),
and the spare-cell plan and the metal-only change (release 1.4, rows 45 to
53, runs 22 to 24). The hand-off SDC of every layout is written for each
mode and corner with the mean clock arrival as a number
([integration notes](doc/integration.rst), Hand-off views).

Open, and stated where they stand:

- One `make signoff` of all six layouts from a clean checkout, with
  `--release`, has not been made; it takes about four and a half hours.
  Run 26's sign-offs ran on the builds that make keeps up to date by the
  content of their inputs.
- The Liberty views of the grade give `m_axis_tready` a
  rising setup arc about 3 ps below the worst path that the same tool times
  on the same database (3.2 ps at SS, 2.9 ps at FF on the grade), since the
  model writer does not follow a full adder's arc from its `CON` output to
  its own `SN` output (traced on the base in run 24), so the views'
  read-back fails at that port against the 2 ps allowed. This stands in
  `signoff/pending` as a `tool:` row; take that port's setup in those views
  as that much optimistic. The views of the base and of the metal change
  read back within 0.94 ps in run 26.
- After the metal change takes two NOR2 spares and one AOI21 spare of the
  south strip, the sites at (94.5, 2.3) and (78.1, 2.3) um lie 24.5 and
  24.6 um from a free spare of those kinds, against the plan's 20 um reach
  (`make metal-report`, run 26); the base alone reaches every site within
  17.3 um.
- The detector's gain falls at large weight shifts, to about a tenth where
  `L[k]^2 >> s` is near 30, so software must keep `L[k]^2 >> s` at 64 or
  more on every ring ([algorithm](doc/algorithm.rst), Limits of the method).
- The block has 94,844 cells against the plan's estimate of 50,000, and
  `LANES` stays at 5 ([plan](doc/plan.rst), Size).
- Three control mutants survive the bench (96, 104 and 109), as
  `tb/README.rst` lists with their reasons.
- The SRAMs have no layout in the kit, so the GDS holds each as its outline
  and the memory's own layout must replace it at chip assembly. DRC and LVS
  take them as black boxes from their LEF pins.
- The sign-off's DRC checks 116 of the die's 576 windows a run.
- Of the derivative's power saving, most is the clock-edge energy that the
  placeholder SRAM views charge, which the real memories may not have
  ([power](doc/power.rst)).
- The lockstep run leaves out `bist_faults`, whose fault model picks a
  macro by a part of its path that both copies share.
- The testbench cannot run at exactly 909 ps (its half periods drift at
  1 ps precision), so the grade's bench runs at 908 ps and its power is
  taken there ([run 20](runs/r20_fast_grade.rst)).
- The layout's own timer gives no common-path credit to port paths counted
  from a reference register, so it reads the grade's feed-throughs from
  `rst_n` and `lite_rst_n` to the readies about 60 ps worse than the
  sign-off, and its stage reports show them as misses; the sign-off judges
  them.
- The sign-off's routing check does not judge a non-default rule's own
  spacing (the spare-cell base's wide tree wires).

## Using the repository

You need the installed `signoff` command, which is the project's sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), together with OpenROAD, KLayout,
Verilator, z3 (which proves the metal change's patch), Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks on
the sources, the lock, design and bench checks of release 1.1's patched
sources, the reference model's own convergence check, the flow through
global placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence check of the placed netlist against the RTL, the early sign-off
on the placed layout and the floorplan and scan check. Beside these, in a
second stream, it runs the lock, design and bench checks of the low-power
derivative's sources and its flow through global placement with its early
sign-off and floorplan check, in a third the speed grade's flow through
global placement with its early sign-off and floorplan check (its RTL is
release 1.2's, which the second stream checks), and in a fourth the
spare-cell base's flow through global placement with its early sign-off
and floorplan check, which also holds the spares to the plan's spread, and
the lock, design and bench checks of the metal change's patched sources.
It ends with a line `N passed, N failed` (18 checks). On a clean clone
of commit ce32736, with an empty environment and home, it passed all 18 in
18 minutes (run 25).

`make signoff` rebuilds release 1.0 from a clean checkout to GDS (about
three minutes), applies the bypass ECO to its database (about one minute),
builds the low-power derivative (about five minutes), the speed grade and
the spare-cell base (about ten each) from synthesis to GDS, and makes the
metal change on the base (about five). It then runs the six whole
sign-offs (`signoff/crozon.toml`, `signoff/crozon_bypass.toml`,
`signoff/crozon_low_power.toml`, `signoff/crozon_fast.toml`,
`signoff/crozon_fast_spares.toml` and `signoff/crozon_fast_metal.toml`,
70 to 90 minutes each on four threads) in two lanes of three: the base,
release 1.0 and the derivative in one, the ECO, the grade and the metal
change in the other, so that the two new layouts never run side by side
(`SIGNOFF_LANES`, `SIGNOFF_THREADS`). A memory watch samples
every sign-off's processes and the machine, and prints each peak at the
end. The new layouts' sign-offs peaked at 26.0 and 26.8 GB, and two side by
side with their own checks took the machine to 42.0 GB of its 47
([run 24](runs/r24_spares_metal_signoff.rst)); three at once were killed for
want of memory before ([run 17](runs/r17_release_1_2.rst)), and in run 25
the grade's sign-off was killed when a continuous-integration run was
started beside two sign-offs. In run 26 each sign-off peaked at 22.2 to
24.7 GB, and two side by side took the machine to 39.4 GB
([run 26](runs/r26_release_1_5_signoff.rst)). Run nothing else beside
`make signoff`. In
two lanes the four sign-offs of release 1.3 took 188 minutes
([run 21](runs/r21_release_1_3.rst)), and the six are expected to take
about 270; that run has not been made yet. Beside each sign-off, on its own
layout, it runs:

- the project's own checks (`make own-checks`, `make eco-checks`,
  `make lp-checks`, `make fast-checks`, `make spares-checks`,
  `make metal-checks`): the four-state reset check, the scan shift through
  every chain, SLVT share, utilization, clock slew at every tree pin, skew
  and insertion delay, IR drop at 1.25 times peak power, and the memory
  BIST on the final netlist with planted faults;
- the hand-off views and their read-back (`make views-check`,
  `make eco-views`, `make lp-views`, `make fast-views`): GDS, LEF abstract, Liberty models at
  the slow and fast corners, the scan-inserted netlist with its scan chain
  table, SPEF and the SDC of each mode at each corner, in `build/crozon/views/`,
  `build/crozon_bypass/views/`, `build/crozon_low_power/views/`,
  `build/crozon_fast/views/`, `build/crozon_fast_spares/views/` and
  `build/crozon_fast_metal/views/` (`make views` writes all six). The SDC views need no other file and
  count every port delay from the clock pin with the layout's mean clock
  arrival written in, and the read-back fails on any port path with negative
  slack. Measured on the layouts of release 1.0 and 1.2 rebuilt today, every
  port path reads back met, and `rst_n` to `s_axis_tready` gives +65.0 and
  +61.1 ps at SS against the sign-off's +66.2 and +61.4 ps
  ([integration notes](doc/integration.rst), Hand-off views);
- for release 1.0, the generated pages (`make docs`, `make ir-page`): the
  [pin order](doc/pin_order.rst), the [bump map](doc/bump_map.rst) and the
  [IR analysis](doc/ir_analysis.rst), checked against the layout as they are
  written;
- for the ECO, the derivative, the grade, the base and the metal change,
  the equivalence check against their RTL (`make eco-equiv`,
  `make lp-equiv`, `make fast-equiv`, `make spares-equiv`,
  `make metal-equiv`), and for the derivative the lockstep run against
  release 1.1 (`make lp-lockstep`);
- for the base and the metal change, the spare-cell report
  (`make spares-report`, `make metal-report`), and for the change its
  shapes by layer against the base (`make metal-layers`);
- the layout pictures.

`SIGNOFF_ARGS`, `ECO_SIGNOFF_ARGS`, `LP_SIGNOFF_ARGS`, `FAST_SIGNOFF_ARGS`,
`SPARES_SIGNOFF_ARGS` and `METAL_SIGNOFF_ARGS` pass options such as
`--record` or `--release` to the six sign-off runs. It ends with
`make signoff: every step passed` or `make signoff: a step failed`, and
each part's log is in `build/logs/`.
Make `build/` a link to a folder under `/var/cache` first, so that the
large files stay out of the checkout.
[doc/integration.rst](doc/integration.rst) gives what the chip needs from
the block, and [doc/power.rst](doc/power.rst) the power and clock gating.

| folder | contents |
|---|---|---|
| `rtl/` | SystemVerilog, one module per file, top `crozon` |
| `eco/` | release 1.1's bypass ECO: RTL and bench patches and its design list |
| `low_power/` | release 1.2's power patch, its design list, make include and lockstep run |
| `fast/` | release 1.3, the speed grade: its design list and make include |
| `spares/` | release 1.4's spare-cell base: its design list and make include |
| `eco/metal/` | release 1.4's metal change: RTL and bench patches and its design list (make include `eco/metal.mk`) |
| `tb/` | the self-checking testbench, the reset and scan checks, macro models |
| `model/` | the bit-exact reference model and its convergence check |
| `tests/cases/` | input and expected output, written by `model/gen_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes; `constraints/crozon_fast/` the speed grade's, with its synthesis margin |
| `flow/` | the layout flow; `flow/crozon/` holds the block's own settings, `flow/crozon_low_power/` the derivative's, `flow/crozon_fast/` the speed grade's and `flow/crozon_fast_spares/` the spare-cell base's |
| `tools/` | everything that names a tool |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `scripts/` | the project's own checks and flow scripts |
| `doc/` | the plan, interface, algorithm, units, design review, integration notes and the generated pages |
| `runs/` | the run table, records and `signoff.csv` |
