Run 4: macro gap and first whole sign-off
=========================================

Stacked macros first stood 2.16 um apart to clear the six M4 markers of
run 3. The global route then overflowed by 1 to 4 tracks at the corners
where the pins of four stacked macros meet channel B, because the gap drew
wires in. A gap of six M4 tracks (0.288 um) keeps the read-data pins clear of
the obstruction below and draws no wires. Two tracks stay over at those
corners after global routing, and the flow now leaves up to five to the
detailed router, which finished with no violation.

.. image:: r04_layout.png

The whole sign-off then ran on that layout. It was stopped after 39 minutes,
once the checks below had reported, because the equivalence check had found
a fault of the clock-tree stage.

::

   OPEN  equiv        5 of 6 items passed, 559 s
         fail macros: 1 of 2818 macro inputs differ from the synthesised
         netlist: u_detector.slot_sums.u_macro/clk
   OPEN  crossings    1 of 2 items passed, 1437 s
         fail unlisted/func: 1734 crossings with no [[crossing]] entry
   OPEN  structure    4 of 6 items passed, 93 s
         fail constant_output: s_axil_bresp[0], s_axil_bresp[1], ...
   PASS  slack        36 of 37 items passed (the 37th a stale open row)

The clock-tree stage had moved all twelve macro clock pins onto a macro tree
from the root. The slot-sum macro sits behind the phase detector's clock
gate, so the new tree would clock it while the gate is off. Only macros on
the root clock net now join the macro tree, and hold repair puts 78 delay
cells in front of the macro inputs instead of one (hold there +20.1 ps at
FF). The crossings are between ``clk`` and ``lite_clk``, which are related
by construction, and the configuration now says so. The AXI4-Lite responses
are always OKAY and the byte offset of a word register is not decoded, so
those pins are listed with their reasons.

.. table:: Layout before and after the clock-gate fix

   ================================== ============= =============
   figure                             run 4 layout  fixed layout
   ================================== ============= =============
   setup at SS                        +7.1 ps       +9.4 ps
   hold at FF                         +6.6 ps       +6.8 ps
   macro input hold at FF             +35.0 ps      +20.1 ps
   delay cells at the macro inputs    1             78
   router violations                  0             0
   instances with fill                218,180       225,581
   ================================== ============= =============

Every other check that reported passed: lock, size, design (once the bench
no longer bound into the macro models), grid, LVS by tracing, antenna,
placement, coverage, electrical, parasitics, corners, slack, power and
macros. The flow from synthesis to GDS took 4 minutes 46 seconds.
