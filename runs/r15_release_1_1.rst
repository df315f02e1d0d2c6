Run 15: release 1.1
===================

Commit 3ac10dd was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and a new, empty ``HOME``, and built by::

   make signoff ECO_SIGNOFF_ARGS=--release

The flow rebuilt release 1.0's block from RTL to GDS in about three
minutes, and ``synth.v`` and ``final.def`` came out identical to release
1.0's (run 13). The ECO stage then patched that database in about one
minute, with the same figures as in run 14 (86 cells added, 78 removed, 0
resized, 0 moved, 245 nets routed again), and the ECO's ``final.def`` was
identical to run 14's. The two whole sign-offs ran one after the other, each
beside the project's own checks on its own layout.

``signoff run signoff/crozon.toml -j 4`` took 65 minutes and passed, with
its record check against ``runs/signoff.csv``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crozon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/crozon_bypass.toml -j 4 --release`` then applied the
release bars to release 1.1 and passed with nothing open
(``report.json`` gives ``"release": true``). This run is both the whole
sign-off of ``crozon_bypass`` that ``make signoff`` gives and the release
run::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crozon_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks, views and pages of each layout, beside its run::

   release 1.0 (build/crozon)
   XCHECK PASS no unknown control output in 200 cycles after reset
   SCAN_SHIFT PASS 16 chains shifted over 2568 cycles
   SLVT_SHARE PASS 10.6% SLVT (12075 of 113545 cells), limit 32%
   UTILIZATION PASS start 53.7% of the core less the macros (target 54% +- 2), layout 60.6% (81.2% of the whole core)
   CLOCK_SLEW PASS 109212 clock tree pins within their slew limit in 6 corners and modes
   SKEW_LATENCY PASS 6 clocks and corners measured
   IR_125 PASS VDD 1.27%, VSS 1.32% at 1.25 times peak, limit 3.0%
   BIST_NETLIST PASS 37 runs on build/crozon/final.v
   OWN_CHECKS PASS 8 checks
   VIEWS_CHECK PASS 3 read-backs
   pin_order_page: PASS 397 pins written to doc/pin_order.rst
   bump_map_page: PASS 25 bumps and 400 supply points written to doc/bump_map.rst

   release 1.1 (build/crozon_bypass)
   SCAN_SHIFT PASS 16 chains shifted over 2568 cycles
   SLVT_SHARE PASS 10.6% SLVT (12078 of 113553 cells), limit 32%
   CLOCK_SLEW PASS 109242 clock tree pins within their slew limit in 6 corners and modes
   IR_125 PASS VDD 1.27%, VSS 1.32% at 1.25 times peak, limit 3.0%
   BIST_NETLIST PASS 37 runs on build/crozon_bypass/final.v
   OWN_CHECKS PASS 8 checks
   READBACK_LIBERTY PASS slow: 772 port checks (18 without paths on both sides), setup within 0.92 ps (scan_out[1]), hold within 0.49 ps (s_axil_rdata[31]), against 2 ps allowed
   READBACK_LIBERTY PASS fast: 772 port checks (18 without paths on both sides), setup within 0.61 ps (s_axil_rdata[30]), hold within 0.27 ps (m_axis_tuser[7]), against 2 ps allowed
   VIEWS_CHECK PASS 3 read-backs
   equiv: Verdict: EQUIVALENT (exit 0)
   make signoff: every step passed

The generated pages came out unchanged (the clone's ``git status`` was
empty afterwards). The whole ``make signoff`` took 147 minutes.

Figures
-------

.. table:: Release figures, 1.0 against 1.1

   ========================================= ================ ================
   figure                                    release 1.0      release 1.1
   ========================================= ================ ================
   setup, func SS                            +16.5 ps         +16.6 ps
   setup, shift SS                           +1,845 ps        +1,845 ps
   hold, worst (FF)                          +4.6 ps          +4.6 ps
   power at peak (estimate)                  175.6 mW         175.6 mW
   static IR at peak (sign-off, estimate)    1.30%            1.30%
   static IR at 1.25 x peak (own, estimate)  1.27%, 1.32%     1.27%, 1.32%
   registers                                 16,936           16,941
   placed cells                              113,545          113,553
   cells added, removed, resized, moved      --               86, 78, 0, 0
   nets rerouted                             --               429
   scan chains, clk                          15 x 1,044       10 x 1,044, 5 x 1,045
   mutants, all and control                  30/30, 17/20     30/30, 17/20
   ========================================= ================ ================

The commits after 3ac10dd add this record, the README, and the ``views``
target's dependency on the ECO's views (which ``make signoff`` built
already through ``eco-views``); none changes an input of either layout or
of either sign-off.

Not checked
-----------

- DRC ran on the sign-off's draw of 116 windows here; run 14 adds two more
  draws on the same layout (239 of 576 windows in all).
- The SRAMs are black boxes in DRC and LVS, and their timing views are
  typical only, so paths through them are estimates.
- Three control mutants survive (``tb/README.rst``), and three hand mutants
  of the patch change nothing at the ports (run 14).
