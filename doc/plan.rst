Crozon-CPR plan
===============

Crozon-CPR recovers the carrier phase of DVB-S2X 64APSK and 256APSK frames
between timing recovery and the LLR stage of a satellite terminal
demodulator. It stores each frame, runs four estimation passes over it and a
fifth pass that rotates and outputs it. The block is one flat hardened level,
``crozon``, on ASAP7 at 1.0 GHz, with twelve SRAM macros and its own power grid
fed from package bumps. The ports and registers are specified in
:doc:`interface`, the processing in :doc:`algorithm` and the units in
:doc:`units`.

Clocking
--------

``clk`` runs at 1.0 GHz, twice the top symbol rate. ``lite_clk`` runs at
500 MHz and is divided from ``clk`` outside the block with rising edges
aligned, so every path between the two is timed in one SDC with the real
edges. No clock is asynchronous and there is no synchronizer. Events between
the domains travel as toggle pairs (:doc:`interface`, Events between the
clocks).

The speed grade ``crozon_fast`` (release 1.3) runs ``clk`` at 909 ps and
``lite_clk`` at 1,818 ps with the same port budgets in picoseconds, so every
cycle figure below holds for it unchanged and each port path keeps 91 ps
less inside the block. Its constraints are in ``constraints/crozon_fast``.

.. table:: Modes

   ======= ================= ================= ======================
   mode    ``clk``           ``lite_clk``      ``scan_en``
   ======= ================= ================= ======================
   func    1.0 ns            2.0 ns            0
   shift   10 ns             10 ns             1
   ======= ================= ================= ======================

Clock gates sit on the derotator lanes, on each demapper lane and on the
phase detector. The demapper and phase detector are gated off in pass 5 and
between frames. Every gate is a ``clock_gate`` whose test enable is
``scan_en`` and whose functional enable includes ``!rst_n``, so that a
synchronous reset reaches every gated flop.

Pipeline
--------

A pass reads one 240-bit word every two cycles and hands five symbols a
cycle to the five lanes. Every entry starts on a word boundary, so a group of
five symbols never spans two entries.

.. table:: Stages of a pass

   ====================================================== ===========
   stage                                                  cycles
   ====================================================== ===========
   read issue, macro output, read register, multiplexer    3
   phase interpolation                                     2
   sine and cosine                                         3
   rotation                                                2
   demapper (distance, weighting, normalization)           at most 14
   correlation, lane sum and entry accumulation            4
   arctangent                                              12
   unwrap, anchor and track update                         3
   slope and track write                                   3
   ====================================================== ===========

Turnaround and throughput
-------------------------

The turnaround runs from the last symbol of a pass entering the phase
detector to the first derotated symbol of the next pass. It is planned at
4 + 1 + 12 + 3 + 3 + 1 + 10 = 34 cycles against the limit of 60: the
detector's tail, one cycle to the estimator, the arctangent, the track update
and write, one cycle to start the next pass, and read plus derotation.

A pass over a frame takes one cycle per group. A header or data slot has 18
groups and a pilot block 8 (36 symbols and 4 pad positions). The longest
frame, 64APSK normal with pilots, has 18 + 120 x 18 + 7 x 8 = 2,234 groups, so
its five passes take 11,170 cycles plus four turnarounds and the pipeline's
fill, about 11,330 cycles. Processing starts when a frame is complete and its
buffer is free again when its pass 5 ends. The shortest frame that can follow
is 256APSK normal without pilots, which arrives in 16,380 cycles at
500 Mbaud, so the input never waits for a buffer. At 4 lanes the longest
frame would take about 14,100 cycles, and at 3 about 18,800, which would stall
the input.

Memories
--------

.. table:: Macros

   ================== ===== ===================================================
   macro              count use
   ================== ===== ===================================================
   fakeram7_256x256   10    two frame buffers of 1,280 words (12,800 symbols)
   fakeram7_128x64    1     slot sums of the running pass, ``{SQ, SI}``
   fakeram7_128x64    1     track: phase (15:0) and slope (31:16) per entry
   ================== ===== ===================================================

Word w of a buffer lies in macro ``w mod 5`` at row ``w div 5``, so
consecutive words fall in different macros and every macro is active during
a pass. The writer fills one buffer while pass control reads the other. The
SRAM models carry no power, so each active 256x256 macro counts as 8 mW and
each 128x64 as 2 mW, and every figure that rests on them is an estimate.

The macros need 50 ps of hold on every input at every corner, while clock-tree
delays shrink by about half from SS to FF. Their clock pins are placed at
least 45 ps ahead of the registers that drive their inputs at FF, and the
rest is repaired with delay cells in the channels.

