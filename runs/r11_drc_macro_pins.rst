Run 11: M4.S.2 markers at the SRAM abstracts
=============================================

Run 5 failed DRC on one rule that stock blocks do not break::

   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 570 of 'Min. horizontal spacing between M4 : 40nm'
         at (220.20, 69.37) in crozon, (220.23, 69.37) in crozon, (153.80, 69.37)
         in crozon and 567 more; stock blocks have none
         note: the deck ran on 116 of the die's 576 windows; --seed draws others

The 116 windows are the sample that the deck ran on, not the windows with
markers. Every one of the 570 markers of ``drc/violations.txt`` was binned
by location and by the two shapes that face each other across it.

.. table:: Markers of run 5 by location

   ================================== ======= ===========================
   bin                                markers marker edges (x, um)
   ================================== ======= ===========================
   macro pin rows, column 1 (MY)      142     35.362 and 35.386
   macro pin rows, column 2 (R0)      58      61.354 and 61.378
   macro pin rows, column 3 (MY)      42      127.782 and 127.806
   macro pin rows, column 4 (R0)      96      153.774 and 153.798
   macro pin rows, column 5 (MY)      232     220.202 and 220.226
   channels A, B and C                0
   south strip                        0
   pin edge of the block              0
   ================================== ======= ===========================

Each marker is one edge of a 24 nm gap between two shapes of the same SRAM's
LEF view, a signal pin on the macro's edge (24 nm wide) and the M4 supply
bar in line with it, which ends 24 nm inside the edge. The kit's
fakeram7_256x256 abstract has 131 such pairs and fakeram7_128x64 has 34. A
script that places those pairs by the DEF's macro origins and orientations
matched all 570 markers, with none left over. In the GDS the router's wire
ends on the pin's inner edge and adds no edge of its own, so the marker is
the same with or without the wire.

That was confirmed twice. A GDS of one fakeram7_256x256 drawn from its LEF
alone, with no wiring, gave 262 M4.S.2 markers under the same deck. The GDS
merge of run 5 had drawn each SRAM from its LEF, pins and bars included,
and the sign-off then read that abstract as layout. Keeping the pins on
their pin datatype (the change after run 5) did not help, because the
sign-off reads a cell that has shapes as layout.

Fix
---

The kit has no layout of these SRAMs, so the GDS now holds each one as an
empty cell with its outline (layer 235/0), to be replaced by the memory's
own layout at chip assembly. The sign-off then takes the macros as black
boxes from their LEF pins, checks spacing to them, and drops markers inside
them. The routing is unchanged. A DRC and LVS run (``--only drc,lvs``) on
the layout of run 5 with its SRAM cells reduced to their outlines gave::

   PASS  lvs          7 of 7 items passed, 198 s
         note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256
   FAIL  drc          3 of 4 items passed, 1221 s
         fail pending/*: nothing fails under the pending row crozon:drc: remove the row
         note: 121152 markers lie in 14 rules that stock blocks break too, and are not judged

``scripts/merge_gds.py`` now writes the GDS in that form, and the pending
row was removed.

.. table:: Before and after, same routed layout

   ============================= ============== ================ =================
   GDS of the SRAMs              M4.S.2 markers stock markers    LVS
   ============================= ============== ================ =================
   LEF view, pins drawn (run 5)  570            122,158          pass
   LEF view, pins on datatype    570            122,158          pass
   251 only
   outline only                  0              121,152          pass, black boxes
   ============================= ============== ================ =================

The deck ran on the same sample of 116 windows in all three runs, so the
other 460 windows were not checked here. Markers between the block's own
wires and the SRAM pins are still judged, since the sign-off draws the
black boxes' pins for spacing.
