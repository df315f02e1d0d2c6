Run 12: the changes of runs 6 to 11 in one layout
=================================================

The transition limits and the clock tree of run 6, the floorplan of run 7,
the corrected ``output_stream`` and the GDS of run 11 were built together
from synthesis, three times, before the whole sign-off of the release.

First layout
------------

Global routing ended with no overflow, the detailed router with no
violation, and the sign-off's ``slack`` and ``electrical`` checks passed
(setup +17.4 ps at SS, hold +7.7 ps). The project's clock-slew check failed
on one pin, read at every corner of functional mode::

   clock_slew: over the limit: buffer clock_register_delay_022233/A 76.7 ps in func at SS
   clock_slew: over the limit: buffer clock_register_delay_022233/A 73.6 ps in func at TT
   CLOCK_SLEW FAIL 6 clock tree pins over their slew limit, such as buffer clock_register_delay_022233/A 76.7 ps in func at SS

That buffer is the first of the delay cells that hold the register tree
behind the macro tree. The clock root stands by the ``clk`` pin at
(77, 3) um, and the tool had placed the delay cell at (134, 81) um, near the
upper buffers that it drives, so the root drove 135 um of wire into it. The
sign-off's own extraction read less there, and its ``electrical`` check
passed. The clock-tree stage now places each delay cell one buffer
distance (50 um) further along the line from the root to those buffers.

Second layout
-------------

With that move alone, global routing ended 5 tracks over, and 2 after
repair, so the routing stage stopped as it now must::

   M3             1088656        348224           31.99%             0 /  1 /  5
   Error: route.tcl, 66 route: global route overflows by 2 tracks

Every overflowing gcell held one track too many on M3, in channel B at
x = 132 to 138 um and y = 140 to 145 um, 9 to 13 um below the join of the
stacked macros. The nets there carry read data of the upper macro of
column 3 down to read registers that placement put beside the lower macro.
Two floorplans were tried against the same netlist: channel B's corner
band at 40% made twice as tall gave 6 tracks over, and the band at 30%
gave 2. Neither cleared it, so the cause was taken to be capacity rather
than cell density (the channel was at 31 to 41% there).

The global router held back 25% of M2, 15% of M3 and 10% of M4, M5 and M7
for the detailed router, which had ended every layout with no violation
and used about a quarter of the tracks. Holding back 15% of M2 and 5% of
M3 to M7 gave no overflow on the databases of all three placements above
(the second layout and the two trial floorplans), and that setting was
kept.

Third layout
------------

.. table:: Third layout, against run 5

   ============================================ ============== ==============
   figure                                       run 5          run 12
   ============================================ ============== ==============
   global route overflow, first / after repair  1 / 1          0 / 0
   detailed router violations                   0              0
   floorplan check, global route of placement   1 track over   0
   sign-off setup, func SS                      +19.2 ps       +16.5 ps
   sign-off hold, worst corner                  +6.6 ps        +4.6 ps
   worst clock-tree slew, SS (limit 60 ps)      60.4 ps        53.2 ps
   instances with fill                          225,581        220,831
   SLVT share, routing stage report             10.8%          9.5%
   ============================================ ============== ==============

The sign-off's ``electrical``, ``drc`` and ``lvs`` checks passed on it::

   PASS  drc          3 of 3 items passed, 1423 s
         note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x256
         note: the deck ran on 116 of the die's 576 windows; --seed draws others
         note: 121745 markers lie in 13 rules that stock blocks break too, and are not judged

The floorplan and the placement
came out byte for byte the same when they were built again, so the release
run rebuilds this layout from a clean checkout.