Size
----

The block was planned at about 50,000 instances, with ``LANES`` to be set to
4 or 5, whichever came nearer that figure. The first synthesis at five lanes
gave 92,590 cells, because a demapper lane alone came to 19,627 cells in its
first form (:doc:`../runs/r01_lane_count`). The demapper was specified again
in a smaller form, and the synthesis of the current RTL gives 94,844 cells
and 17,276 registers, with the lanes at about 57% of the cells. The demapper
lane grew from 7,893 to 8,481 cells when its method was mended to take the
nearer ring's point with both its neighbours (:doc:`../runs/r25_demapper_mend`).

.. table:: First estimate against the final synthesis

   ================================ ================ ===================
   item                             first estimate   current synthesis
   ================================ ================ ===================
   whole block, instances           about 50,000     94,844 cells
   demapper lane, cells             19,627 (run 1)   8,481
   demapper lane, registers         1,640 (run 1)    1,039
   derotator lane, cells            2,449 (run 1)    2,348
   ================================ ================ ===================

.. include:: unit_size.inc

The spare cells of release 1.4's base (Spare cells, below) are no part of
the logic and are counted apart: 1,372 cells in 98 groups, beside 122,371
other cells in the base of run 26 (taps, fill, decaps and macros left
out).

``LANES`` stays at 5. The frame buffer keeps every entry on a ten-symbol
word and every group of five symbols inside one entry, which four lanes
cannot do without groups that span two entries' sums. Four lanes would also
leave the block at about 84,000 cells by the per-lane figures, still far
from 50,000, and would take the longest frame from about 11,340 to 14,120
cycles against the 16,380 in which the next frame can arrive. The table
above is generated by ``make unit-size-page`` from the synthesized netlist.
A cell without a hierarchical name is counted with the unit that most of
its loads belong to.

Floorplan
---------

The outline is square. It is sized so that the standard cells fill 54% of
the core less the macro footprints. At the first synthesis the cells took
14,380 um2 with their scan flops, so the core needs
28,652 + 14,380 / 0.54 = 55,282 um2, about 235.1 um a side. The core keeps
2.16 um from the die edge, and both are rounded up to multiples of 2.16 um
(8 rows, 45 M4 tracks), which puts the rows, the M4 tracks and the macro pins
on one grid: a die of 239.76 um and a core of 235.44 um.

The ten 33.25 x 84 um macros stand in five columns of two, R0 or MY only, so
that their M4 pins stay on a vertical edge. Column m holds macro m of both
buffers, buffer 0 below buffer 1, so every pass reads all five columns.
Columns 1 and 2, and 3 and 4, face each other across channels A and B
(25.92 um each), column 5 faces channel C (17.35 um) at the east edge, and
back-to-back columns abut. Stacked macros stand 0.288 um apart (six M4
tracks), because the lowest read-data pin lies 0.048 um above a macro's
bottom edge and would touch the obstruction of the macro below. The gap is
obstructed on M2 to M4 like the macros themselves, up to 0.024 um below the
upper macro, since the global router otherwise runs wires through it from
one channel to the next and overflows where it opens onto channel B
(:doc:`../runs/r07_congestion`).

The south strip, 65.28 um high, holds the input, frame writer, output stream
and registers near their pins, and the two 128x64 macros back to back at
its centre with their pins facing the phase detector (west) and the track
estimator (east). Each channel holds its macros' read registers and
multiplexer, a write-data register stage and lane logic, and is held to 60%
density in placement so that hold repair in front of the macro pins finds
room. Channel B is held to 40% for 10.8 um on each side of the stack join
and above the south strip, where the pins of its four macros meet.

Every signal pin is on the south edge, on M3 at a 0.468 um pitch. From west
to east: the input stream, then ``rst_n`` beside ``s_axis_tready``; the
clocks; the AXI4-Lite pins with ``lite_rst_n`` between the write and read
ready pins, and ``irq``; scan; the output stream. Each bus has bit 0 at its
west end, the order of both neighbors.

Power grid
----------

Bumps sit on a 50 um grid over the whole block, VDD and VSS alternating in
both directions. M9 (vertical) and M8 (horizontal) carry only power, in wide
straps that pass under every bump. M7 to M5 straps and the M1 and M2 rails
carry it down, and M5 straps over the macros reach their M4 supply pins. The
bump map and the sign-off feed points come from one committed table,
``flow/crozon/bumps.csv``: 25 bumps in a 5 x 5 grid centred on the die, each
on a 25 um pad, with the corners on VDD. M8 and M9 straps are 2 um wide and
repeat every 6.25 um, so four straps of each net pass under every pad, and
each bump feeds the straps at every crossing of its net under the pad.

