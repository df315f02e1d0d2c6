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

<img src="runs/r22_layout.png" width="300" alt="Layout of release 1.4's spare-cell base">

**Status: release 1.4 built, and each of its two layouts passes the sign-off
command with `--release`; not yet signed off as a whole, since one `make
signoff` of all six layouts from a clean checkout has not been made and two
view read-backs are open.** Release 1.4 has two layouts. `crozon_fast_spares` is the speed grade
built again from synthesis with 98 groups of spare cells (1,372 cells, 1.1%
of the instances) over every standard-cell region, so that every site lies
within 20 um of a free spare of each kind ([plan](doc/plan.rst), Spare
cells; [run 22](runs/r22_spares_base.rst)). Its tree stage meets the 60 ps
clock-path limit by itself (53.1 ps at SS), where release 1.3 needed an ECO
resize of one tree buffer. `crozon_fast_metal` adds `STATUS` bit 11
([interface](doc/interface.rst), Bypass status), which reads one while the
frame in process is bypassed, by reconnecting five spares of that base on
its metal and via layers alone ([eco/metal](eco/metal/README.rst);
[run 23](runs/r23_metal_change.rst)). The change was reviewed before its
RTL (design review rows 45 to 53), its patch on the base's own nets is
proved by a solver and mapped to the spares' masters by synthesis, and its
layout is proved equal to the patched RTL. `signoff run` on both ended in
`SIGNOFF PASS`, first with `--record` (29 passed each) and then with
`--release` (30 passed each, `release: true`, record compared), the frozen check
holding every base layer, port, pin, the pin order, the outline and the
clock tree of the change to the base's with no cell added, removed,
resized or moved ([run 24](runs/r24_spares_metal_signoff.rst)). The
project's own checks pass on both (8 of 8). Still open: the Liberty views
of both layouts read `m_axis_tready`'s setup 9.0 ps optimistic at SS
against the 2 ps that their read-back allows, a fault of the model writer
that stands in `signoff/pending`; and one `make signoff` of all six
layouts from a clean checkout, which has not been made.

Release 1.3 stands as before, signed off. Release 1.3 is the speed grade
`crozon_fast`: release 1.2's function and RTL with `clk` at 909 ps
(1.1 GHz, 550 Mbaud) and `lite_clk` at 1,818 ps, implemented from synthesis
on release 1.0's outline, pins, pin order and bump map
([fast](fast/README.rst)). No RTL change was needed: release 1.2's layout
timed at 909 ps missed on 820 endpoints by up to 76 ps, but every register
path was within 14 ps of meeting without derates
([run 19](runs/r19_fast_baseline.rst)), so the grade is closed by a netlist
built for its clock, repair, and keeping the reset-gated ready
feed-throughs out of hold repair ([run 20](runs/r20_fast_grade.rst)).
`make signoff LP_SIGNOFF_ARGS=--release FAST_SIGNOFF_ARGS=--release` from a
clean checkout of commit 7e6669e rebuilt releases 1.0, 1.1 and 1.2
unchanged (the same `synth.v` and `final.def` as run 18), built the grade,
ended in `make signoff: every step passed` after 188 minutes:
`SIGNOFF PASS` for `crozon`, `crozon_bypass`, `crozon_low_power` and
`crozon_fast` (the last two as release runs, `release: true`), with the
project's own checks, views and equivalence checks passing on all four
layouts and the lockstep run passing ([run 21](runs/r21_release_1_3.rst)).
Its grade's resized clock buffer is now found by query, and release 1.3
rebuilt from synthesis with that change gave the same `synth.v` and
`final.def` as run 21.

