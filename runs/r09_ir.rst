Run 9: IR drop against the sign-off
===================================

On the layout of run 5 the project's IR check read 1.14% (VDD) and 1.19%
(VSS) at 1.25 times peak power, while the sign-off's ``ir`` check read 1.31%
(VDD) at peak itself. Static drop is linear in current, so if both had
counted the same peak power the check should have read about
1.25 x 1.31 = 1.64% on VDD. Both were compared on one layout,
``build/crozon/final.odb``, with the sign-off's results from run 5. The DEF
that the sign-off wrote from its copy of the layout is identical to
``build/crozon/final.def``. Every power and drop below rests on the stated
macro powers or the SRAM views, so each is an estimate.

::

   sign-off, power  total: 175.1 mW on the run test=workload, mode func, corner TT
   sign-off, ir     drop/VDD: 1.3069 % (at most 2.4), 9.15 mV at u_estimator.track.u_macro (128.24, 58.224)
                    drop/VSS: 1.0366 % (at most 2.4), 7.26 mV at u_estimator.track.u_macro (128.24, 57.84)
   own check        ir_125: peak power 140.5 mW: logic 56.5 mW, macros 84.0 mW (stated powers, an estimate)
                    ir_125: analysed at 175.6 mW
                    IR_125 PASS VDD 1.14%, VSS 1.19% at 1.25 times peak, limit 3.0%

Diagnosis
---------

The two analyses drew the same current. The sign-off adds each macro's
stated power to what its Liberty view gives, where the check replaces the
view's power with the stated one. The kit's SRAM views give 34.2 mW for the
twelve macros, so the sign-off's peak is 175.1 mW, which is 1.25 times the
check's peak of 140.5 mW to within 0.3%. The activity window, the corner and
the grid resistances were the same in both.

.. table:: The two analyses on run 5's layout

   =========================== ================================= =================================
   item                        own check                         sign-off
   =========================== ================================= =================================
   activity window             19,123 to 23,428 ns of            same figures of the same test
                               ``test=workload``
   pins with dumped activity   97.5%                             100%
   corner                      TT, 0.7 V                         TT, 0.7 V
   logic power at peak         56.5 mW                           56.9 mW
   macros                      84.0 mW, stated                   118.2 mW, Liberty plus stated
   power solved                175.6 mW (1.25 x 140.5)           175.1 mW (1.0 x peak)
   current per rail            251 mA                            250 mA
   each 128x64 macro           2.5 mW                            4.8 mW
   sources                     13 VDD and 12 VSS bump pads,      208 VDD and 192 VSS points of
                               25 um squares                     2 um at strap crossings under
                                                                 the pads
   resistances (ohm)           M1 1.27, M7 to M9 0.401,          same
                               V1 17.2, V8 6.3
   worst VDD pin               8.01 mV, ``u_buffer.read_data``   9.15 mV, track macro
                               register at (138.5, 60.2)         at (128.2, 58.2)
   =========================== ================================= =================================

At equal total current the drops still differ because the current is drawn
in other places. The sign-off gives each 128x64 macro 2.4 times its stated
power, and its worst pin on both rails is the track macro's supply pin, in
the south strip 39 um from the nearest VDD bump. The check scales every cell
by 1.25 instead, which draws more in the logic around the strip and less in
the macros.

To separate power from the grid model, the instance powers of each analysis
were set on the database in one session, and both rails solved with the
check's sources and resistances. The sign-off's powers were read from its
``ir/VDD.tcl`` and ``power/instances.tsv``.

.. table:: Drop on the same database under each set of powers

   ============================================ ========= ==================== ======= =======
   powers                                       mW        sources              VDD mV  VSS mV
   ============================================ ========= ==================== ======= =======
   check's, macros stated, x 1.25               175.6     bump pads            8.01    8.35
   sign-off's logic, macros stated, x 1.25      176.1     bump pads            8.15    8.46
   check's logic, macros Liberty plus stated    174.6     bump pads            9.43    7.29
   sign-off's instance powers                   175.1     bump pads            9.43    7.29
   sign-off's instance powers                   175.1     2 um feed points     9.70    7.44
   sign-off's ``ir`` check itself               175.1     its own              9.15    7.26
   sign-off's instance powers, x 1.25           218.8     bump pads            11.80   9.11
   ============================================ ========= ==================== ======= =======

With the sign-off's count of the macros the check reads 9.43 mV (1.35%) on
VDD and 7.29 mV (1.04%) on VSS, against the sign-off's 9.15 mV and 7.26 mV.
The remaining 0.28 mV on VDD comes from the source model. The check feeds
each bump over its whole pad and the sign-off at its 2 um feed points, and
the same feed points given to the check's solver as 2 um squares read
9.70 mV. Either way the check reads about 3% above the sign-off.

Fix
---

The check's method stays as the specification asks, with the macros at
exactly their stated powers, and its figure is the one that the project
defends: 1.14% on VDD and 1.19% on VSS at 1.25 times peak, against 3%. The
sign-off's count, with the SRAM views' placeholder power added, would give
1.25 x 9.43 mV = 11.8 mV (1.69%) at 1.25 times its own peak, which also
meets the limit.

The check now says what it leaves out and what it solved with, and writes
the tables of the IR analysis page (:doc:`../doc/ir_analysis`):

- it prints the power that the macros' Liberty views give and that is not
  counted (34.1 mW)
- it prints the layer and via resistances, and stops where a grid layer has
  none, because sourcing the platform's ``setRC.tcl`` before any Liberty
  file was seen to leave M1 at 1.27e-9 ohm a square
- it writes each instance's peak power, unit and outline
  (``power.tsv``) and the results (``summary.tsv``), from which
  ``make ir-page IR_RUN=r09_ir`` draws the drop maps and the tables

.. table:: Before and after

   ================================== ================== ==================
   figure                             before             after
   ================================== ================== ==================
   VDD at 1.25 x peak                 8.01 mV, 1.14%     8.01 mV, 1.14%
   VSS at 1.25 x peak                 8.35 mV, 1.19%     8.35 mV, 1.19%
   macro power left out, stated       not stated         34.1 mW
   resistances checked                no                 every grid layer
   unit of every instance             no                 all but 282 cells
                                                         (5 uW)
   ================================== ================== ==================

The check was run with a bump table that keeps one VDD bump (A1) and every
VSS bump, and failed as it must::

   ir_125: 1 VDD and 12 VSS bumps from build/h5/bad/one_vdd_bump.csv
   ir_125: VDD drop 226.85 mV, 32.41% of 0.70 V at clkbuf_leaf_6_clock_macros at (222.86, 236.79) (25.93% at peak), 225593 pins
   IR_125 FAIL VDD 32.41%, VSS 1.19% at 1.25 times peak, over the limit of 3.0%

Not checked
-----------

- No sign-off ran in this run. Its figures are those of run 5, and the
  power tables above were read from its files.
- The session that set each analysis's powers on the database was a
  one-off and is not kept in the repository.
- The resistance guard was not seen to stop the check itself. Its cause was
  seen in a separate session that read no Liberty file.
- The 2.5% of pins without dumped activity take the timer's default
  activity, where the sign-off annotated every pin.
- Dynamic drop and current density are not judged, and glitch power is left
  out by both analyses.