The target is a static drop of 3% per rail at 1.25 times peak-load power,
which equals 2.4% at peak load because static drop is linear in current, or
16.8 mV at 0.7 V. It is shared as 8 mV in M9 and M8, 4 mV in M7 to M5 and
4.8 mV in the vias, M4 and the rails. Peak load is back-to-back 256APSK
frames at 500 Mbaud during an estimation pass, with every macro active
(10 x 8 mW + 2 x 2 mW = 84 mW, an estimate).

Test
----

Full scan has 16 chains, each within one clock domain and balanced within
it: chains 0 to 14 take the 16,000 ``clk`` flops (1,067 in chains 0 to 9
and 1,066 in chains 10 to 14) and chain 15 the 1,276 ``lite_clk`` flops.
Flops are swapped for scan flops after the floorplan and stitched by
placement. Release 1.1 adds five ``clk`` flops by ECO, one each in chains
10 to 14, which then hold 1,067 flops. The memory BIST runs March C- with a solid and a checkerboard
background on all twelve macros in parallel, each wrapper comparing its own
read data.

Spare cells
-----------

Release 1.4 builds the speed grade again as ``crozon_fast_spares``, with
groups of spare cells over every standard-cell region, so that a late
function change or timing fix can be made on the metal and via layers alone
(``crozon_fast_metal`` is the first such change). The spares serve the
function as its reserve for late changes and are counted apart from the
logic in every size figure.

One group holds the cells that the late changes of a block like this one
need: a fixed or inverted condition in the control and register logic, a
gated enable, a rebuffered net, and now and then a new register bit.

.. table:: One spare group

   ============== ===== ====================================================
   master         count use
   ============== ===== ====================================================
   ``INVx2``      2     an inverted condition, and the select inversion of
                        a mux
   ``NAND2x2``    2     a gated or combined condition
   ``NOR2x2``     2     the same with the other polarity
   ``AOI21x1``    1     a term joined to an existing condition
   ``OAI21x1``    1     the same with the other polarity
   ``XOR2x2``     1     a flipped bit or a compare
   ``XNOR2x2``    1     the same with the other polarity
   ``AO22x2``     1     a two-input mux with one of the inverters, since the
                        kit has no mux cell
   ``BUFx8``      1     a long or heavily loaded net
   ``SDFHx1``     1     a new register bit, the design's own scan flop
   ``TIELOx1``    1     the tie of every input of the group
   ============== ===== ====================================================

The gates are LVT and of twice the smallest drive, so that each drives the
wire back to its loads. The flavor adds no SLVT cell, and leaves the fast
cells to the repairs of the logic. Every input of a group is tied low by
its tie cell and every output is open. The gates are held from repair and
resizing. The flop is not held, because a held flop stops the tree
builder, and with its clock and inputs tied no repair reaches it.

A spare flop that a change uses gets its clock from the nearest leaf net of
its clock's tree, by metal, which the change's sign-off then lists as an
exception to its frozen clock tree with that reason. It stays out of the
scan chains, because a chain cannot take a flop on the metal layers
without reordering the chain and changing the chain lengths that the
tester expects. The change's run record then lists it as one register
without scan.

A change can afford about 20 ps of wire at SS. A late control fix adds one
or two gates to a path of the grade, whose register paths keep +45.5 ps of
setup at 909 ps (run 20), and two such gates take about 25 ps of it. A
spare at a distance d from the path it joins adds a wire of about 2d, there
and back. Driven at each end by a cell of twice the smallest drive
(2.6 kOhm at SS) with 0.173 fF/um and 32 Ohm/um of wire, that is
2 x 2.6 x 0.173 x d + 0.0323 x 0.173 x d^2 ps, or 20.2 ps at d = 20 um.
Every standard-cell site must therefore lie within 20 um (Manhattan) of a
group that holds a free spare of each kind.

A region of width W and height H gets nx by ny groups at the middles of an
even grid, so that its farthest site lies W/(2 nx) + H/(2 ny) from a group,
and nx and ny are the smallest product within the reach less a margin of
3 um. The margin covers the group's own extent, four rows about 4 um wide,
and the legalizer's moves of up to 1.5 um. Without it the farthest site of
the first placement lay 22.4 um from a group.

