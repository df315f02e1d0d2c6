Run 3: first layout to GDS
==========================

The placement of run 2 was taken through the clock tree, routing, an ECO
and the GDS merge in 6.4 minutes.

.. image:: r03_layout.png

The twelve macro clock pins were taken off before the register trees were
built and given a tree of their own beside the root. The register tree was
then delayed by five buffers until every macro led the registers that drive
its inputs by at least 90 ps at SS and 45 ps at FF (review finding 7).

.. table:: Clock tree

   ====================================== ================= =================
   figure                                 SS                FF
   ====================================== ================= =================
   ``clk`` insertion                      355 ps            221 ps
   ``clk`` registers                      373 to 402 ps     196 to 221 ps
   ``lite_clk`` insertion                 371 ps            227 ps
   macro lead over their input registers  106 to 132 ps     51 to 63 ps
   macro input hold                       --                +30.3 ps
   ====================================== ================= =================

One delay cell and 66 buffers sit in front of the macro inputs. Hold repair
added 2,550 buffers after the tree, since every scan link is a hold path,
and the ECO 547 more for the one miss left after routing.

.. table:: Timing by stage

   ============= ============== ============== ==========
   stage         setup SS / FF  hold SS / FF   overflow
   ============= ============== ============== ==========
   clock tree    +7.5 / +80.1   +17.9 / +6.1   --
   global route  +1.5 / +75.9   +17.2 / +6.6   0
   routed        +3.9 / +78.4   +2.0 / -3.6    0
   ECO           +3.9 / +78.4   +23.1 / +8.7   0
   ============= ============== ============== ==========

A sign-off run of slack, clocks, electrical and antenna on this layout
passed in both modes: setup +26.0 ps at SS and hold +8.4 ps at FF in the
functional mode, clock skew 30.6 ps, port skew 14.4 ps and clock slew
25.3 ps.

The router left six M4 spacing markers. Each upper macro's ``rd_out[0]`` pin
lies 0.048 um above its bottom edge and touches the obstruction of the macro
below, because stacked macros abut. A gap of about 0.54 um between stacked
macros clears them, which is the next floorplan change. DRC, LVS, power and
IR were not run on this layout.
