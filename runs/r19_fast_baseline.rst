Run 19: release 1.2 timed at 1.1 GHz
=====================================

Before any work on the speed grade, release 1.2's final layout (run 18,
``final.def`` 289cf37b) was timed with the grade's clocks: ``clk`` at
909 ps and ``lite_clk`` at 1,818 ps, the same uncertainty, derates and
port budgets in picoseconds (``constraints/crozon_fast/func.sdc``). The
sign-off's timing checks ran on that layout with::

   signoff run signoff/crozon_fast.toml -D layout=build/crozon_low_power \
       --only slack,clocks --out build/analysis/baseline_signoff -j 4

::

   FAIL  slack        34 of 36 items passed, 724 s
           fail setup/func/SS: -0.076051 ns (at least 0), rst_n to u_output.g_entry[7].u_entry_gate.u_cell/ENA; 820 of 36685 endpoints miss, by 17.67 ns in all
           fail output_setup/func/SS: -0.029567 ns (at least 0), rst_n to s_axis_tready; 1 of 196 endpoints miss, by 0.02957 ns in all

Hold at both corners, shift mode and every clock check passed. Setup at SS
is the whole gap.

Where the time goes
-------------------

``scripts/path_classes.tcl`` times the same database and SPEF at SS in the
layout's own timer, lists every failing endpoint with its worst path, and
sorts them by unit (the endpoint's top-level instance) and path class. The
rules are taken in order: ``rst_n`` to ``s_axis_tready``, clock-gate
enables, other port paths, macro pins, scan links, the demapper lanes, the
estimator's arctangent and the derotators' interpolation registers, the
rest of the derotators. That timer finds 958 failing endpoints where the
sign-off finds 820, because it credits no common clock path on port paths
(below), and its worst slacks otherwise agree with the sign-off's within
1 ps.

.. table:: Failing setup endpoints of release 1.2 at 909 ps, SS

   ================================ ================== ======= ============
   path class                       unit               ends    worst (ps)
   ================================ ================== ======= ============
   demapper chain                   ``g_demapper``     670     -73.5
   arctangent and interpolation     ``u_estimator``    50      -60.8
   arctangent and interpolation     ``g_derotator``    11      -43.5
   derotator and sine and cosine    ``g_derotator``    64      -44.3
   clock-gate enables (from rst_n)  ``u_output``       10      -75.3
   clock-gate enables (from rst_n)  ``u_buffer``       18      -40.3
   clock-gate enables (from rst_n)  others            3       -30.3
   port paths (rst_n to registers)  ``u_output``       14      -35.8
   port paths (rst_n to registers)  ``u_control``      22      -36.0
   port paths (rst_n to registers)  ``u_buffer``       18      -28.6
   port paths (rst_n to registers)  others            18      -44.0
   port paths (lite_rst_n to ready) port               3       -10.2
   ``rst_n`` to ``s_axis_tready``   port               1       -89.4
   other logic                      ``u_detector``     15      -47.2
   other logic                      ``u_estimator``    17      -46.1
   other logic                      ``u_buffer``       22      -20.0
   other logic                      ``u_control``      2       -16.5
   macro read and write             any                0       --
   scan links                       any                0       --
   ================================ ================== ======= ============

The worst path of each class, read stage by stage (ps). The launch clock is
the late arrival at the launching register's clock pin, or for a port the
reference register's arrival plus the input delay. Cells include the clock
to output. The derate column is the slack gained when the same path is
timed without derates.

.. table:: Worst path of each class at 909 ps, SS

   ============================= ====== ====== ===== ======= ====== ====== ======= ======
   class                         launch cells  wire  capture common stages slack   derate
   ============================= ====== ====== ===== ======= ====== ====== ======= ======
   demapper chain                429.1  886.6  6.9   369.4   18.2   22     -73.5   69.6
   arctangent (``angle``)        426.9  902.3  8.6   368.7   51.5   29     -60.8   46.9
   other logic (``u_detector``)  430.9  889.8  2.3   370.1   52.2   25     -47.2   47.1
   derotator, sine and cosine    429.6  895.7  4.5   367.9   53.6   26     -44.3   46.4
   clock-gate enable from rst_n  834.7  329.7  28.7  291.8   0      12     -75.3   53.1
   rst_n to a register           834.7  393.3  44.8  372.7   0      18     -44.0   61.2
   rst_n to s_axis_tready        835.3  99.9   4.6   371.3   0      4      -89.4   45.3
   ============================= ====== ====== ===== ======= ====== ====== ======= ======

What the table says:

- Logic depth is not the cause. Without derates every register path but
  the arctangent's is within 4 ps of meeting, and the demapper's worst
  stands at -3.9 ps. Its path is 22 cells, mostly LVT ``FAx1`` full adders
  in a ripple chain of 45 ps each, from synthesis at 1.0 GHz. The
  arctangent's is 29 cells, half of them SLVT already. No RTL change is
  called for, and threshold voltage, sizing and a netlist built for the
  grade's clock are the levers (8.3% SLVT against 32% allowed).
- The derate costs 45 to 70 ps a path: 5% of about 890 ps of data path is
  45 ps, and the demapper's launch (derotator gate) and capture (demapper
  lane gate) share only 182 ps of a 429 ps tree, so the rest pays 5% on
  both sides. The other register paths stay behind one gate, with about
  520 ps of common path.
- The clock tree reaches the registers at 401 ps (SS mean), with up to 12
  levels: the gated subtrees take 4 levels behind their gates, and the
  ungated branches are padded to match. The macro leads add only two
  delay buffers (45 ps).
- ``rst_n`` to ``s_axis_tready`` takes 104.5 ps through four cells, 58.6 ps
  of them in an ``HB1xp67`` delay cell that hold repair made of the output
  buffer. The layout's timer counts the path from the reference register's
  late clock at launch (435.3 ps) and its early clock at capture
  (371.3 ps) with no common-path credit, which asks about 43 ps of hold at
  FF that the sign-off does not. The sign-off credits the whole reference
  latency on both ends and finds -29.6 ps at 909 ps (+61.4 ps at 1.0 GHz),
  so the path itself must come down to about 75 ps.
- The ``rst_n`` paths to registers and clock-gate enables cross the die
  through a buffer tree of 12 to 18 cells (330 to 390 ps), with a delay
  cell in it where hold repair served a short branch.

Worst path of the demapper lane, from the sign-off's report (ps, SS)::

   429.1  g_derotator[0].u_lane.out_symbol[23]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
   503.1  .../QN (SDFHx2_ASAP7_75t_SL)
   547.6  hold37554/Y (HB1xp67_ASAP7_75t_L)
   ...    11 x FAx1_ASAP7_75t_L, 36 to 53 ps each
   1322.6 g_demapper[0].u_lane.polar.stage1[14]$_DFF_P_/D
          capture 1278.4, uncertainty -30.0, common path +18.2, setup -17.5
          slack -73.5

The fixes are chosen from these findings in run 20.

Not checked here: power, IR and the layout checks, which do not change with
the clock on an unchanged layout.
