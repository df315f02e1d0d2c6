Run 13: release 1.0
===================

Commit 2170126 was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and an empty ``HOME``, and built by::

   make signoff SIGNOFF_ARGS=--record

The flow rebuilt the block from RTL to GDS in about eight minutes. The
floorplan, the placement and the final DEF and netlist came out identical
to those of run 12. The whole sign-off of both modes took 57 minutes on 4
cores and passed, and ``--record`` wrote its figures to
``runs/signoff.csv``::

   PASS  lock          2 of 2 items passed
   PASS  size          2 of 2 items passed
   PASS  placement     4 of 4 items passed
   PASS  structure     7 of 7 items passed
   PASS  design        14 of 14 items passed
   PASS  grid          7 of 7 items passed
   PASS  crossings     4 of 4 items passed
   PASS  lvs           7 of 7 items passed
   PASS  equiv         6 of 6 items passed
   PASS  bench         16 of 16 items passed
   PASS  power         4 of 4 items passed
   PASS  parasitics    3 of 3 items passed
   PASS  electrical    13 of 13 items passed
   PASS  slack         36 of 36 items passed
   PASS  corners       11 of 11 items passed
   PASS  macros        11 of 11 items passed
   PASS  routing       6 of 6 items passed
   PASS  rtl           7 of 7 items passed
   PASS  ir            2 of 2 items passed
   PASS  coverage      3 of 3 items passed
   PASS  exceptions    3 of 3 items passed
   PASS  clocks        16 of 16 items passed
   PASS  constrained   19 of 19 items passed
   PASS  sdc           21 of 21 items passed
   PASS  gatesim       24 of 24 items passed
   PASS  drc           3 of 3 items passed
   PASS  mutants       2 of 2 items passed
   PASS  goals         4 of 4 items passed
   N/A   rebuilt       no [[rebuilt]] view is listed
   N/A   frozen        the configuration freezes nothing
   N/A   antenna       the kit has no antenna rules
   N/A   levels        no macro is a hardened block with a gds and no netlist
   N/A   faults        no [[fault]] is listed for this run
   N/A   record        17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS crozon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, the views and the pages followed, and every step
passed::

   XCHECK PASS no unknown control output in 200 cycles after reset
   SCAN_SHIFT PASS 16 chains shifted over 2568 cycles
   SLVT_SHARE PASS 10.6% SLVT (12075 of 113545 cells), limit 32%
   UTILIZATION PASS start 53.7% of the core less the macros (target 54% +- 2), layout 60.6% (81.2% of the whole core)
   CLOCK_SLEW PASS 109212 clock tree pins within their slew limit in 6 corners and modes
   SKEW_LATENCY PASS 6 clocks and corners measured
   IR_125 PASS VDD 1.27%, VSS 1.32% at 1.25 times peak, limit 3.0%
   BIST_NETLIST PASS 37 runs on build/crozon/final.v
   OWN_CHECKS PASS 8 checks
   READBACK_LEF PASS crozon 239.76 x 239.76 um, 397 signal pins on M3 at the south edge, VDD and VSS on M9 (38 and 37 shapes), obstructions on 13 layers
   READBACK_LIBERTY PASS slow: 772 port checks (18 without paths on both sides), setup within 0.92 ps (scan_out[1]), hold within 0.50 ps (s_axil_rdata[31]), against 2 ps allowed
   READBACK_LIBERTY PASS fast: 772 port checks (18 without paths on both sides), setup within 0.62 ps (s_axil_rdata[20]), hold within 0.27 ps (m_axis_tuser[7]), against 2 ps allowed
   VIEWS_CHECK PASS 3 read-backs
   pin_order_page: PASS 397 pins written to doc/pin_order.rst
   bump_map_page: PASS 25 bumps and 400 supply points written to doc/bump_map.rst
   make signoff: every step passed

Figures
-------

