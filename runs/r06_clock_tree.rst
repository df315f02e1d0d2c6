Run 6: transition limits and a clock tree built to them
=======================================================

Neither mode's constraints limited the transition time, so the clock-slew
check could only judge the typical corner against the sign-off's own limit.
Both modes now set 200 ps on data and 60 ps on clock paths (the plan,
Transition limits and the scan enable tree), and the check reads every pin
of both trees at SS, TT and FF in both modes against the clock-path limit.
``scan_en`` is timed in shift mode as an input under the 4.0 ns budget,
where it was held high by case analysis.

Read against the new limit, the layout of run 5 misses at SS in both modes.
The worst pins were the inputs of buffers at the end of trunk nets of 150
to 180 um, and in shift mode the root buffer, 74 um from the ``clk`` pin
behind the tester's BUFx2::

   clock_slew: func  SS clk  17058 pins, worst 60.4 ps at buffer clkbuf_4_8_0_clk/A
   clock_slew: shift SS clk  17058 pins, worst 79.7 ps at buffer clkbuf_0_clk/A

The first tree built to the limit (tree cells at most 50 um apart, root
moved beside its pin, BUFx12f, BUFx8 and BUFx4f) cleared both, but left 38
pins over at SS on one upper net, where a BUFx8 drove 17 leaf buffers. That
layout was built from a working tree that also held floorplan changes not
yet committed, so only its clock figures are used here::

   clock_slew: func  SS clk  17101 pins, worst 66.1 ps at buffer clkbuf_leaf_193_clk/A
   clock_slew: over the limit: buffer clkbuf_7_15__f_clk/Y 63.1 ps in func at SS
   CLOCK_SLEW FAIL 38 clock tree pins over their slew limit, such as buffer clkbuf_leaf_179_clk/A 60.3 ps in func at SS

The tree is now built of BUFx16f and BUFx12f alone. Run 6 is that layout,
built from commit 6925934 with only the changes of this run::

   clock_slew: func  SS clk  16921 pins, worst 50.6 ps at buffer clkbuf_leaf_193_clk/A, limit 60 ps
   clock_slew: shift SS clk  16921 pins, worst 50.6 ps at buffer clkbuf_leaf_193_clk/A, limit 60 ps
   CLOCK_SLEW PASS 109956 clock tree pins within their slew limit in 6 corners and modes

.. table:: Worst clock-tree slew (ps), limit 60 at every corner

   ======================= ======== ======== ======== ======== ======== ========
   layout                  func SS  func TT  func FF  shift SS shift TT shift FF
   ======================= ======== ======== ======== ======== ======== ========
   run 5                   60.4     53.0     50.1     79.7     56.2     50.1
   first tree to the limit 66.1     49.9     46.2     66.1     49.9     46.2
   run 6                   50.6     44.2     44.1     50.6     44.2     44.1
   ======================= ======== ======== ======== ======== ======== ========

The run 5 figures come from the earlier version of the check, which read
the same pins without the ports. In run 6 the ``clk`` port itself reads
21.2 ps at SS in shift mode, and register clock pins up to 46.7 ps.

.. table:: Clock trees

   ========================================= ============= =============
   figure                                    run 5         run 6
   ========================================= ============= =============
   ``clk`` tree buffers                      662           581
   ``lite_clk`` tree buffers                 87            46
   SRAM tree buffers                         21            31
   ``clk`` levels                            11            13
   ``clk`` insertion at SS, mean             380.5 ps      400.7 ps
   ``clk`` skew at SS                        21.1 ps       24.6 ps
   ``clk`` insertion at FF, mean             231.7 ps      255.4 ps
   ``lite_clk`` insertion at SS, mean        397.6 ps      403.7 ps
   ========================================= ============= =============

Timing ``scan_en`` in shift mode showed a hold miss on the layout of run 5:
the port net drove one scan flop directly, so the earliest arrival (the
mean clock arrival) reached its SE pin before its own late clock::

   u_buffer.read_data[467]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  429.1  378.5  -50.6 (VIOLATED)

The port now has its own BUFx4f beside the pin and two HB4xp67 delay cells
behind it. The tree is repaired for slew with ``scan_en`` free and then kept
from the later stages. The first layout built that way without keeping the
tree failed sign-off's electrical check: the routing stage, which sees the
tree as constant, had buffered it for load and left 108 pins at up to
294 ps against the 200 ps limit::

   fail slew/shift/SS: 108 pins over; worst u_buffer.read_data[1436]$_DFF_P_/SE 0.2943 ns (at most 0.2)

.. table:: The ``scan_en`` tree of run 6, shift mode

   ========================================= ===========================
   figure                                    value
   ========================================= ===========================
   loads                                     16,936 scan flops, 7 clock gates
   buffers, inverters and delay cells        700, up to 32 in a path
   latest arrival after the port edge        1,855 ps at SS, 1,067 ps at FF
   setup slack against the 4.0 ns budget     +3,992 ps at SS
   hold slack                                +80.5 ps at SS, +34.6 ps at FF
   ========================================= ===========================

The tree is deep because placement builds it by repairing load and slew,
not as a balanced tree. It has about 4 ns to spare in shift mode, so it was
left so.

Sign-off (``--only slack,electrical,clocks``) passed all three on run 6 in
both modes. Setup and hold stay non-negative at every corner::

   PASS  electrical   13 of 13 items passed, 487 s
   PASS  slack        36 of 36 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 1589 s

.. table:: Sign-off figures (ps)

   ==================== ========= =========
   check                run 5     run 6
   ==================== ========= =========
   func setup SS        +19.2     +35.1
   func hold SS         +18.9     +20.3
   func hold FF         +6.6      +6.6
   shift setup SS       +1,841    +1,868
   shift hold FF        +6.6      +6.6
   clock-pin slew, TT   29.5      33.6
   port skew            9.3       12.8
   ==================== ========= =========

The data limit costs area. Placement's repair inserted 784 buffers against
361 in run 5, and the layout holds 114,272 cells after the tree against
109,819.

The check fails on a bad input, as it must. With copies of both modes'
constraints whose clock-path limit is 30 ps it read::

   CLOCK_SLEW FAIL 32122 clock tree pins over their slew limit, such as buffer clock_register_delay_021710/A 41.6 ps in func at SS

and, on the layout of the first tree, with copies that set no clock-path
limit::

   CLOCK_SLEW FAIL func_SS.txt: build/h2/nolimit_sdc/func.sdc sets no clock-path slew limit on clk

Not run on this layout: DRC, LVS, IR drop, the bench on the netlist, the
scan shift simulation and equivalence. The clock wire setting (estimating
clock nets as M5) gave the same estimated slews as M3 on the layout of
run 5, so it was not what limited the trunks and was left as it stands.