.. table:: Spare groups by region

   ===================== ================ ============ ======== ============
   region                size (um)        grid         groups   farthest
                                                                site (um)
   ===================== ================ ============ ======== ============
   south strip           235.4 x 66.1     14 x 4       56       17.4
   channel A             23.8 x 168.3     2 x 8        16       17.2
   channel B             23.8 x 168.3     2 x 8        16       17.7
   channel C             16.3 x 168.3     1 x 10       10       17.1
   ===================== ================ ============ ======== ============

Of channel B's 16 groups, 4 stand in its corner bands at the stack join and
2 in the band at its foot, whose farthest sites lie 17.7 and 16.3 um from a
group. The farthest sites are those of the spare-cell report of run 22.

The 98 groups hold 1,372 cells, 1.1% of the 120,029 instances of run 22's base, and
194 um2, 0.8% of its cell area. At TT they leak about 2.5 uW, which is
0.1% of the grade's leakage, and as LVT cells they lower the SLVT share by
about 0.2 points. ``make spares-report`` finds the spares by their name
prefix and by their connections in the final database, counts them by kind
and region, measures the distance from every row site (at a 1 um step) to
the nearest group with a free spare of each kind, and fails on a spare that
is missing, changed, half connected or unheld, or on a site beyond the
reach. The floorplan check holds the placed base to the same spread.

Transition limits and the scan enable tree
------------------------------------------

Both modes limit the transition time on data and on clock paths in their
constraints. The values come from the functional period and from the ranges
over which the cells and the SRAMs are characterized.

.. table:: Inputs to the transition limits

   ================================================ ============
   quantity                                         value
   ================================================ ============
   ``clk`` period                                   1,000 ps
   cell tables, input transition                    5 to 320 ps
   cell ``max_transition``                          320 ps
   SRAM tables, pin transition                      9 to 227 ps
   SRAM ``default_max_transition``                  227 ps
   clock-pin slew that sign-off allows at typical   60 ps
   ================================================ ============

A data edge is held to a fifth of the period, 200 ps. The cells' own limit
of 320 ps would let an edge reach an SRAM pin beyond the 227 ps at which its
tables end, so the timer would extrapolate there. 200 ps keeps every data
pin inside the tables of the cells and of the SRAMs.

A clock edge is held to 60 ps, 6% of the period and an eighth of the
500 ps high phase. That is the slew that sign-off allows on register clock
pins at the typical corner, but the constraints hold it at every corner and
at every pin of the tree, so the tree must meet it at SS, where the cells
are slowest. It lies between the 40 and 80 ps points of the registers'
tables. Shift mode keeps both values. Its 10 ns period would allow slower
edges, but the cells, the SRAMs and the tree are the same.

The tree meets the clock limit at SS in three ways. It is built of BUFx16f
and BUFx12f alone, because an upper net that a BUFx8 drove to 17 leaf
buffers reached 66 ps. Tree cells stand at most 48 um apart (45 um in the
derivative, the grade and the base), because the wire, not the driver, sets
the slew of a long tree net: at 50 um one second-level net of 102 um gave
its four buffers 60.5 ps at SS, and at 48 um the worst tree pin reads
49.8 ps (:doc:`../runs/r28_low_power_clock_slew`). In the derivative the ECO
stage also gives the strongest tree buffer to each tree net whose loads read
over 56 ps. The root of ``clk`` stands in the rows beside
its pin, so that the tester's BUFx2 in shift mode drives only a short port
net, where 74 um of it gave 80 ps. ``make clock-slew`` reads the slew at the
clock ports and at every pin of both trees (buffers, clock gates, muxes,
register and SRAM clock pins) at SS, TT and FF in both modes, against the
clock-path limit of each mode's constraints. It fails on a pin over the
limit, and on constraints that set no clock-path limit. A routed layout is
timed on parasitics extracted from its DEF with the platform's rules and
via resistances, as the sign-off extracts them, because the layout tool's
own extraction read the derivative's worst tree pin 1.5 ps lower.

In functional mode ``scan_en`` is held low by case analysis. In shift mode
it is an input with 4.0 ns of the 10 ns period outside the block, counted
from the mean clock arrival at the registers like every other port, so its
tree to the 17,276 scan flops and the test enables of the clock gates is
timed for setup and hold. The earliest arrival at the port is the mean
clock arrival, which precedes the latest register clocks by the skew of the
tree, so hold binds at the flops nearest the port. The flow therefore
buffers the port beside its pin and puts delay cells behind that buffer
until every end of the tree holds by 20 ps at both corners. The clock-tree
stage removes the case analysis for its repairs and sets it again before
its reports. The later stages time functional mode alone, where the tree is
constant, so the tree is kept from their repairs as that stage leaves it.
