Run 20: the speed grade at 909 ps
==================================

``crozon_fast`` was built from synthesis to GDS with ``make fast-finish``
on release 1.0's outline, pins, pin order and bump map, from release 1.2's
RTL, with the fixes that run 19's table calls for. Six attempts decided
something. Each was judged at the clock tree and global route in the
layout's own timer, and the last three by the sign-off's timing and
electrical checks on the routed layout.

.. image:: r20_layout.png
   :width: 300
   :alt: Layout of crozon_fast

Attempts
--------

.. table:: Attempts on the grade (layout timer at SS unless marked; hold is the layout timer's worst, which the kept feed-throughs set)

   ======= ============================================ ================= ============ ========== ========= =====
   attempt change                                       stage reached     WNS (ps)     TNS (ps)   overflow  DRC
   ======= ============================================ ================= ============ ========== ========= =====
   1       synthesis at 909 ps, release 1.2's settings  global route      -56.1        -424.8     0         --
   2       + 5% late derate in synthesis, high repair   global route      -51.3 (1 end) -51.3     1         --
           effort, feed-through kept from hold repair
   3       + channel B corner bands 16.2 um high        GDS               -41.6 (1 end) -52.5     0         0
   4       corner band only at the stack join, scan_en  GDS               -46.8 (1 end) -46.8     0         0
           port to buffers, ECO slew margin 10%
   5       + AXI4-Lite readies kept from hold repair    GDS               -46.6         -111.2    0         0
   6       + ECO resize of one clock buffer             GDS               -46.6         -111.2    0         0
   ======= ============================================ ================= ============ ========== ========= =====

From attempt 2 on, every negative figure of the layout's timer is a
feed-through from ``rst_n`` or ``lite_rst_n`` to a ready output, which
that timer reads about 60 ps worse than the sign-off (below). The
sign-off's own figures for attempts 3 to 6:

.. table:: Sign-off timing of the grade (ps)

   ======= ========================= ===================== ============ ========== ===========================
   attempt setup, func SS            register paths, SS    hold, FF     hold, SS   electrical
   ======= ========================= ===================== ============ ========== ===========================
   3       +16.1 (``s_axis_tready``) +31.8                 +7.6         --         2 data pins at 215, 216 ps
   4       +16.3                     +51.3                 +5.0         +10.2      pass
   6       +16.3                     +45.5                 +5.1         +6.4       pass
   ======= ========================= ===================== ============ ========== ===========================

What each attempt showed
------------------------

Attempt 1 synthesized release 1.2's RTL against the grade's constraints.
Synthesis met the clock by its own estimate except at the feed-through,
and the layout's failing endpoints fell from 958 to 170 after the clock
tree, with the demapper lanes still 46 ps short. Synthesis times with
ideal clocks and estimated wires and keeps no margin of its own, so the
grade's synthesis reads ``constraints/crozon_fast/synthesis.sdc``, which
adds 5% of late derate, and the layout stages repair setup at high effort.

With that, attempt 2 left one failing endpoint at global route:
``s_axis_tready``. Release 1.2 took 104.5 ps from ``rst_n`` there, 58.6 ps
of it in the ``HB1xp67`` that hold repair made of the output buffer. The
layout's timer counts a port path from the reference register's late clock
at launch and its early clock at capture with no common-path credit, and so
asks the feed-through for about 43 ps of hold at FF that the sign-off, which
credits the reference latency on both ends, does not ask. The grade keeps
the path's cells as setup repair leaves them after the clock tree
(``feedthroughs`` in ``flow/crozon_fast/clock.tcl``), and the route stage's
setup floor and the ECO stage's decision leave its output out. The path
is now three cells, 58.5 ps, and the sign-off gives it +16.1 ps. What
``s_axis_tready`` does around a reset is unchanged. Attempt 2 stopped on one
track of global-route overflow at (143.1, 140.2) um, 13 um below the stack
join in channel B.

Attempt 3 widened both of channel B's low-density bands to 16.2 um and
reached GDS. The sign-off's timing passed, but its electrical check found
two data pins at 215 and 216 ps against the 200 ps limit, which the layout's
timer had read under 200 ps, and the floorplan check (CI) failed twice: the
placed layout's global route ended one track over at (153.3, 67.8) um in the
south strip below the foot of column 4, and placement's repair had left the
scan enables of four flops on the ``scan_en`` port net beside its buffer.

Attempt 4 kept the foot band as in release 1.2 and widened only the band at
the stack join (``join_height``), moved any scan enables left on the
``scan_en`` port net behind its first buffer (``scan_port_buffers_only``),
and repaired slew 10% under the limit in the ECO stage
(``eco_slew_margin``). The floorplan check passed 13 of 13 and the sign-off's
timing and electrical checks passed. Its ECO stage then also ran setup
repair because the feed-through missed in the layout's timer, and changed
4,518 cells for nothing; the ECO's decision now leaves the feed-throughs
out, and the rerun changed 2 cells.

The hand-off views of attempt 4 failed one read-back: the fast Liberty
model read ``s_axil_awready``'s hold 2.6 ps off the block's own timing
(41.4 against 44.0 ps, 2 ps allowed). Its output buffer had become an
``HB2xp67`` delay cell for the same reason as ``s_axis_tready``'s, so
attempt 5 keeps the three AXI4-Lite readies that ``lite_rst_n`` gates out
of hold repair too. The views then passed, within 0.93 ps at SS and 0.63 ps
at FF.

Attempt 5's own clock-slew check failed at two tree pins, 60.7 and
60.2 ps at SS against 60 ps, both fed by one BUFx16f over 65 um of wire to
the far group of the read registers of macro 5. The sign-off's electrical
check passed it. Attempt 6 gives that buffer its SLVT twin one size up in
the ECO stage (``eco_resizes``), which reads 57.7 ps.

The grade's sign-off bench then failed four runs (``core_reset``,
``lite_reset``, ``resets``, ``bist_faults``) at ``+period_ns=0.909``. The
bench draws each half period with ``#(period_ns / 2.0)`` at 1 ps precision,
so 454.5 ps is rounded and every cycle drifts by 1 ps from the period that
its ``settle`` task divides by. After some hundreds of cycles ``settle``
drives inputs on a clock edge, and the runs fail on the race. The same
binary passes all four at 908 and 910 ps. The bench is locked as release 1.2
has it, so ``fast/design.json`` gives the bench's clock as 908 ps
(``period_ns``) and the timing target as 909 ps (``target_ns``); every bench
figure is in cycles, and power is taken at the bench's 0.1% faster clock.

Clock structure
---------------

The tree is release 1.2's: a macro tree from the root, the register tree
delayed behind it by two buffers, gates moved to the middle of their
registers, tree cells at most 45 um apart. The mean insertion at SS is
404 ps (release 1.2: 401 ps). Run 19 showed the demapper lanes losing most
to derate on 890 ps of data path, not on the tree, and after synthesis for
the grade's clock every path between lane gates met with it, so the
insertion delay was not reduced. The macros lead their input registers by
116 to 123 ps at SS and 65 to 69 ps at FF. The leads cover the macros'
50 ps input hold, which does not move with the period. They come out of the
setup of the macro inputs, which keeps +97.8 ps at SS on the worst address
input at 909 ps, and the read path gains them and keeps +109.5 ps.

Not checked in this run: the sign-off's DRC, LVS, IR, equivalence and
mutants on the grade, which run 21 covers.
