Run 28: the derivative's clock slew at SS
=========================================

A check of the clock-path slew limit at every tree pin of release 1.5's
derivative, on the sign-off's parasitics, found two pins over 60 ps at SS
in both modes, which the sign-off command's ``electrical`` and ``clocks``
items do not judge::

   crozon_low_power:electrical:slew/func/SS:  clkbuf_9_13_0_clk/A 0.06071 ns, clkbuf_9_12_0_clk/A 0.06023 ns (at most 0.06)
   crozon_low_power:electrical:slew/shift/SS: the same two pins

The project's own clock-slew check had passed the same layout in run 26
with its worst pin, the same ``clkbuf_9_13_0_clk/A``, at 59.3 ps.

Cause
-----

Both pins are loads of ``clknet_leaf_13_clk``, which a BUFx12f
(``clkbuf_leaf_13_clk`` at (91, 38) um) drives to five BUFx16f tree
buffers and one clock gate between x = 53 and 149 um. The two failing
buffers stand 57 um east of the driver.

The check timed the tree on the layout tool's own extraction, and the
sign-off extracts with OpenROAD from the DEF. The two give that net
different parasitics, and the far pin a different slew:

.. table:: ``clknet_leaf_13_clk`` in the two extractions

   ==================================== =========== ==========
   figure                               layout tool sign-off
   ==================================== =========== ==========
   total capacitance (fF)               24.7        16.0
   of which coupling (fF)               6.3         12.7
   resistors in the SPEF                68          12
   slew at ``clkbuf_9_13_0_clk/A``, SS  59.26 ps    60.79 ps
   ==================================== =========== ==========

The via resistances were the same in both (17.2 ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6), and the timing derates change no slew.

Fix
---

The clock checks now time a routed layout on a SPEF that
``scripts/clock_parasitics.tcl`` extracts with OpenROAD from the layout's
DEF, with the platform's rules and via resistances, as the sign-off does
(``EXTRACT`` in ``tools/tools.mk``). The script stops on a via layer
without resistance, and the measurement stops on a routed layout without
that SPEF. Run on the derivative's routed database before its ECO, whose
tree is the released one's, the check fails::

   clock_slew: over the limit: buffer clkbuf_9_13_0_clk/A 60.8 ps in func at SS
   clock_slew: over the limit: buffer clkbuf_9_12_0_clk/A 60.3 ps in shift at SS
   clock_slew: over the limit: buffer clkbuf_9_13_0_clk/A 60.8 ps in shift at SS
   CLOCK_SLEW FAIL 4 clock tree pins over their slew limit, such as buffer clkbuf_9_12_0_clk/A 60.3 ps in func at SS

The ECO stage can now give the strongest tree buffer to the driver of each
tree net whose loads read over ``eco_clock_slew_limit`` in the stage's own
extraction, before its timing repairs. The derivative sets 56 ps, which
covers the 1.5 ps by which that extraction read low here. One driver was
resized::

   eco: clkbuf_leaf_13_clk drives clknet_leaf_13_clk, whose loads read 59.3 ps; now a BUFx16f_ASAP7_75t_L
   eco: 1 clock tree drivers resized for slew over 56 ps

On the sign-off's SPEF of the old layout, the same swap in the timer alone
had given 54.2 ps at ``clkbuf_9_13_0_clk/A``. The ECO routed with no
violation, and the new check reads the derivative's worst tree pin at
55.2 ps at SS (``clkbuf_leaf_11__019994_/A``).

Sign-off
--------

The derivative's sign-off ran with ``--release`` (``make signoff-low_power``,
with the project's own checks, the views, the equivalence check and the
lockstep run against release 1.1 beside it). Its first run failed one
item, because on this machine the released layout, whose outline and pins
the derivative keeps, had not been built when it started::

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/crozon/final.def

Every other item passed. Once ``crozon`` was built, the sign-off alone
was run again::

   PASS  frozen       4 of 4 items passed, 432 s
   PASS  electrical   13 of 13 items passed, 988 s
   PASS  slack        36 of 36 items passed, 1001 s
   PASS  clocks       16 of 16 items passed, 3151 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS crozon_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside the first run the own checks passed (``OWN_CHECKS PASS 8 checks``,
IR at 1.25 times peak VDD 1.17% and VSS 1.23%), the views read back within
0.95 ps (``VIEWS_CHECK PASS 3 read-backs``), the placed netlist was proved
equivalent to the RTL, and the lockstep run compared 646,142 cycles in 11
runs with no mismatch (``bist_faults`` left out, as before).

.. table:: The derivative before and after (ps unless marked)

   ================================ ========== ==========
   figure                           run 26     run 28
   ================================ ========== ==========
   worst clock tree pin, SS         60.8       55.2
   setup, func SS                   +20.6      +20.6
   setup, shift SS                  +1,842     +1,842
   hold, func FF                    +8.2       +8.2
   hold, func SS                    +10.7      +10.8
   port skew at SS, clk             15.7       15.6
   power at peak load (mW)          137.9      137.9
   static IR at peak (sign-off)     0.94%      0.94%
   static IR at 1.25 x peak, VDD    1.16%      1.17%
   DRC markers beyond stock classes 0          0
   ================================ ========== ==========

The run 26 tree pin is that layout, rebuilt here byte for byte, read on
the sign-off's parasitics. The power page keeps
its run 26 breakdown of the derivative.

.. figure:: r28_layout.png
   :width: 400

   The derivative's final layout of run 28 (``make lp-picture``).

Other layouts
-------------

No other layout sets the ECO limit. Their ECO stages ran again, since the
stage's script changed, and every synthesized netlist, final DEF and final
netlist came out byte for byte as in runs 25 and 26. Their sign-offs were not run
again. The clock-slew check on the new parasitics passes on all six. The
figures of runs 25 and 26 below are on the layout tool's extraction:

.. table:: Worst clock tree pin at SS, both modes (ps, limit 60)

   ====================== =========== ======
   layout                 runs 25, 26 run 28
   ====================== =========== ======
   ``crozon``             50.2        49.8
   ``crozon_bypass``      50.2        49.8
   ``crozon_low_power``   59.3        55.2
   ``crozon_fast``        50.5        51.6
   ``crozon_fast_spares`` 53.6        53.6
   ``crozon_fast_metal``  53.6        53.6
   ====================== =========== ======

Not checked
-----------

- No ``make signoff`` of all six was run. The derivative's sign-off here
  ran on the build that make keeps up to date by content.
- The flow's stages still time on the layout tool's extraction, so their
  reports can read a clock pin up to about 2.5% under the sign-off's.
