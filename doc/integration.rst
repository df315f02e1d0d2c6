Integration notes
=================

Crozon-CPR is a hard block of 239.76 um square that you place in the
demodulator's datapath column, one for each carrier, between timing recovery
and the LLR stage. It abuts both neighbours along its south edge and takes
its supply from bumps on a 50 um grid over the whole block. This page gives
what the chip must provide at the block's pins and bumps. The ports and
registers are specified in :doc:`interface`. Figures from the layout come
from run 25 (:doc:`../runs/r25_demapper_mend`) where the text names it, and
otherwise from the release run (:doc:`../runs/r13_release`), whose whole
sign-off passed.

Release 1.1
-----------

Release 1.1 adds the bypass bit of the descriptors (:doc:`interface`,
Bypass) by an ECO on release 1.0's routed layout. The outline, the pins and
their order, the bumps, the supply grid, the placement of every cell that
the patch did not replace and the clock tree are those of release 1.0, so a
floorplan built for release 1.0 takes release 1.1 unchanged. The patch adds
106 cells (85 gates, 5 registers and 16 buffers for slew) and removes 77 in
pass control (run 26). Its sign-off's slack, power and IR figures are
those of release 1.0 within their rounding (:doc:`../runs/r26_release_1_5_signoff`).
Take the release 1.1 views from ``build/crozon_bypass/views/``, which ``make
eco-views`` writes with the same names as release 1.0's in
``build/crozon/views/``. The netlist, SPEF,
GDS, Liberty models and scan chain table change, and the mean clock
arrival in the SDC views moves by 0.2 ps at most. The LEF abstract does not
change. Five ``clk`` flops join the scan chains, one each in chains 10 to
14, which then hold 1,067 flops as chains 0 to 9 do (run 26).

Release 1.2
-----------

Release 1.2 is the low-power derivative ``crozon_low_power``: release 1.1's
function with clock gates on the macros and on the register groups that
are loaded in few cycles (:doc:`power`). It is built from synthesis on
release 1.0's outline, pins, pin order and bumps, and the sign-off holds its
ports, pins, pin order and outline equal to release 1.0's, so a floorplan
built for release 1.0 takes it with the same LEF pins. Everything inside
the outline is laid out anew. Take its views from
``build/crozon_low_power/views/``, which ``make lp-views`` writes with the
same names as release 1.0's. The netlist, SPEF, GDS, Liberty models, scan
chain table and the mean clock arrival in the SDC views change. Every
``clk`` chain holds 1,067 flops and chain 15 the 1,276 ``lite_clk`` flops
(run 25). The block takes
135.6 mW at peak load against 175.6 mW (an estimate), and its supply
current falls in proportion; the bumps and the grid are release 1.0's.

Release 1.3
-----------

Release 1.3 is the speed grade ``crozon_fast``: release 1.2's function and
RTL with ``clk`` at up to 1.1 GHz and ``lite_clk`` at up to 550 MHz, for a
top symbol rate of 550 Mbaud. Its port budgets are the same in picoseconds
(400, 450 and 1,000 ps, 600 ps on ``lite_rst_n``), so the block's own share
of each port path shrinks by 91 ps. It is built from synthesis on release
1.0's outline, pins, pin order and bumps, and the sign-off holds its ports,
pins, pin order and outline equal to release 1.0's, so a floorplan built
for release 1.0 takes it with the same LEF pins. Take its views from
``build/crozon_fast/views/``, which ``make fast-views`` writes with the
same names as release 1.0's. The LEF abstract is byte-identical to release 1.0's, every other view changes, and
the scan chains hold the flops of its own placement. Its power at peak load
is given in :doc:`power`; the bumps and the grid are release 1.0's.

Release 1.4
-----------

Release 1.4 has two layouts. ``crozon_fast_spares`` is the speed grade of
release 1.3 built again from synthesis with 98 groups of spare cells in its
base layers (:doc:`plan`, Spare cells), with release 1.3's function, clocks
and port budgets. ``crozon_fast_metal`` is that layout changed on its metal
and via layers alone to add ``STATUS`` bit 11 (:doc:`interface`, Bypass
status). Both keep release 1.0's outline, pins, pin order and bumps, which
their sign-offs hold frozen, so a floorplan built for release 1.0 takes
either with the same LEF pins. ``crozon_fast_metal`` also keeps every cell
of ``crozon_fast_spares`` in its place, fill included, and its clock tree,
so the two share every base-layer mask, and M2 to M7 with V1 to V6 carry
the change (:doc:`../runs/r23_metal_change`). Take their views from
``build/crozon_fast_spares/views/`` and ``build/crozon_fast_metal/views/``,
which ``make spares-views`` and ``make metal-views`` write with the same
names as release 1.0's. Their Liberty models give ``m_axis_tready`` a
setup 9.0 ps (SS) and 4.5 ps (FF) more optimistic than the block's own
timing, because the model writer does not follow the full adder's arc from
one output to another on that port's worst path
(:doc:`../runs/r24_spares_metal_signoff`), so take that much off the
port's setup when you time the block from its models. A later change on the metal layers of
``crozon_fast_spares`` takes its free spares, which ``make spares-report``
lists by kind and region.

