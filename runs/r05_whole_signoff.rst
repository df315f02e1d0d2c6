Run 5: whole sign-off
=====================

The layout with the gated slot-sum macro on its own clock gate (run 4) went
through the whole sign-off in both modes, with the figures recorded in
``runs/signoff.csv``. It took 82 minutes on 4 cores. Every check passed but
DRC.

::

   PASS  equiv        6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 4 items passed
         fail rule/M4.S.2: 570 of 'Min. horizontal spacing between M4 : 40nm'
         ...; stock blocks have none
   SIGNOFF FAIL crozon (not signed off): 27 passed; failed: drc

.. table:: Sign-off figures

   =============================== ============ =============
   figure                          limit        run 5
   =============================== ============ =============
   setup slack, func SS            >= 0         +19.2 ps
   hold slack, func FF             >= 0         +6.6 ps
   setup slack, shift SS           >= 0         +1,841 ps
   clock skew                      --           21.0 ps
   port skew                       5% or 30 ps  9.3 ps
   clock-pin slew at TT            60 ps        29.5 ps
   power at peak (estimate)        --           175.1 mW
   static IR drop at peak          2.4%         1.31% (9.1 mV)
   synthesized cells               150,000      92,578
   =============================== ============ =============

The M4.S.2 markers that were read lie at the lowest read-data pins of the
lower frame-buffer macros, around y = 69.4 um, where the router's M4 wire
lands on a pin 24 nm wide: one marker edge is the wire's end at the pin's
inner edge, and its partner lies 24 nm further inside the macro, where the
GDS holds no M4 shape. The GDS merge had copied the SRAMs' LEF pins to drawn
M4, so it now keeps them on the pin datatype alone, as a stock block's GDS
does. A DRC and LVS run on the new GDS (``--only drc,lvs``) still found the
same 570 markers, and LVS still passed, so the pins were not the cause. The
cause is open and listed in ``signoff/pending``.

The power figure counts the macros at what their Liberty gives plus the
stated 8 and 2 mW, so it is an estimate. The project's own IR check, with
the macros at exactly the stated powers, read 1.14% (VDD) and 1.19% (VSS)
at 1.25 times peak, against 3%.

A second whole run on the new GDS was stopped after 20 checks had passed,
once the DRC-only run showed the markers unchanged, so run 5 stays the
record.
