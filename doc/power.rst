Power
=====

The block's power is measured by the sign-off's power check at peak load:
an estimation pass of the first frame in the testbench's ``workload`` run,
while the next 256APSK frame arrives at 500 Mbaud (19,123 to 23,428 ns, the
window that the bench prints as ``peak_from_ns`` and ``peak_to_ns``). The
check simulates that run on the final netlist, takes every pin's activity
from it, clock pins included, and computes the power at the typical corner
in functional mode with the extracted parasitics. The SRAM views are
placeholders, so the stated 8 mW of each 256x256 macro and 2 mW of each
128x64 macro are added to every macro, whether or not its clock runs. Every
figure on this page is therefore an estimate.

Release 1.0 takes 179.4 mW with the mended demapper (run 25), against
175.6 mW before (run 13), and release 1.1 takes the same 179.4 mW (run
26). The low-power derivative ``crozon_low_power`` takes 137.9 mW, against
its goal of at most 145 mW (run 26).

Clock gating
------------

The derivative adds 44 clock gates to release 1.1, each a ``clock_gate``
with ``scan_en`` as its test enable (``low_power/README.rst`` gives each
gate's enable). Every macro's clock now runs only in the cycles that read
or write it and during a BIST run, and the register groups that are loaded
in few cycles are clocked only when they are loaded.

.. table:: Flops and macros behind a clock gate

   ========================== =============== ====================
   item                       release 1.1     ``crozon_low_power``
   ========================== =============== ====================
   clock gates                7               51
   flops behind a gate        7,479 (43.3%)   14,009 (81.1%)
   macros behind a gate       1 of 12         12 of 12
   ========================== =============== ====================

The share of cycles in which each gate is open over the peak window comes
from the workload run's activity on the gate's enable pin. The frame being
estimated is in buffer 0 (macros 0 to 4), and the next frame is written to
buffer 1 (macros 5 to 9).

.. table:: Enable duty over the peak window (run 26)

   ================================= ===== ============ ==============
   gate                              gates behind       enable duty
                                           each
   ================================= ===== ============ ==============
   frame-buffer macros 0 to 4        5     1 macro      9.8%
   frame-buffer macros 5 to 9        5     1 macro      1.0%
   slot-sum macro                    1     1 macro      11.2%
   track macro                       1     1 macro      16.9%
   read registers of macros 0 to 4   5     240 flops    9.8%
   read registers of macros 5 to 9   5     240 flops    0%
   frame-buffer write register       1     248 flops    5.0%
   writer output word                1     252 flops    5.0%
   output store entries              15    140 flops    0%
   descriptor copy                   1     378 flops    0%
   descriptor registers              4     288 flops    0%
   derotator lanes (release 1.0)     1     1,766        100%
   demapper lanes (release 1.0)      5     1,037-1,158  100%
   phase detector (release 1.0)      1     407          100%
   ================================= ===== ============ ==============

The output store, the descriptor copy and the descriptor registers are
loaded only in pass 5, at a frame's start and by register writes, so their
gates stay shut in an estimation pass.

Power by share
--------------

The shares are the sign-off's own figures. Leakage is part of the other
rows.

.. table:: Power at peak load by share (estimate)

   ====================================== ============= ====================
   share                                  release 1.1   ``crozon_low_power``
                                          (run 26)      (run 26)
   ====================================== ============= ====================
   macros, stated 8 mW and 2 mW           84.0 mW       84.0 mW
   macros, what their views charge        34.1 mW       3.9 mW
   registers                              27.1 mW       19.6 mW
   other cells                            22.9 mW       22.2 mW
   clock tree and clock gates             11.2 mW       8.3 mW
   total                                  179.4 mW      137.9 mW
   of it leakage                          1.8 mW        1.8 mW
   ====================================== ============= ====================

Of the saving of 41.5 mW, 30.2 mW is the clock-edge energy that the SRAM
views charge (1.345 pJ an edge, 2.69 mW a macro at 1 GHz). That figure rests
on the placeholder views, which the specification replaces by the stated
macro powers, so it may not hold for the real memories. Without it, the
standard cells alone save 11.2 mW, from 61.2 mW to 50.0 mW (18%): 7.5 mW in
the registers, 2.9 mW in the clock tree and 0.7 mW in other cells.

Power by unit
-------------

``scripts/power_groups.py`` sums the sign-off's per-instance power by unit.
A logic cell counts to the unit of the nearest register or macro that it
drives, and a clock buffer to the unit of the sinks below it. The stated
macro powers are left out.

.. table:: Power at peak load by unit, without the stated macro powers (estimate)

   ============================= ============= ====================
   unit                          release 1.1   ``crozon_low_power``
                                 (run 26)      (run 26)
   ============================= ============= ====================
   frame buffers (``u_buffer``)  37.4 mW       6.9 mW
   demapper lanes                29.4 mW       28.8 mW
   derotator lanes               7.9 mW        7.7 mW
   track estimator               4.7 mW        2.2 mW
   output stream                 4.3 mW        1.2 mW
   phase detector                4.2 mW        2.0 mW
   pass control                  2.8 mW        2.4 mW
   frame writer                  1.5 mW        1.3 mW
   AXI4-Lite registers           1.1 mW        0.2 mW
   the rest                      2.2 mW        1.3 mW
   total                         95.4 mW       53.9 mW
   ============================= ============= ====================

The demapper and derotator lanes now take two thirds of what is left. They
are busy in every cycle of a pass, and their gates are already open for the
whole of it.

Timing and IR drop
------------------

A gate in a macro's clock path moves both the macro's hold and its setup,
so the derivative's layout places each macro's gate at the macro's clock
pin and feeds it from the macro tree, and keeps the leads of release 1.0
(:doc:`plan`, Clock tree).

.. table:: Margins at sign-off

   ============================== ============= ====================
   figure                         release 1.0   ``crozon_low_power``
                                  (run 25)      (run 26)
   ============================== ============= ====================
   setup slack at SS, functional  +13.4 ps      +20.6 ps
   hold slack at FF               +5.6 ps       +8.2 ps
   hold slack at SS               +11.4 ps      +10.7 ps
   static IR at 1.25 x peak, VDD  1.33%         1.16%
   static IR at 1.25 x peak, VSS  1.35%         1.23%
   ============================== ============= ====================

The derivative's worst setup path at SS runs inside pass control (from
``u_control.arc_radius`` to ``u_control.product``), its worst hold path at
FF between two registers of a demapper lane, and its worst hold path at SS
from a frame-buffer macro to its read register. The IR figures come from the project's own check
(``make lp-checks``), which puts the stated macro powers in place of the
views' and scales every instance to 1.25 times its peak power.