Release 1.2 stands as before. It is the low-power
derivative `crozon_low_power`: release 1.1's function with 44 clock gates
added by a patch in [low_power](low_power/README.rst), implemented from
synthesis on release 1.0's outline, pins, pin order and bump map, so that it
takes the released block's place in the chip with the same LEF pins. It
takes 135.6 mW at peak load against 175.6 mW for releases 1.0 and 1.1 and
its goal of 145 mW ([power](doc/power.rst), an estimate). `make signoff
LP_SIGNOFF_ARGS=--release` from a clean checkout of commit 726e8d7 rebuilt
releases 1.0 and 1.1 unchanged (the same `synth.v` and `final.def` as run
15), built the derivative, and ended in `make signoff: every step passed`:
`SIGNOFF PASS` for `crozon`, `crozon_bypass` and `crozon_low_power` (the
last as a release run), with the project's own checks, views and
equivalence checks passing on all three layouts and the lockstep run
passing ([run 18](runs/r18_release_1_2_signoff.rst); the derivative's
implementation in [run 16](runs/r16_low_power.rst)).

Release 1.1 stands as before: it adds a bypass bit to each constellation
descriptor (`DESCn_CONFIG` bit 31, [interface](doc/interface.rst),
Bypass), made as an ECO on release 1.0's routed database with the patches
in [eco/bypass](eco/bypass/README.rst), and `make signoff` on commit
3ac10dd ended in `SIGNOFF PASS` for `crozon` and `crozon_bypass`
([run 15](runs/r15_release_1_1.rst)). Release 1.0 was signed off on commit
2170126 ([run 13](runs/r13_release.rst)). `rtl/`, `tb/`, the bypass
patches and the test cases are locked as release 1.0 and 1.1 have them.

## Targets and results

Release 1.0's figures come from run 13, release 1.1's from run 15,
release 1.2's from run 18 (the same layouts as runs 13, 15 and 16) and
release 1.3's from run 21 (the layout of run 20), and release 1.4's from
run 24 (the layouts of runs 22 and 23) and the own checks on those
layouts. Releases 1.3 and 1.4 are timed at 909 ps; the others at 1,000 ps.
Figures that rest on the SRAM abstracts or the stated macro powers are
estimates.

