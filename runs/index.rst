Runs
====

Each row is a run that decided something. Its record gives the reports'
lines, the diagnosis and what followed. Slacks are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty unless a row says
otherwise, and hold is the worst of SS and FF.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - :doc:`r01_lane_count`
     - lanes synthesized alone
     - +5 (demapper)
     - --
     - --
     - --
     - --
     - 2,670 um2 a demapper lane
   * - :doc:`r02_first_placement`
     - global placement
     - -3.0
     - -3.0
     - +7.4 (ideal clocks)
     - --
     - --
     - cells 41,304 um2, die 239.76 um square
   * - :doc:`r03_first_layout`
     - GDS and ECO
     - +3.9
     - 0
     - +8.7 (FF)
     - 0
     - 6
     - 224,631 instances with fill
   * - :doc:`r04_first_signoff`
     - GDS, whole sign-off stopped at 39 min
     - +9.4
     - 0
     - +6.8 (FF)
     - 1 (left to detailed routing)
     - 0
     - 225,581 instances with fill
   * - :doc:`r05_whole_signoff`
     - whole sign-off, both modes
     - +19.2
     - 0
     - +6.6 (FF)
     - 1 (left to detailed routing)
     - 570 (M4.S.2, at SRAM pins)
     - die 57,485 um2, cells 15,572 um2
   * - :doc:`r06_clock_tree`
     - GDS, sign-off slack, electrical and clocks
     - +35.1
     - 0
     - +6.6 (FF)
     - 0
     - not run
     - 114,272 cells after the tree
   * - :doc:`r07_congestion`
     - GDS, sign-off slack and routing
     - +23.8
     - 0
     - +4.6 (FF)
     - 0
     - not run
     - 219,484 instances with fill
   * - :doc:`r08_views`
     - hand-off views of the run-5 layout, read back
     - +7.3 (read-back timer)
     - 0
     - +6.8 (FF)
     - --
     - --
     - as run 5
   * - :doc:`r09_ir`
     - IR analysis of the run-5 layout
     - --
     - --
     - --
     - --
     - --
     - as run 5
   * - :doc:`r10_bist_netlist`
     - BIST on the run-5 netlist, 37 runs passed
     - --
     - --
     - --
     - --
     - --
     - as run 5
   * - :doc:`r11_drc_macro_pins`
     - DRC and LVS of the run-5 layout
     - --
     - --
     - --
     - 1
     - 570, then 0 (SRAMs as outlines)
     - as run 5
   * - :doc:`r12_integration`
     - GDS, sign-off slack, electrical, drc and lvs, three builds
     - +16.5
     - 0
     - +4.6 (FF)
     - 0 (2 in the second build)
     - 0
     - 220,831 instances with fill
   * - :doc:`r13_release`
     - whole sign-off from a clean checkout, release 1.0
     - +16.5
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - die 57,485 um2, cells 16,222 um2
   * - :doc:`r14_bypass_eco`
     - bypass ECO on the released database, whole sign-off and DRC on three draws
     - +16.6
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 86 cells added, 78 removed, cells 16,225 um2
   * - :doc:`r15_release_1_1`
     - whole sign-off of both layouts from a clean checkout, release 1.1
     - +16.6
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - die 57,485 um2, cells 16,225 um2
   * - :doc:`r16_low_power`
     - low-power derivative from synthesis to GDS, whole sign-off (all but ``record``)
     - +14.9
     - 0
     - +5.5 (FF)
     - 0 (1 after global route, left to detailed routing)
     - 0
     - die 57,485 um2, cells 16,168 um2, 135.6 mW
   * - :doc:`r17_release_1_2`
     - whole sign-off of the three layouts from a clean checkout, release 1.2; 1.0 and 1.1 pass, the derivative's, killed for memory beside them, passes run again alone with ``--release``
     - +14.9 (derivative), +16.5 (1.0), +16.6 (1.1)
     - 0
     - +5.5 (FF), +4.6 (FF), +4.6 (FF)
     - 0
     - 0
     - as runs 13, 15 and 16 (the same ``final.def``)
   * - :doc:`r18_release_1_2_signoff`
     - whole sign-off of the three layouts from a clean checkout in one ``make signoff``, release 1.2; all three pass, the derivative's with ``--release``
     - +14.9 (derivative), +16.5 (1.0), +16.6 (1.1)
     - 0
     - +5.5 (FF), +4.6 (FF), +4.6 (FF)
     - 0
     - 0
     - as runs 13, 15 and 16 (the same ``final.def``)
   * - :doc:`r19_fast_baseline`
     - release 1.2's final layout timed with the speed grade's clocks (909 ps), sign-off timing checks only
     - -76.1 (-29.6 at ``s_axis_tready``)
     - -17,670
     - met
     - --
     - --
     - as run 16 (the same ``final.def``)
   * - :doc:`r20_fast_grade`
     - speed grade from synthesis to GDS, six attempts; sign-off timing and electrical checks on attempts 3 to 6
     - +16.3 (sign-off, attempt 4)
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - die 57,485 um2, 216,707 instances with fill
   * - :doc:`r21_release_1_3`
     - whole sign-off of the four layouts from a clean checkout in one ``make signoff``, release 1.3; all four pass, 1.2 and the grade with ``--release``
     - +16.3 (grade), +14.9, +16.5, +16.6
     - 0
     - +5.1 (FF, grade)
     - 0
     - 0
     - as runs 13, 15, 16 and 20 (the same ``final.def``)
   * - :doc:`r22_spares_base`
     - spare-cell base from synthesis to GDS, three builds: the grid's margin, the tie nets' names; wide tree nets in place of the clock-buffer resize
     - +12.5 (sign-off, run 24)
     - 0
     - +3.4 (FF, shift)
     - 0
     - 0
     - die 57,485 um2, 120,029 instances, 1,372 of them spares
   * - :doc:`r23_metal_change`
     - STATUS bit 11 on the base's metal layers: 5 spares reconnected, 14 nets routed again (18 changed)
     - +12.2 (sign-off, run 24)
     - 0
     - +3.2 (FF, shift)
     - 0
     - 0
     - the base's cells, unchanged
   * - :doc:`r24_spares_metal_signoff`
     - whole sign-off of the base and the change with ``--record`` and then with ``--release``; both pass, the Liberty view read-back fails at one port
     - +12.5, +12.2
     - 0
     - +3.4, +3.2 (FF, shift)
     - 0
     - 0
     - as runs 22 and 23
   * - :doc:`r25_demapper_mend`
     - demapper mended; six layouts built again; ``crozon`` signed off with ``--record``, the grade's sign-off killed for memory after its timing passed, the others not run
     - +13.4 (``crozon``), +10.4 (grade)
     - 0
     - +5.6, +8.5 (FF)
     - 0
     - 0
     - 94,844 cells after synthesis, 55.2% of the core less the macros
   * - :doc:`r26_release_1_5_signoff`
     - bypass ECO mended (slew repair of its nets, scan cut, clock leaf); whole sign-offs with ``--record`` of the ECO, the derivative, the grade, the base and the change, all ``SIGNOFF PASS``
     - +13.3, +20.6, +10.4, +11.9, +11.9
     - 0
     - +5.6, +8.2, +8.5, +7.7, +7.7 (FF)
     - 0
     - 0
     - ECO: 106 cells added, 77 removed
   * - :doc:`r28_low_power_clock_slew`
     - clock checks on the sign-off's extraction; the derivative's ECO gives one tree net a BUFx16f; its sign-off with ``--release``, ``SIGNOFF PASS``
     - +20.6
     - 0
     - +8.2 (FF)
     - 1 in the ECO's global route, detailed route clean
     - 0
     - 1 cell resized; worst tree pin 55.2 ps at SS (60.8 before)

The RTL is frozen at commit f87d01f, after run 2. From there on an RTL
change needs a reason from a report, a review or a failing test. It changed
twice since: in ``output_stream``, whose store read one entry past its end
(:doc:`../doc/design_review`, row 19), and in the demapper lanes, whose
method pulled a symbol off its point (run 25, rows 54 to 62). Release 1.1
changes it only through the patch in ``eco/bypass``, and the low-power
derivative adds the patch in ``low_power`` on top of that one.
