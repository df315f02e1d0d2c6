Run 26: sign-off of release 1.5's layouts
==========================================

Run 25 signed off ``crozon`` on the mended demapper and left the other five
layouts unsigned. This run mended the bypass ECO three times over, as its
sign-off found each fault in turn, and then ran the whole sign-off with
``--record`` on all five, two at a time on five threads each, with the
project's own checks and views beside each (``make signoff-bypass``,
``signoff-low_power``, ``signoff-fast``, ``signoff-spares``,
``signoff-metal``). Before the sign-offs, the layouts were brought up to
their committed settings: the grade's stages from placement on were run
again, since its inputs include ``flow/crozon/floorplan.tcl``, which run 25
changed after the grade was built. Its placement and final timing came out
as before (placement WNS -31.7 ps, 112,890 cells; 219,111 cells at the end).

Bypass ECO
----------

A sign-off of slack and electrical alone on run 25's ECO failed the 200 ps
data slew limit at 48 pins at SS. Two causes::

   u_control.frame_bypass$_DFFE_PP_/SI     0.200000    0.299408   -0.099408 (VIOLATED)
   hold28033/A                             0.200000    0.295793   -0.095793 (VIOLATED)
   eco_bypass_48/A3                        0.200000    0.277897   -0.077897 (VIOLATED)
   eco_bypass_3/Y                          0.200000    0.274604   -0.074604 (VIOLATED)

The ECO copies the patched netlist's gates but sees through its buffers, so
one copied gate (``eco_bypass_3``) drove the 36 loads that synthesis had
split over buffers. And the scan stitch must put each new register into one
of the five shortest chains, which are the five eastern bands, while
``u_control.frame_bypass`` is placed at x = 92 um beside its logic: its scan
links ran 140 um back to ``u_control.lane_tag[28]`` at x = 230 um. The ECO
stage now runs the layout tool's design repair on the patch alone, with
every released cell and every net whose pins the patch left unchanged held,
before its first route. It put 16 buffers on 14 nets of the patch, and the
partial sign-off then passed (setup +13.3 ps, hold +4.7 ps, no slew miss).

The whole sign-off of that layout then failed equivalence::

   FAIL  equiv        5 of 6 items passed, 977 s
           fail registers: 1 of 17282 registers' next states differ from the synthesised netlist: g_derotator[4].u_lane.tag_delay.stages[0]

In the base, ``u_control.lane_tag[28]`` drives the hold buffer
``hold28033``, whose output is both the data input of
``g_derotator[4].u_lane.tag_delay.stages[0]`` and, through a second hold
buffer, the next scan input. The stitch took the first buffer for part of
the scan link and moved it behind the new register, which then drove that
data input. The stitch now walks the scan path from the flop to the first
load that serves scan alone and cuts the link there, so that buffer
stays in front of the new register. The same fault was in run 25's ECO,
whose equivalence had not been run.

The next whole sign-off passed equivalence and failed the clock checks::

   FAIL  clocks       14 of 16 items passed, 3340 s
           fail slew/func/TT: 74.76 ps (at most 60), u_control.frame_bypass$_DFFE_PP_/CLK; 1 of 17281 pins over

The project's own clock-slew check read 87.4 ps at SS on the same pin. The
ECO clocked a new register from the leaf of the flop that it follows on its
chain, 140 um off for this one. Each new register now takes its clock and
scan enable from the nearest released flop of its clock on any chain. The
register then holds without the three delay cells that run 25 needed.

.. table:: The bypass ECO's patch

   ============================== ============ ============
   figure                         run 25       run 26
   ============================== ============ ============
   cells added                    93           106
   of them buffers for slew       0            16
   of them delay cells for hold   3            0
   cells removed                  77           77
   cells resized or moved         0            0
   nets routed again (flow)       270          281
   pins over 200 ps at SS         48           0
   ============================== ============ ============

Its ``cells_added`` goal is 112 now (95 before), for the 16 buffers.

.. figure:: r26_layout.png
   :width: 400

   The bypass ECO's final layout of run 26 (``make eco-picture``).