Clocks
------

.. table:: Clocks

   ============ ========= ===================================================
   pin          frequency source
   ============ ========= ===================================================
   ``clk``      1.0 GHz   core clock
   ``lite_clk`` 500 MHz   ``clk`` divided by two outside the block, rising
                          edges aligned with those of ``clk``
   ============ ========= ===================================================

The block's constraints define both clocks at their pins with coincident
rising edges and no latency, and sign-off treats them as related clocks of a
fixed phase. Every path between the two clocks is timed as a synchronous
path, and there is no synchronizer. The block therefore assumes zero skew
between the rising edges at its ``clk`` and ``lite_clk`` pins. The only
allowance is the clock uncertainty that every path carries (30 ps for setup
and 8 ps for hold), so you must deliver the two clocks with their rising
edges aligned at the pins and count any skew between them against that
allowance. The skew that the paths between the clocks would tolerate beyond
it has not been measured.

The clock pins are timed with a BUFx4 driver (BUFx2 in shift mode), and the
clock paths inside the block are held to a 60 ps slew. Run 25 measured the
mean clock arrival at the registers of release 1.0, counted from the pins,
as follows.

.. table:: Mean clock arrival at the registers, functional mode (run 25)

   ============ ======== ======== ========
   clock        SS       TT       FF
   ============ ======== ======== ========
   ``clk``      414.6 ps 315.2 ps 259.3 ps
   ``lite_clk`` 420.4 ps 316.5 ps 257.9 ps
   ============ ======== ======== ========

Resets
------

Both resets are active low and synchronous to their own clock, so you must
assert and release each one in step with that clock. Each has a minimum
length, long enough for the clock gates, pipelines and toggle pairs that it
must clear.

.. table:: Resets

   ============== ========== ======================== ===================
   pin            clock      minimum length           input budget
   ============== ========== ======================== ===================
   ``rst_n``      ``clk``    4 ``clk`` cycles         400 ps
   ``lite_rst_n`` lite_clk   2 ``lite_clk`` cycles    600 ps
   ============== ========== ======================== ===================

When both are asserted together, the longer minimum applies. Each reset
alone is allowed: a core reset discards the frames in process and sets
``IRQ_STATUS`` bit 4, and a register reset leaves the frames in process
running with their copied descriptor. No port accepts a transfer while the
logic behind it is in reset, and every port accepts one in the first cycle
after its reset ends. :doc:`interface` (Resets) gives the full effect of
each reset.

At power-up, hold ``rst_n`` low until ``lite_rst_n`` has been asserted for
its minimum length: before its first reset the register domain can hold a
command, which is sent as soon as ``rst_n`` rises.

Port budgets
------------

The budget of a port is the time outside the block, counted from the mean
clock arrival at the registers. The block's own share is the rest of the
period less the clock uncertainty. Inputs are timed with a BUFx2 driver and
outputs with a 4 fF load, and the slew at every pin is limited to 200 ps.
The minimum delay outside the block is zero on every port, so a neighbour's
flop can drive an input or take an output directly.

.. table:: Port budgets in functional mode

   ====================================== ========== ======= ========
   ports                                  clock      inputs  outputs
   ====================================== ========== ======= ========
   ``s_axis_*``, ``rst_n``                ``clk``    400 ps  400 ps
   ``m_axis_*``                           ``clk``    450 ps  450 ps
   ``s_axil_*``, ``irq``                  lite_clk   1.0 ns  1.0 ns
   ``lite_rst_n``                         lite_clk   600 ps  --
   ``scan_in[14:0]``, ``scan_out[14:0]``  ``clk``    400 ps  400 ps
   ``scan_in[15]``, ``scan_out[15]``      lite_clk   800 ps  800 ps
   ====================================== ========== ======= ========

``s_axis_tready`` is gated by ``rst_n`` and the AXI4-Lite ready outputs by
``lite_rst_n``, so those outputs have a combinational path from the reset
pin. The release run met every budget, and the clock arrival at the port
registers was within 10.4 ps of the mean.