| target | limit | release 1.0 | release 1.1 | release 1.2 (`crozon_low_power`) | release 1.3 (`crozon_fast`, 909 ps) | release 1.4 (`crozon_fast_spares` / `crozon_fast_metal`, 909 ps) | check |
|---|---|---|---|---|---| --- |---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | >= 0 | +16.5 ps (func), +1,845 ps (shift) | +16.6 ps (func), +1,845 ps (shift) | +14.9 ps (func), +1,861 ps (shift) | +16.3 ps (func), +1,810 ps (shift) | +12.5 / +12.2 ps (func), +1,812 / +1,803 ps (shift) | sign-off `slack` |
| hold at SS and FF, 8 ps uncertainty | >= 0 | +4.6 ps at FF, +21.5 ps at SS | +4.6 ps at FF, +21.5 ps at SS | +5.5 ps at FF, +19.3 ps at SS | +5.1 ps at FF, +6.4 ps at SS | +4.1 / +3.9 ps at FF (func), +3.4 / +3.2 ps at FF (shift), +15.0 ps at SS | sign-off `slack` |
| port budgets (400, 450, 1,000 ps; scan 4.0 of 10 ns) | met | met, port skew 10.4 ps | met, port skew 10.3 ps | met, port skew 15.1 ps | met (the same budgets in ps) | met, port skew 11.3 ps | sign-off `slack`, `clocks` |
| transition, data and clock paths | 200 ps, 60 ps | met; clock tree 53.2 ps at SS | met; clock tree 53.2 ps at SS | met; clock tree 53.5 ps at SS | met; clock tree 52.6 ps at SS | met; clock tree 53.1 ps at SS without a resize | sign-off `electrical`, own `clock-slew` |
| SLVT share of instances | <= 32% | 10.6% | 10.6% | 8.3% | 16.8% | 15.7% / 15.7% | own `slvt-share` |
| square outline, starting utilization | 54% of core less macros | 53.7%, die 239.76 um square (57,485 um2, goal <= 57,500) | unchanged (frozen) | 52.3%, release 1.0's die, pins and pin order (frozen) | 53.7%, release 1.0's die, pins and pin order (frozen) | 53.7%, release 1.0's die, pins and pin order (frozen); the change also keeps every base layer (frozen) | own `utilization`, sign-off `goals`, `frozen` |
| static IR at 1.25 x peak power, per rail | <= 3% | VDD 1.27%, VSS 1.32% (estimate) | VDD 1.27%, VSS 1.32% (estimate) | VDD 1.01%, VSS 1.23% (estimate) | VDD 1.11%, VSS 1.30% (estimate) | VDD 1.33%, VSS 1.40% (estimate), both | own `ir-125`, [IR analysis](doc/ir_analysis.rst) |
| static IR at peak power | <= 2.4% | 1.30% (estimate) | 1.30% (estimate) | 0.89% (estimate) | 0.94% (estimate) | 0.97% (estimate), both | sign-off `ir` |
| longest frame, last input beat to last output beat | <= 16,380 cycles | 11,345 | 11,345 | 11,345 | 11,345 | 11,345 | bench `throughput` |
| pass turnaround | <= 60 cycles | 33 | 33 | 33 | 33 | 33 | bench |
| input stall at 500 Mbaud | 0 | 0 | 0 | 0 | 0 | 0 | bench `throughput` |
| DRC (ASAP7: no class beyond a stock block's) | none | none | none, on three draws of windows | none | none | none | sign-off `drc` |
| LVS | clean | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | clean, SRAMs as black boxes | sign-off `lvs` |
| memory BIST on the final netlist | pass | pass (37 runs) | pass (37 runs) | pass (37 runs) | pass (37 runs) | pass (37 runs), both | own `bist-netlist` |
| power at peak load | release 1.2: <= 145 mW | 175.6 mW (estimate) | 175.6 mW (estimate) | 135.6 mW (estimate) | 142.7 mW (estimate, no goal) | 143.5 mW (estimate, no goal), both | sign-off `power`, [power](doc/power.rst) |
| instances | about 50,000 | 93,032 cells after synthesis | 92,510 cells after synthesis of the patched RTL; the layout keeps release 1.0's cells, 86 added and 78 removed | 88,193 cells after synthesis | 92,314 cells after synthesis | 92,314 cells after synthesis, 1,372 spares counted apart / 92,701 after synthesis of the patched RTL, the layout keeps the base's cells | sign-off `size`, [plan](doc/plan.rst) |
| ECO size: cells added, removed, resized, moved; nets rerouted | 90, 80, 0, 0, 500 | -- | 86, 78, 0, 0, 429 | -- | -- | -- / 0, 0, 0, 0, 18 (goals 0, 0, 0, 0) | sign-off `frozen`, `goals` |

## What is closed and what is open

Closed in release 1.1: the bypass bit, specified, reviewed (design review
rows 22 to 28), modelled bit-exactly and tested by the bench runs `bypass`
and `bypass_write`, made by a scripted ECO on the released database
(`flow/functional_eco.tcl`) and proved equal to the patched RTL. Mutant 96
is explained in `tb/README.rst`, and the fast Liberty model's hold figure
in [run 8](runs/r08_views.rst).

Closed in release 1.2: the power recovery. The clock gates were chosen
from release 1.1's per-instance power by `scripts/power_groups.py`, the
patch's description was reviewed before its RTL was written (design review
rows 29 to 44), every bench run passes on the derivative, and a lockstep
run (`make lp-lockstep`) compared every output of release 1.1 and the
derivative on every cycle of 11 bench runs with no mismatch.

Closed in release 1.3: the speed grade. Release 1.2's layout was timed at
909 ps and its failing endpoints sorted by unit and path class before any
change (`scripts/path_classes.tcl`, run 19), and each setting of the
grade's layout in `flow/crozon_fast` gives its reason from runs 19 and 20.
The hand-off SDC is now written for each mode and corner with the mean
clock arrival as a number, for every layout, so that each port path reads
back with the sign-off's sign in any timer
([integration notes](doc/integration.rst), Hand-off views). A fresh
checkout no longer regenerates the committed pin order and bump map: each
is made again only when the digest of its inputs differs from the one
committed beside it.

