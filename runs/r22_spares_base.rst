Run 22: the spare-cell base
===========================

``crozon_fast_spares`` was built with ``make spares-finish`` from the speed
grade's RTL and constraints on release 1.0's outline, pins, pin order and
bump map, with the spare-cell plan of :doc:`../doc/plan` (Spare cells) and
the settings in ``flow/crozon_fast_spares``. Two builds decided something,
and the sign-off's frozen check on the first metal change found a fault in
the base's names, fixed before the final build.

.. image:: r22_layout.png
   :width: 300
   :alt: Layout of crozon_fast_spares

.. image:: r22_spares.png
   :width: 300
   :alt: Spare-cell groups of crozon_fast_spares on the floorplan

Builds
------

.. table:: Builds of the base (layout timer at SS; its negative figures are the feed-throughs that the sign-off judges, as in run 20)

   ===== =============================================== ============== ========= ======== ==== ============
   build change                                          stage reached  WNS (ps)  overflow DRC  farthest
                                                                                                site (um)
   ===== =============================================== ============== ========= ======== ==== ============
   1     72 groups laid for the full 20 um reach, wide   GDS            -43.8     0        0    22.4
         wires on 78 tree nets
   2     grid laid for 17 um (3 um margin), each group   GDS            -43.8     0        0    17.7
         centred on its point: 98 groups
   3     tie nets named apart from their tie cells       GDS            -43.8     0        0    17.7
   ===== =============================================== ============== ========= ======== ==== ============

Build 1 laid the grid for the whole 20 um reach, with each group's cells
stacked eastward from its point. The spare-cell report measured 22.4 um
from the farthest site (at the west edge of the strip) to a group: the
group's cells span about 4 um and the legalizer moved group centres by up
to 1.5 um, and the grid had kept only about 0.5 um for both. Build 2 lays
the grid for the reach less a margin of 3 um and centres each stack on its
point. The groups rose from 72 (1,008 cells) to 98 (1,372 cells), and the
farthest site lies 17.7 um from a group, in channel B's band at the stack
join.

The metal change's first sign-off (run 23) stopped in its frozen check:
the netlist that the check writes from the base's DEF held a cell and a
net both named ``spare_00_tie``, which its netlist reader refuses. Each
group's tie net is now ``spare_NN_low``. Build 3 is otherwise build 2 at
four threads and gave the same timing to the tenth of a picosecond.

Clock tree
----------

Release 1.3 met the 60 ps clock-path limit on one branch only by the ECO
resize of one tree buffer. That branch is the far group of macro 5's read
registers: the tree net from ``clkbuf_3_0_0__019654_`` to the group's two
buffers ran 84 um, much of it on M6, with no routing rule, and a BUFx16f
drove it into two BUFx16f inputs. The project's clock-slew check read
60.7 ps at their inputs at SS, while the tree stage's placement estimate
of the same pins read 33.5 ps, so the stage could not see it. Of the tree
nets of release 1.3 that reach 60 to 73 um, the others read at most
52 ps; the difference was the missing routing rule and the load.

The base's tree stage therefore gives every tree net whose farthest load
lies further than the tree's 45 um buffer spacing from its driver wires of
twice the width and spacing (``clock_wide_reach``), which halves their
resistance and keeps their neighbours further off. 53 nets of the final
tree got the rule. No buffer is resized afterwards.

.. table:: Clock-path slew at SS in the project's check, extracted layout (ps, limit 60)

   ============================ ============== ========================================
   layout                       worst          pin
   ============================ ============== ========================================
   release 1.3, before resize   60.7           ``clkbuf_4_1__f__019654_/A``
   release 1.3, after resize    52.6           ``clkbuf_leaf_5__019659_/A``
   base, build 1                49.4           ``clkbuf_leaf_0__019632_/A`` (lite_clk)
   base, build 3                53.1           ``clkbuf_1_0_0_clk/A``
   ============================ ============== ========================================

``make clock-slew`` on build 3 passes at every corner and mode with the
tree as the tree stage left it::

   clock_slew: func  SS clk       17658 pins, worst   53.1 ps at buffer clkbuf_1_0_0_clk/A, limit 60 ps (extracted parasitics)
   clock_slew: func  SS lite_clk   1443 pins, worst   43.9 ps at register u_registers.g_descriptor\[2\].words\[185\]$_SDFFE_PP0P_/CLK, limit 60 ps (extracted parasitics)
   CLOCK_SLEW PASS 114606 clock tree pins within their slew limit in 6 corners and modes

The sign-off's routing check holds nets with a non-default rule to the
LEF's spacing and notes that it does not check the rule's own (run 24), so
the double spacing of the wide tree nets rests on the router alone.

The speed grade's ECO settings now find its resized buffer by query, as
the tree buffer under macro 5's read gate that stands furthest from the
middle of its loads. The grade rebuilt from synthesis with that change
(``make fast-finish``) gave the same ``synth.v`` (1f0b5b2f) and
``final.def`` (9e03fe53) as run 21.

Spare cells
-----------

The report of build 3 (``make spares-report``), excerpt::

   spare_report: 98 groups, 1274 spares of 10 kinds
   spare_report: region strip, 56 groups, 728 spares, 728 free
   spare_report: region A, 16 groups, 208 spares, 208 free
   spare_report: region B, 10 groups, 130 spares, 130 free
   spare_report: region B_join, 4 groups, 52 spares, 52 free
   spare_report: region B_foot, 2 groups, 26 spares, 26 free
   spare_report: region C, 10 groups, 130 spares, 130 free
   spare_report: reach in all, 95695 sites, farthest 17.7 um (reach 20.0)
   spare_report: PASS 98 groups, every site within 20.0 um of a free spare of each kind

The floorplan check holds the placed base to the same spread::

   PASS spares: 98 groups of the plan's mix, groups and farthest site (um) by region strip 56 at 17.1, A 16 at 16.7, B 10 at 16.6, B_join 4 at 16.5, B_foot 2 at 16.1, C 10 at 16.7, reach 20.0 um
   PASS scan: 16 chains over 16941 flops, 98 spare flops held off the chains

The 1,372 spare cells are 1.1% of the base's 120,029 instances (macros
and logic, taps and fill left out). The spare-cell report and the floorplan
check were each seen to fail on a copy of the database with one spare
removed, one input moved off its tie net, and a spare flop's input moved.

Own checks
----------

``make spares-checks`` on build 3: ``OWN_CHECKS PASS 8 checks``.

.. table:: The base beside release 1.3

   ============================== ================ =================
   figure                         release 1.3      base, build 3
   ============================== ================ =================
   SLVT share                     16.8%            15.7%
   utilization, start             53.7%            53.7%
   clock skew at SS, clk          42.9 ps          30.9 ps
   mean insertion at SS, clk      415.4 ps         414.1 ps
   IR at 1.25 x peak, VDD / VSS   1.11% / 1.30%    1.33% / 1.40%
   clock-path slew at SS          52.6 ps (resize) 53.1 ps
   ============================== ================ =================

The sign-off of the base is in :doc:`r24_spares_metal_signoff`.