Sign-off
--------

The five runs ended as follows (the derivative's second run, below)::

   SIGNOFF PASS crozon_bypass: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crozon_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crozon_fast_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crozon_fast_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crozon_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each took 85 to 95 minutes on five threads, with its own checks beside it. The memory watch gave peaks of
22.2 GB (base) to 24.7 GB (change) a sign-off, and 39.4 GB for the machine
with two sign-offs and their own checks side by side.

.. table:: Sign-off figures of release 1.5 (ps unless marked)

   ================================ ========= ========= ========= ========= =========
   figure                           bypass    derivat.  grade     base      change
   ================================ ========= ========= ========= ========= =========
   setup, func SS                   +13.3     +20.6     +10.4     +11.9     +11.9
   hold, func FF                    +5.6      +8.2      +8.5      +7.7      +7.7
   hold, func SS                    +11.4     +10.7     +20.1     +22.1     +22.1
   setup, shift SS                  +1,845    +1,842    +1,857    +1,854    +1,848
   port skew at SS, clk             7.7       15.7      13.3      13.9      13.9
   power at peak load (mW)          179.4     137.9     143.9     143.6     143.6
   static IR at peak (sign-off)     1.31%     0.94%     0.90%     1.12%     1.12%
   DRC markers beyond stock classes 0         0         0         0         0
   ================================ ========= ========= ========= ========= =========

The grade, the base and the change run at 909 ps, the others at 1,000 ps.

The derivative's first run failed only its ``record`` item, on the
``signoff/pending`` row that had stood for its missing record::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row crozon_low_power:record: remove the row

The bypass ECO's run that failed the clock checks failed the same way. The
five record rows were taken out, and the derivative was run again, with
the result above.

Each layout's own checks (clock slew, IR at 1.25 times peak, skew and
latency, SLVT share, utilization, scan shift, four-state reset and BIST on
the final netlist) passed on all five, and so did the equivalence checks
of the ECO, the derivative, the grade, the base and the change against
their RTL, the derivative's lockstep run against release 1.1 (11 runs,
646,142 cycles, no mismatch) and the base's spare-cell report. The grade's
equivalence check and picture, which its make target skips once the views
fail, were run after it.

The grade's Liberty views read ``m_axis_tready``'s setup 3.2 ps (SS) and
2.9 ps (FF) optimistic against the block's timing, against the 2 ps that
the read-back allows, as in run 25 (``tool:`` row ``crozon_fast-views``).
The base's views, which failed the same way in run 24, now read back within
0.94 ps of setup and 0.48 ps of hold, so its row was taken out, and so
were the metal change's, whose views read back within the same bounds.

The metal change's spare-cell report failed::

   spare_report: FAIL 2 problems: nor2: the site at (94.53, 2.29) in strip is 24.5 um from a free spare, reach 20.0 um; aoi21: the site at (78.11, 2.29) in strip is 24.6 um from a free spare, reach 20.0 um

The change uses two NOR2 spares and one AOI21 spare in the south strip
(the base alone reaches every site within 17.3 um), and on the new base
the next free spares of those kinds lie farther from the foot of the
strip. It stands in ``signoff/pending``. The report's failure stopped the
change's own make target before its shapes-by-layer report, which was run
after it: 14 nets with changed shapes, on M2 to M7 and V1 to V6, and
220,966 components unchanged.

Power
-----

``scripts/power_groups.py`` ran on each sign-off's per-instance power, and
the power page now holds run 26's figures for releases 1.1, 1.2 and 1.3.
The derivative takes 137.9 mW against its goal of 145 mW, 41.5 mW less than
release 1.1 (179.4 mW), and the grade 143.9 mW.

Not checked
-----------

- One ``make signoff`` of all six layouts from a clean checkout, with
  ``--release``: it takes about four and a half hours, and was not run.
  The five sign-offs here ran on the builds that the make targets keep up to
  date by content, and ``crozon``'s is run 25's.
- The path from ``m_axis_tready`` in the grade's views was not traced again
  on this layout.