Closed in release 1.4, at the level of each layout's sign-off: the
spare-cell plan, derived from the floorplan and the wire delay that a late
change can afford, and its base, whose spares the spare-cell report and
the floorplan check hold to the plan; the clock tree meeting its slew limit
without a resize; and the metal-only change, specified, reviewed, tested
(every bench run, and eight mutants of its RTL patch, all caught), made by
a scripted stage on the base's routed database and proved equal to the
patched RTL.

Open, and stated where they stand:

- Release 1.4's whole run has not been made: one `make signoff` from a
  clean checkout of all six layouts, with `--release` on the new ones, and
  its memory peaks and time. The two lanes of three in the Makefile come
  from run 24's peaks (26.0 and 26.8 GB for the new layouts' sign-offs,
  42.0 GB for two side by side); the time of about 270 minutes is an
  estimate from run 21.
- The Liberty views of `crozon_fast_spares` and `crozon_fast_metal` give
  `m_axis_tready` a rising setup arc 9.0 ps below the worst path that the
  same tool times on the same database, because the model writer does not
  follow a full adder's arc from its `CON` output to its own `SN` output,
  which that path passes, so the views' read-back fails at that port
  (9.0 ps at SS and 4.5 ps at FF against 2 ps allowed). Both stand
  in `signoff/pending` as `tool:` rows; take that port's setup in those
  views as that much optimistic ([run 24](runs/r24_spares_metal_signoff.rst)).
- The metal change moved shapes on every signal layer from M2 to M7 and
  every via layer from V1 to V6, on 18 nets, because the router builds each
  touched net anew; the base layers, M1, M8, M9, V7 and V8 are unchanged
  ([run 23](runs/r23_metal_change.rst)).
- The metal change's register is named in its make include from the RTL
  patch; the equivalence checks show the list complete.
- The base's worst setup path, `m_axis_tready` to an output store entry,
  reads +12.5 ps at SS (+12.2 ps after the change), 3.8 ps below release
  1.3's worst; hold stays thin (+3.2 ps at FF on a scan link after the
  change).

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
- Of release 1.2's saving of 40.0 mW, 30.2 mW is the clock-edge energy
  that the placeholder SRAM views charge, which the real memories may not
  have; the standard cells alone save 9.8 mW ([power](doc/power.rst)).
- The lockstep run leaves out `bist_faults`, whose fault model picks a
  macro by a part of its path that both copies share.
- The testbench cannot run at exactly 909 ps: it draws each half period at
  1 ps precision, and at 454.5 ps its edge-avoiding task drifts a picosecond
  a cycle until four runs (`core_reset`, `lite_reset`, `resets`,
  `bist_faults`) fail on races at clock edges. They pass at 908 and 910 ps.
  The grade's bench therefore runs at 908 ps (`fast/design.json`), and its
  power is taken at that clock ([run 20](runs/r20_fast_grade.rst)).
- The layout's own timer gives no common-path credit to port paths counted
  from a reference register, so it reads the grade's feed-throughs from
  `rst_n` and `lite_rst_n` to the readies about 60 ps worse than the
  sign-off (-46.6 against +16.3 ps at `s_axis_tready`), and its stage
  reports show them as misses. They are kept out of hold repair and out of
  the flow's setup decisions; the sign-off judges them.
- The grade's hold margins are thin: +5.1 ps at FF (a scan link) and
  +6.4 ps at SS on a frame-buffer read, where the macros' lead is taken
  from hold.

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
of commit a61f17b it passed all 18 in 22 minutes, and on one of commit
8c587f1 in 27 minutes with a whole sign-off running beside it.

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
want of memory before ([run 17](runs/r17_release_1_2.rst)). In two lanes
the four sign-offs of release 1.3 took 188 minutes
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
| `rtl/` | SystemVerilog, one module per file, top `crozon` (release 1.0, locked) |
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