In the block's own SDC both ends of such a feedthrough count from one
reference register, which the timer reading it picks near the mean clock
arrival. The sign-off removes the latency of that register from both ends,
but a timer without common-path credit charges the late and the early
derate on it, about 63 ps at SS on release 1.2. The SDC views therefore
hold the mean as a number (Hand-off views), and the feedthrough reads back
as in the sign-off with any timer.

Hand-off views
--------------

Each layout's views are written into its own folder, such as
``build/crozon/views/`` for release 1.0, by ``make views``.

.. table:: Hand-off views

   ============================================ ===========================================
   file                                         contents
   ============================================ ===========================================
   ``crozon.gds``, ``crozon_gds.txt``           layout, and a note of the SRAM cells in it
   ``crozon.lef``                               abstract
   ``crozon.v``, ``crozon_scan_chains.txt``     scan-inserted netlist and its scan chains
   ``crozon_max.spef``, ``crozon_min.spef``     parasitics at the slow and fast corners
   ``crozon_slow.lib``, ``crozon_fast.lib``     timing models in functional mode
   ``crozon_func_slow.sdc``,                    constraints of each mode at each corner
   ``crozon_func_fast.sdc``,
   ``crozon_shift_slow.sdc``,
   ``crozon_shift_fast.sdc``
   ============================================ ===========================================

The SDC views source no other file and name no register. Every port delay
counts from the clock edge at the pin and includes the mean clock arrival
at the registers of that layout, mode and corner, which the head of each
file gives. An input budget B is written as B plus the mean, and an output
budget B as B less the mean, which can make an output delay negative. You
must time each corner with its own view, because the mean differs between
corners and modes.

.. table:: Mean clock arrival written into the SDC views

   ============ ============ ============ ============ ============ ============
   layout       clock        func, slow   func, fast   shift, slow  shift, fast
   ============ ============ ============ ============ ============ ============
   release 1.0  ``clk``      384.6 ps     244.1 ps     388.7 ps     246.2 ps
   release 1.0  ``lite_clk`` 392.8 ps     241.1 ps     397.2 ps     243.3 ps
   release 1.2  ``clk``      401.1 ps     250.8 ps     405.2 ps     252.9 ps
   release 1.2  ``lite_clk`` 398.2 ps     242.5 ps     402.6 ps     244.7 ps
   ============ ============ ============ ============ ============ ============

``make views-check`` reads the netlist and SPEF back with each corner's own
SDC view in the place-and-route tool, and fails when a port path (input to
register, register to output or input to output) has negative setup or
hold slack. The figures below were measured on the layouts of release 1.0
and 1.2 rebuilt today, in functional mode, against the sign-off of the same
layouts. Every port path is met in both, and ``rst_n`` to
``s_axis_tready`` agrees within 1.2 ps.

.. table:: Port paths read back from the views, functional mode

   =========== ====== ====== ================================ ========== ==========
   layout      corner check  paths                            read-back  sign-off
   =========== ====== ====== ================================ ========== ==========
   release 1.0 SS     setup  ``rst_n`` to ``s_axis_tready``   +65.0 ps   +66.2 ps
   release 1.0 SS     setup  worst of every port path         +42.1 ps   +16.5 ps
   release 1.0 SS     hold   worst of every port path         +56.6 ps   +27.9 ps
   release 1.0 FF     setup  worst of every port path         +112.7 ps  +113.2 ps
   release 1.0 FF     hold   worst of every port path         +24.2 ps   +7.6 ps
   release 1.2 SS     setup  ``rst_n`` to ``s_axis_tready``   +61.1 ps   +61.4 ps
   release 1.2 SS     setup  worst of every port path         +45.4 ps   +14.9 ps
   release 1.2 SS     hold   worst of every port path         +72.8 ps   +39.9 ps
   release 1.2 FF     setup  worst of every port path         +110.5 ps  +110.5 ps
   release 1.2 FF     hold   worst of every port path         +29.4 ps   +10.4 ps
   =========== ====== ====== ================================ ========== ==========

Port paths through a register read back differently from the sign-off,
because the sign-off charges the derates on its reference register's
latency and credits the clock path that this register shares with the
path's own, where a view can hold only the mean. The sign-off's worst
input-to-register paths read back 26 to 34 ps higher at SS and 17 to 19 ps
higher at FF (``rst_n`` to the clock gate enable of ``u_output.g_entry[7]``
on release 1.2 gives +45.4 ps against +14.9 ps). The register-to-output
paths read back from 43 ps lower to 1 ps higher than in the sign-off. The
sign-off's figures are the ones that the block is held to. The Liberty
models are timed from their clock pins and relate every arc to a port, so
they name no register either.

South edge
----------

