Run 16: the low-power derivative
================================

The derivative ``crozon_low_power`` is release 1.1 with 44 clock gates
added by ``low_power/rtl.patch`` (:doc:`../doc/power`). It was built from
synthesis to GDS on release 1.0's outline, pins, pin order and bump map
with ``make lp-finish``, and signed off with::

   signoff run signoff/crozon_low_power.toml -j 4

The run took 72 minutes and passed every check but ``record``, which found
no row for the derivative in ``runs/signoff.csv``. The rows were then
written by a run of the checks that give the recorded figures with
``--record`` and committed.

.. image:: r16_layout.png
   :width: 300
   :alt: Layout of crozon_low_power

What the layout needed
----------------------

The first layouts of the derivative, with the released settings alone,
showed three faults, each fixed in ``flow/crozon_low_power`` with its
reason:

- The wrapper's gate cell (ICGx2) drove a macro's clock pin with an edge of
  up to 158 ps at SS, against the 60 ps limit on clock paths. Each macro's
  own gate is swapped to ICGx8DC in the floorplan and placed on the free
  site nearest the macro's clock pin, and the clock-tree stage puts the
  gate's clock pin on the macro tree in place of the macro's.
- Placement left register-group gates 60 to 90 um from their registers,
  next to the logic of their enables. The tree builder then delayed every
  other branch to match their subtrees: the ``clk`` insertion rose to 488 ps
  against 393 ps in release 1.0, and setup missed by 27 ps at
  ``s_axis_tready``. Gates that stand more than 20 um from the middle of
  their registers are now moved there before the tree is built (this run
  moved 33, by 20 to 99 um).
- With tree cells up to 50 um apart, the subtree of one read-register gate,
  whose registers lie in two groups, reached 60.1 ps at SS; at 45 um the
  worst tree pin is 53.5 ps. Channel B's corners, held at 40% in release
  1.0, ended one track over at the foot of column 4 and are held at 35%.

The macro leads stand as in release 1.0. The clock-tree stage delayed the
register tree by two buffers, after which every frame-buffer and track
macro leads its input registers by 95 to 120 ps at SS and 49 to 62 ps at
FF in the stage's report, measured at the macro pin behind its gate. The
slot-sum macro stays on the phase detector's gated clock, and a query of
the final layout found it trailing its registers by 8 ps at SS and 4 ps at
FF (release 1.0: 3 and 1 ps); hold at its inputs is repaired with delay
cells. Hold in front of every macro input is +21.0 ps
at FF in the flow's final report, with 83 delay cells and 88 buffers there.

Sign-off
--------

::

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for crozon_low_power: run once with --record, and commit it
   figures: ... synth_cells=88193 die_area_um2=57485 cell_area_um2=16168 power_mw=135.65
            setup_slack_ns=0.014949 hold_slack_ns=0.005495 ...

``frozen`` compared the ports, pins, pin order and outline with release
1.0's ``final.def``, so the derivative takes the released block's place
with the same LEF pins. The project's own checks passed on the derivative's
layout (``make lp-checks``)::

   XCHECK PASS no unknown control output in 200 cycles after reset   (RTL, synthesized and final netlists)
   SCAN_SHIFT PASS 16 chains shifted over 2568 cycles
   SLVT_SHARE PASS 8.3% SLVT (9434 of 113034 cells), limit 32%
   UTILIZATION PASS start 52.3% of the core less the macros (target 54% +- 2), layout 60.4% (81.1% of the whole core)
   CLOCK_SLEW PASS 114462 clock tree pins within their slew limit in 6 corners and modes
   SKEW_LATENCY PASS 6 clocks and corners measured
   IR_125 PASS VDD 1.01%, VSS 1.23% at 1.25 times peak, limit 3.0%
   BIST_NETLIST PASS 37 runs on build/crozon_low_power/final.v

``make lp-lockstep`` ran release 1.1 and the derivative side by side in 11
of the 12 bench runs and compared every output on every cycle: 611,778
cycles, no mismatch. The run ``bist_faults`` is skipped there, because its
SRAM fault model picks the faulty macro by a part of its path, which the
macros of both copies share; it passes on the derivative in the sign-off's
bench and gate-level runs. With release 1.0's RTL in place of release
1.1's, the lockstep's bypass run failed at the first bypassed beat, as it
must.

Before and after
----------------

.. table:: Release 1.1 (run 15) against the derivative (run 16)

   ============================== ================ ====================
   figure                         release 1.1      ``crozon_low_power``
   ============================== ================ ====================
   power at peak (estimate)       175.6 mW         135.6 mW (goal 145)
   setup slack at SS              +16.6 ps         +14.9 ps
   hold slack at FF               +4.6 ps          +5.5 ps
   hold slack at SS               +21.5 ps         +19.3 ps
   cells after synthesis          92,510           88,193
   cells after layout             113,553          113,034
   cell area                      16,225 um2       16,168 um2
   SLVT share                     10.6%            8.3%
   clock gates                    7                51
   flops behind a gate            42.1%            80.7%
   IR at 1.25 x peak (own check)  1.27% / 1.32%    1.01% / 1.23%
   ============================== ================ ====================

The worst setup path runs from ``rst_n`` to the enable of an output-store
gate (+14.9 ps at SS), and the worst hold path is a scan link into a
frame-buffer read register (+5.5 ps at FF). Synthesis gives fewer cells
because the gated groups lose their load multiplexers.

Not checked
-----------

- The power figures rest on the SRAM views' clock-edge energy, which may
  not hold for the real memories (:doc:`../doc/power`).
- Whether the sign-off's DRC windows covered the 51 gates was not traced.
- The lockstep leaves out ``bist_faults``, as above.
