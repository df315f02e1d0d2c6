Run 2: first synthesis and placement
====================================

The first whole synthesis at five lanes, with the smaller demapper, gave
92,590 cells, 16,936 of them registers, and 41,304 um2 of cell area. The
synthesis estimate missed the clock by 3 ps on the port-to-port path from
``rst_n`` to ``s_axis_tready``, which the two 400 ps port budgets leave
170 ps for.

The outline was sized so that the standard cells fill 54% of the core less
the macro footprints. The die is 239.76 um square, the three channels are
25.92, 25.92 and 17.35 um wide and the south strip is 67.44 um high. All
16,936 flops were swapped for scan flops after the floorplan and stitched
into 16 chains after the first global placement: chains 0 to 14 on ``clk``
with 1,044 flops each and chain 15 on ``lite_clk`` with 1,276.

::

   place: WNS -3.0 ps, TNS -3.0 ps
   place: 104780 cells, 9.4% SLVT
   g_demapper[0].u_lane.corr_i11[12]$_DFF_P_/D  946.2  949.2  -3.0 (VIOLATED)

The worst path is the demapper's last stage (``A`` and ``B`` from the weight
sums), within the 50 ps that the trial allows. The early sign-off on the
placed DEF passed lock, placement (taps), sdc, constrained and exceptions.
The equivalence check of the placed netlist against the RTL was run in this
run's flow and is recorded with the continuous integration results.