Every one of the 397 signal pins lies on the south edge, on M3 at a
0.468 um pitch. From west to east they are the input stream, the clocks, the
AXI4-Lite pins with ``irq``, scan, and the output stream, and every bus has
bit 0 at its west end, the bit order of both neighbours. Each reset pin
stands beside the ready pins that it gates. :doc:`pin_order` lists every pin
with its position, as the final layout places it. Signals are routed on M1
to M7 inside the block, and nothing but supply lies on M8 and M9.

Bumps and supply
----------------

The block is fed through 25 bumps of 25 um pads on a 50 um grid, VDD and VSS
alternating, with a VDD bump at each corner. The chip's bumps must sit at
the positions that :doc:`bump_map` gives, because the M8 and M9 straps pass
under those pads and the IR analysis feeds the grid there.

The specification allows a static drop of 3% per rail at 1.25 times
peak-load power. The block's drop is counted from the bumps, so any drop in
the package and bumps adds to it, and the chip may use only what the block
leaves. The project's own IR check (:doc:`ir_analysis`) on release 1.0's
layout in run 25 found 1.33% on VDD and 1.35% on VSS at 1.25 times peak, so
about 1.7% of the supply is left to the chip on each rail. These figures
rest on the stated macro powers and are estimates.

Power
-----

The peak load is an estimation pass while the next 256APSK frame arrives at
500 Mbaud. The sign-off's power check of the release run found 175.6 mW over
that window at the typical corner. The figure is an estimate, because the SRAM views carry no
real power: each 256x256 macro was counted at what its view gives plus the
stated 8 mW, and each 128x64 macro plus the stated 2 mW.

.. table:: Power at peak load, estimate (release run)

   ================================= ===========
   share                             power
   ================================= ===========
   macros                            118.1 mW
   sequential cells                  25.9 mW
   combinational cells               21.4 mW
   clock tree                        10.2 mW
   total, leakage included           175.6 mW
   ================================= ===========

Scan
----

Full scan has 16 chains, each within one clock domain. Chains 0 to 14 hold
the 16,000 ``clk`` flops, 1,067 in chains 0 to 9 and 1,066 in chains 10 to
14 (16,005 in release 1.1, 1,067 in every chain), and chain 15 holds the
1,276 ``lite_clk`` flops, so a full load takes 1,276 shift cycles (run 25).
Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and the order of its
flops is given in the scan chain table in the hand-off views.

To shift, hold ``scan_en`` high and run both clocks at 100 MHz with their
rising edges aligned. In shift mode every scan port, ``scan_en`` and every
other input and output have 4.0 ns of the 10 ns period outside the block,
and every input, the clocks included, is timed with a BUFx2 driver. In
functional mode ``scan_en`` must be held low.

Memory BIST
-----------

The memory BIST runs March C- with a solid and a checkerboard background on
all twelve macros at once. You run it through the registers:

#. Write 1 to bit 1 of ``IRQ_ENABLE`` if you want ``irq`` at the end of the
   run.
#. Write 1 to bit 0 of ``COMMAND``. ``STATUS`` bit 0 (BIST running) rises
   once the buffered frames have finished, so under traffic wait for
   ``IRQ_STATUS`` bit 1 rather than poll bit 0.
#. Wait for ``irq`` with ``IRQ_STATUS`` bit 1 (BIST done), or, on an idle
   core, poll until ``STATUS`` bit 0 falls.
#. Read ``STATUS`` bit 1, which is set when the run passed, and
   ``BIST_FAIL``, whose bits 11:0 mark the macros that failed (0 to 9 the
   frame buffers, 10 the slot sums, 11 the track).
#. Write 1 to bit 1 of ``IRQ_STATUS`` to clear the done event.

A run takes 5,140 ``clk`` cycles from the start command to the done event,
as the BIST run on the final netlist measured (:doc:`../runs/r10_bist_netlist`). It overwrites both frame buffers.
A start during traffic holds the input from the next frame boundary
(``STATUS`` bit 2), lets the buffered frames finish, runs the BIST and then
resumes the input. A start while a run is busy is ignored, and ``rst_n``
aborts a run without a done event.

Known limits
------------

A frame without pilots has the header as its only anchor, so its track rests
on decisions alone. It holds only while the phase drift over the frame
stays under half a point spacing, which for 256APSK at 500 Mbaud bounds the
frequency offset at about 950 Hz without noise, and at about 775 Hz at an
Es/N0 of 24 dB. The block marks such frames with ``m_axis_tuser`` bit 18
(``no_pilots``) and ``STATUS`` bit 7, so that the LLR stage or software can
treat them with care. The tail of a frame after its last pilot block follows
the last segment's slope, so strong phase noise can slip it.
:doc:`algorithm` (Limits of the method) gives the figures.
