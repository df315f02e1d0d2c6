Run 7: global-route overflow at the corners of channel B
========================================================

The layout of run 5 reached detailed routing with the global route one or
two tracks over, because the routing stage let up to five tracks through.
Every global route of that layout ended over capacity at a corner of
channel B, where the pins of the four stacked macros of columns 3 and 4
meet. The first route ended 1 track over on M4 and the full route after
repair 1 over on M2, both on the same gcell edge at the east edge of column
3, across the gap between the stacked macros (the first route's table and
the last route's report):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4              848595        309119           36.43%             1 /  0 /  1
   Total          6699679       1725865           25.76%             1 /  0 /  1

   violation type: Horizontal congestion
       srcs: net:_018259_ net:_018559_ net:_018564_ net:_018611_ net:_018712_ ...
       comment: capacity:11 usage:11 congestion:1
       bbox = (127.1100, 153.3300) - (127.6800, 153.9000) on Layer -

The incremental update after repair ended 2 tracks over (M3 and M4), and
the full route that followed ended 1 over on M2 at the same gcell. A global
route of the placed layout alone, as the floorplan check now runs it, ended
1 over at the other corner of the channel, under the west edge of column 4
where the channel meets the south strip, at (153.33, 67.83) - (153.90, 68.40).

Cause
-----

The macros obstruct M1 to M4 over their whole footprint, but the 0.288 um
gap between the two macros of a column is open on M2 to M4. Because columns
2 and 3, and 4 and 5, stand back to back, each gap makes a horizontal lane
of about six M4 and seven M2 tracks across 66.5 um of macros, from one
channel to the next. The global router takes it for nets between channels A
and B, which otherwise climb to M6 over the macros. Of the eleven nets on
the overflowing edge, four carry read data of the column 2 macro (macro 6)
to read registers in channel B, two more carry read data of macros 5 and 8
between the channels, and the rest are buffer and scan nets. The lane ends
at column 3's pin edge, where the wires to the corner pins of both macros
(``clk``, ``ce_in`` and ``we_in`` of the lower one, ``rd_out[0]`` and up of
the upper one) need the same gcell edge.

With the gap closed and the placement of run 5 kept, the global route ended
with no overflow, but the last edges to clear during its iterations were
vertical ones in channel B, 3 to 7 um east of column 3 near the join. A
placement of a changed netlist with the gap closed still ended 1 track over
in channel B, 10 um east of column 3 and 8 um below the join, at (137.37,
145.35) - (137.94, 145.92). Channel B is held to 60% density in placement,
and its cells crowd the corners where the pins of its four macros meet.

Fix
---

The floorplan now obstructs M2, M3 and M4 in the gap between the stacked
macros of every column, as wide as the column. An obstruction that wide is
wide metal, which needs 0.072 um to the wire on the lowest read-data pin of
the upper macro, so it stops 0.024 um below that macro. Channel B is also
held to 40% density for 10.8 um on each side of the stack join and above the
south strip, and to 60% elsewhere, as before. No macro moved, and the
outline, the channels' widths and the layer range are unchanged.

Two other forms of the obstruction were routed and dropped. Filling the
whole gap and marking it as minimum-width metal routed with no violation,
but the sign-off routing check takes the obstruction's drawn width, and it
found 6 M4 spacing markers (5 of them on ``rd_out[0]`` of the upper macros):

::

   FAIL  routing      5 of 6 items passed, 880 s
         fail rules/Metal_Spacing/M4: 6 in .../routing/violations.txt: _018217_ and obstruction: ...
         at 35.398 153.624 um, _018473_ and obstruction: ... at 61.342 153.624 um, ...

Stopping the obstruction 1.08 um short of each column edge opened the gap's
ends to the global router again, and the route overflowed by 1 track at
(127.11, 153.33) - (127.68, 153.90), the gcell edge of run 5.

The routing stage now stops on any overflow before detailed routing. It
reads the overflow from the router's final congestion table, because in one
run the full route after the incremental update ended with a total of 0
while the congestion report still held the two edges of the incremental
update. The floorplan check closes the stack gaps and runs a global route
of the placed DEF with the routing stage's layers and capacity shares. On
the run 5 floorplan it fails:

::

   FAIL stack_gaps: 5 gaps between stacked macros closed on M2, M3, M4: gap at (2.16, 153.31) open on M2, ...
   FAIL route_overflow: global route overflow 1 tracks in 5 s, see .../check_congestion.rpt: 1 gcell edges over: horizontal at (153.3300, 67.8300) - (153.9000, 68.4000)
   11 passed, 2 failed

On the new floorplan all 13 items pass, and the global route takes about
3 s of the check. The check's scan walk also follows ``CKINV`` cells now,
since the new placement drives one scan link through a ``CKINVDCx20``.

Results
-------

Both layouts were built through routing from the sources of commit 682e9c0
and its synthesized netlist (92,590 cells), the new one with this change.
Slacks are at SS with 5% OCV and 30 ps setup uncertainty, and at FF for the
fast-corner columns, as the routing stage reports them.

.. table:: Run 5 floorplan against the new floorplan

   ========================================== ============== ==============
   figure                                     run 5          run 7
   ========================================== ============== ==============
   global route overflow, first route         1 (M4)         0
   after the incremental update               2 (M3, M4)     0
   after repair, into detailed routing        1 (M2)         0
   global route of the placed DEF (check)     1              0
   detailed router violations                 0              0
   setup WNS at placement                     +15.8 ps       -48.0 ps
   setup WNS, routed, SS / FF                 +9.4 / +80.3   +14.8 / +80.4
   hold WNS, routed, SS / FF                  +18.7 / +6.8   +15.4 / +5.4
   starting utilization                       53.5%          53.5%
   placed cells, of the core less macros      56.4%          56.2%
   channel density A, B, C after placement    43, 43, 44%    43, 40, 44%
   instances with fill after routing          225,581        219,484
   SLVT share after routing                   10.8%          12.7%
   ========================================== ============== ==============

Placement slack fell with the lower density at the corners of channel B,
and the repair after the clock tree and on the global route recovered it.
The ECO stage found nothing to fix, and its global route also ended with no
overflow.

A sign-off run of slack and routing on the routed layout passed:

::

   PASS  slack        36 of 36 items passed, 573 s
   PASS  routing      6 of 6 items passed, 626 s
   figures: wire_length_um=9.7817e+05 period_ns=1 setup_slack_ns=0.023809 hold_slack_ns=0.004633

.. table:: Sign-off slack

   ============================ ============ ============
   figure                       run 5        run 7
   ============================ ============ ============
   setup slack, func SS         +19.2 ps     +23.8 ps
   hold slack, func SS          +18.9 ps     +16.6 ps
   hold slack, func FF          +6.6 ps      +4.6 ps
   setup slack, shift SS        +1,841 ps    +1,841 ps
   router violations            0            0
   ============================ ============ ============

Not run on this layout: DRC, LVS, IR, the bench on the netlist, equivalence
and the rest of the whole sign-off. The M4.S.2 markers of run 5 lie at the
lowest pins of the lower macros near y = 69.4 um, away from the closed gaps,
and were not checked again.
