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

The RTL is frozen at commit f87d01f, after run 2. From there on an RTL
change needs a reason from a report, a review or a failing test.