Speed grade
-----------

Release 1.3, the speed grade ``crozon_fast``, has release 1.2's RTL and
clock gates and runs ``clk`` at 909 ps. Its power check simulates the
``workload`` run at the bench's 908 ps clock (run 20), with the same peak
window in cycles (17,364 to 21,273 ns). There is no power goal for the
grade. It takes 143.9 mW, 6.0 mW more than release 1.2 at 1.0 GHz (run
26). The power beside the stated macro powers rises by 11%, about as the
clock does, and 14.0% of the grade's instances are SLVT, against 15.3% in
release 1.2.

.. table:: Power at peak load by share, release 1.2 at 1.0 GHz and the grade at 1.1 GHz (estimate)

   ====================================== ==================== ====================
   share                                  ``crozon_low_power`` ``crozon_fast``
                                          (run 26)             (run 26)
   ====================================== ==================== ====================
   macros, stated 8 mW and 2 mW           84.0 mW              84.0 mW
   macros, what their views charge        3.9 mW               4.1 mW
   registers                              19.6 mW              21.6 mW
   other cells                            22.2 mW              24.7 mW
   clock tree and clock gates             8.3 mW               9.4 mW
   total                                  137.9 mW             143.9 mW
   of it leakage                          1.8 mW               1.8 mW
   SLVT share of instances                15.3%                14.0%
   ====================================== ==================== ====================

.. table:: Power at peak load by unit, without the stated macro powers (estimate)

   ============================= ==================== ===============
   unit                          ``crozon_low_power`` ``crozon_fast``
   ============================= ==================== ===============
   demapper lanes                28.8 mW              32.4 mW
   derotator lanes               7.7 mW               8.6 mW
   frame buffers (``u_buffer``)  6.9 mW               7.4 mW
   pass control                  2.4 mW               2.5 mW
   track estimator               2.2 mW               2.5 mW
   phase detector                2.0 mW               1.9 mW
   frame writer                  1.3 mW               1.5 mW
   output stream                 1.2 mW               1.3 mW
   AXI4-Lite registers           0.2 mW               0.2 mW
   the rest                      1.3 mW               1.6 mW
   total                         53.9 mW              59.9 mW
   ============================= ==================== ===============

.. table:: Margins at sign-off, release 1.2 at 1.0 GHz and the grade at 1.1 GHz

   ============================== ==================== ====================
   figure                         ``crozon_low_power`` ``crozon_fast``
                                  (run 26)             (run 26)
   ============================== ==================== ====================
   setup slack at SS, functional  +20.6 ps             +10.4 ps
   setup slack at FF, functional  +111.5 ps            +42.3 ps
   hold slack at FF               +8.2 ps              +8.5 ps
   hold slack at SS               +10.7 ps             +20.1 ps
   static IR at 1.25 x peak, VDD  1.16%                1.13%
   static IR at 1.25 x peak, VSS  1.23%                1.18%
   ============================== ==================== ====================

The grade's worst setup path at SS runs from ``m_axis_tready`` to the
output store's count (``u_output.stored``), and at FF it is the
feed-through from ``rst_n`` to ``s_axis_tready``. Its worst hold paths are
between two registers of a demapper lane at FF and a frame-buffer read at
SS, where the macros' clock lead is taken from hold. The IR figures
come from the project's own check (``make fast-checks``) at 1.25 times the
grade's own peak power, within the 3% per rail that the grade must keep.

Running it
----------

``make lp-finish`` builds the derivative, and ``signoff run
signoff/crozon_low_power.toml`` measures its power among the other checks.
The tables above come from ``python3 scripts/power_groups.py
build/signoff/crozon_low_power/power/instances.tsv
build/signoff/crozon_low_power/activity/activity.tcl
build/crozon_low_power/final.v OUT_FOLDER``, which writes ``units.tsv``,
``groups.tsv``, ``gates.tsv`` and ``summary.tsv``.