.. table:: Release figures against run 5

   ========================================= ============== =================
   figure                                    run 5          release (run 13)
   ========================================= ============== =================
   setup, func SS                            +19.2 ps       +16.5 ps
   setup, shift SS                           +1,841 ps      +1,845 ps
   hold, worst (FF)                          +6.6 ps        +4.6 ps
   port skew at the port registers           9.3 ps         10.4 ps
   clock skew                                21.0 ps        20.2 ps
   clock-pin slew at TT (sign-off)           29.5 ps        32.6 ps
   clock-tree slew at SS (own check)         60.4 ps        53.2 ps, limit 60
   power at peak (estimate)                  175.1 mW       175.6 mW
   static IR at peak (sign-off, estimate)    1.31%          1.30%
   static IR at 1.25 x peak (own, estimate)  1.14%, 1.19%   1.27%, 1.32%
   DRC markers beyond stock classes          570            0
   stock markers, not judged                 122,158        121,745
   synthesized cells                         92,578         93,032
   SLVT share                                11.6%          10.6%
   die area                                  57,485 um2     57,485 um2
   ========================================= ============== =================

The IR figures of the project's check rose from run 5 because the layout
changed (more repair buffers under the 200 ps data limit, a new clock
tree), not its method. :doc:`r09_ir` explains why it differs from the
sign-off's figure.

Hand-off views
--------------

``make views`` wrote the GDS (with a note that the SRAM cells hold their
outlines alone), the LEF abstract (399 pins, supply on 38 VDD and 37 VSS
M9 straps), Liberty models at the slow and fast corners, the scan-inserted
netlist (113,557 instances, fill and taps left out), the scan chain table,
SPEF and the SDC of both modes. The platform's extraction rules hold one
process model, so the maximum and minimum SPEF are the same extraction. The
scan chain table begins::

   chain  clock     length  inversions  scan_in      scan_out     scan_en      shift_MHz
   0      clk       1044    1086        scan_in[0]   scan_out[0]  active high  100
   15     lite_clk  1276    1276        scan_in[15]  scan_out[15] active high  100

The session that wrote the fast Liberty model, which times without input
driving cells and with the flow's own extraction, reported a hold WNS of
-0.7 ps inside the block. The sign-off's hold at FF on the same layout is
+4.6 ps, and the model's port arcs matched the block's own port timing
within 0.27 ps, so the figure was not pursued.

Release
-------

``signoff run signoff/crozon.toml --release`` then ran on the same checkout,
against the figures that the first run had recorded.

It took 51 minutes, compared every figure with the ones just recorded, and
passed with nothing open (``report.json`` gives ``"release": true``)::

   N/A   rebuilt       no [[rebuilt]] view is listed
   N/A   frozen        the configuration freezes nothing
   PASS  lock          2 of 2 items passed
   N/A   antenna       the kit has no antenna rules
   PASS  placement     4 of 4 items passed
   PASS  size          2 of 2 items passed
   PASS  structure     7 of 7 items passed
   PASS  design        14 of 14 items passed
   PASS  grid          7 of 7 items passed
   PASS  crossings     4 of 4 items passed
   PASS  lvs           7 of 7 items passed
   PASS  equiv         6 of 6 items passed
   PASS  coverage      3 of 3 items passed
   PASS  parasitics    3 of 3 items passed
   PASS  electrical    13 of 13 items passed
   PASS  slack         36 of 36 items passed
   PASS  corners       11 of 11 items passed
   PASS  rtl           7 of 7 items passed
   PASS  macros        11 of 11 items passed
   PASS  routing       6 of 6 items passed
   PASS  exceptions    3 of 3 items passed
   PASS  constrained   19 of 19 items passed
   PASS  clocks        16 of 16 items passed
   PASS  sdc           21 of 21 items passed
   PASS  power         4 of 4 items passed
   PASS  bench         16 of 16 items passed
   PASS  ir            2 of 2 items passed
   PASS  gatesim       24 of 24 items passed
   PASS  drc           3 of 3 items passed
   PASS  mutants       2 of 2 items passed
   N/A   levels        no macro is a hardened block with a gds and no netlist
   PASS  goals         4 of 4 items passed
   N/A   faults        no [[fault]] is listed for this run
   PASS  record        19 of 19 items passed
   SIGNOFF PASS crozon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant check named the three control survivors that ``tb/README.rst``
lists (96, 104 and 109).

Not checked
-----------

- The deck ran on a sample of 116 of the die's 576 windows, as the
  sign-off draws it.
- The SRAMs are black boxes in DRC and LVS, and their timing views are
  typical only, so paths through them are estimates.
- Three control mutants survive (``tb/README.rst``).
- The LEF and Liberty views were read back alone, not used in a chip-level
  layout.
