Run 8: hand-off views and their read-back
=========================================

The hand-off views were written from the routed database of run 5
(``build/crozon/final.odb``, whose DEF is the one that run 5 signed off) by
``make views``, and each was read back into a fresh session of the
place-and-route tool by ``make views-check``. You run both with ``OUT`` at
your build folder, and the views land in ``$(OUT)/views``. The views were
written into a separate build folder whose ``final.*`` files were links to
those of ``build/crozon``, with two threads. ``make views`` took 46 s from
empty and 1.7 s when nothing had changed, and ``make views-check`` took
27 s.

::

   views: 11 files in .../views
   READBACK_LEF PASS crozon 239.76 x 239.76 um, 397 signal pins on M3 at the south edge, VDD and VSS on M9 (38 and 37 shapes), obstructions on 13 layers
   READBACK_NETLIST PASS slow func: setup WNS 7.3 ps, TNS 0.0 ps; hold WNS 18.4 ps, TNS 0.0 ps
   READBACK_NETLIST PASS slow shift: setup WNS 1783.0 ps, TNS 0.0 ps; hold WNS -49.9 ps, TNS -49.9 ps
   READBACK_LIBERTY PASS slow: 772 port checks (18 without paths on both sides), setup within 0.98 ps (m_axis_tuser[17]), hold within 0.49 ps (m_axis_tuser[16]), against 2 ps allowed
   READBACK_NETLIST PASS fast func: setup WNS 80.0 ps, TNS 0.0 ps; hold WNS 6.8 ps, TNS 0.0 ps
   READBACK_NETLIST PASS fast shift: setup WNS 1869.1 ps, TNS 0.0 ps; hold WNS -27.2 ps, TNS -27.2 ps
   READBACK_LIBERTY PASS fast: 772 port checks (18 without paths on both sides), setup within 0.61 ps (scan_out[15]), hold within 0.22 ps (s_axil_rdata[9]), against 2 ps allowed
   VIEWS_CHECK PASS 3 read-backs

Views
-----

.. table:: Views of ``crozon``

   ========================== ========= =================================================================
   file                       size      contents
   ========================== ========= =================================================================
   ``crozon.gds``             143.0 MB  the merged GDS of the final stage, copied
   ``crozon_gds.txt``         1 kB      what the GDS holds for the SRAMs, read from it
   ``crozon.lef``             67 kB     abstract, 239.76 um square, 397 signal pins and 2 supply pins
   ``crozon_slow.lib``        1.1 MB    functional timing model at SS with the maximum RC SPEF
   ``crozon_fast.lib``        1.1 MB    functional timing model at FF with the minimum RC SPEF
   ``crozon.v``               13.7 MB   scan-inserted netlist, 107,341 instances
   ``crozon_scan_chains.txt`` 1.5 kB    scan chain table
   ``crozon_max.spef``        152.5 MB  parasitics of 117,812 nets, maximum RC corner
   ``crozon_min.spef``        152.5 MB  parasitics of 117,812 nets, minimum RC corner
   ``crozon_func.sdc``        4 kB      copy of ``constraints/func.sdc``
   ``crozon_shift.sdc``       3.5 kB    copy of ``constraints/shift.sdc``
   ========================== ========= =================================================================

The kit has no layout of its SRAM macros, and the GDS merge draws each one
from its LEF. Read from the GDS, each SRAM cell holds its outline on 235/0,
its LEF pins on the M4 pin datatype (742 shapes in ``fakeram7_256x256``,
194 in ``fakeram7_128x64``) and their labels on 40/2, and nothing on a
drawn layer. The 10 and 2 placements must be replaced by the memories' real
layout in a chip GDS.

The LEF abstract blocks every layer in use over the whole die, from the
threshold implants to M9. Its signal pins are the layout's M3 pins on the
south edge. The database has no supply pins, because the grid is fed from
bumps, so the abstract script adds a VDD pin on the 38 VDD straps of M9 and
a VSS pin on the 37 VSS straps, in its own session only.

Each Liberty model was written in a session that had only its own corner
loaded, from ``func.sdc`` without its two ``set_driving_cell`` lines. That
copy is made at build time in ``$(OUT)/handoff``. Each model has 191 setup
and 191 hold arcs, 392 clock-to-output arcs, 8 combinational arcs (from
``rst_n`` to ``s_axis_tready`` and from ``lite_rst_n`` to the three
AXI4-Lite ready outputs that it gates) and the clock tree delays of both
clocks. Over the table's clock slews, the clock tree delay of ``clk`` runs
from 234 to 390 ps at SS and from 150 to 241 ps at FF. No port path passes an SRAM pin. The minimum period and
the clock tree figures rest partly on the SRAMs' abstract, typical-only
Liberty, so they are estimates, as the head of each model states.

The netlist leaves out the 118,252 fill, decap and tap cells, which have no
Liberty. The GDS and the DEF keep them. The chain table comes from the same
trace as the scan shift check, with each chain's clock traced from its last
flop's clock pin back to a port and compared with its first flop's.

.. table:: Scan chains (excerpt of ``crozon_scan_chains.txt``)

   ===== ========== ====== =========== ============ ============= ============= =========
   chain clock      length inversions  scan in      scan out      scan_en       shift
   ===== ========== ====== =========== ============ ============= ============= =========
   0     clk        1044   1080        scan_in[0]   scan_out[0]   active high   100 MHz
   1     clk        1044   1070        scan_in[1]   scan_out[1]   active high   100 MHz
   14    clk        1044   1074        scan_in[14]  scan_out[14]  active high   100 MHz
   15    lite_clk   1276   1276        scan_in[15]  scan_out[15]  active high   100 MHz
   ===== ========== ====== =========== ============ ============= ============= =========

Every chain has an even number of inversions, so the data that leaves a
chain has the polarity it entered with. ``scan_en`` reaches 16,943 SE pins
(16,936 scan flops and 7 clock gates) without an inversion.

Parasitics
----------

The platform's extraction rules hold one process model, so the maximum and
minimum RC corners are the same extraction, as they are in the sign-off,
whose SS, TT and FF files are identical. The script stops if the rules ever
hold more than one model. The views were extracted by the place-and-route
tool with those rules and the kit's via resistances, which the database
holds. They equal the final stage's ``final.spef`` to rounding.

Against the sign-off's own extraction of run 5 (OpenRCX on the same layout
and rules), the views give 8.0% more capacitance in all (188.1 pF against
174.2 pF), and 16.5% more on average per net over 0.1 fF. The timing effect
is small. With the netlist and the same timer, the sign-off's SPEF gives a
setup WNS of 8.4 ps at SS and a hold WNS of 6.6 ps at FF, against 7.3 ps
and 6.8 ps with the views. The sign-off's own timer reads +19.2 ps at SS,
so most of the gap to it lies between the two timers, which was not
pursued.

Liberty against the block
-------------------------

For each corner, the netlist view with its SPEF was timed in one session
and a netlist that holds only the model cell in another, both with the
model's constraints. In both, the input and output delays count from the
clock ports, since a model cannot hold the registers that the mean clock
arrival refers to. Every port that is not a clock was compared on its worst
setup and worst hold slack, and the check fails where the two differ by
more than 2 ps or where one side has a path and the other has none.

.. table:: Largest difference between the model and the block at the ports

   ====== ============= =========== =========== ================
   corner port checks   setup       hold        without paths
   ====== ============= =========== =========== ================
   slow   772           0.98 ps     0.49 ps     18
   fast   772           0.61 ps     0.22 ps     18
   ====== ============= =========== =========== ================

The 18 checks without paths belong to nine ports, on both sides:
``scan_en`` (held by case analysis), the unread address bits
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``, and the constant
responses ``s_axil_bresp`` and ``s_axil_rresp``. The models must be timed
with the derates of the block's SDC. In a trial with the derates removed
from the model's session, its outputs differed from the block by up to
33 ps at SS (``s_axil_rdata[20]``) and its inputs by up to 6 ps.

The check was seen to fail on a bad input. With the fast model read against
the block at SS (``make views-check VIEWS_LIB_slow=.../crozon_fast.lib``)
it reported:

::

   readback_liberty: slow: 772 port checks (18 without paths on both sides), setup within 312.82 ps (s_axil_rdata[20]), hold within 251.31 ps (s_axil_rdata[20])
   READBACK_LIBERTY FAIL 768 port checks differ by more than 2 ps or are timed on one side only: irq setup slack 624.8 ps in the view, 367.3 ps in the block; ...
   VIEWS_CHECK FAIL readback-slow

The other read-backs were also seen to fail once. The LEF read-back failed
on the abstract that ``write_abstract_lef`` writes without
``-bloat_occupied_layers`` (supply pins on M1 to M9 and the vias), the
netlist read-back on a SPEF cut after its first 1,000 nets
(``116415 loaded nets have no parasitics``), the port timing on a missing
SPEF, and the constraint copy for the models on an SDC without any
``set_driving_cell`` line.

Hold at FF in the model's session and in the sign-off
-----------------------------------------------------

On the release layout, the session that writes the fast model reads a hold
WNS of -0.70 ps, and the sign-off reads +4.55 ps at FF. The two figures
belong to different paths:

.. table:: Worst hold path at FF

   =============== ======== ===================================== ==========================================
   session         slack    start                                 end
   =============== ======== ===================================== ==========================================
   fast model      -0.70 ps ``rst_n`` (input port)                ``s_axis_tready`` (output port)
   sign-off        +4.55 ps ``u_buffer.read_data[1909]$_DFF_P_``  ``u_buffer.read_data[1974]$_DFF_P_/SI``
   =============== ======== ===================================== ==========================================

The first is the feedthrough from ``rst_n`` to ``s_axis_tready``, which the
sign-off reads at +37.20 ps. The second is a scan link between two frame
buffer read registers, which the model's session reads at +5.49 ps.

To find what moves them, the layout was timed at FF in one session a step,
each step taking one more of the sign-off's settings. Steps 0 to 6 use the
place-and-route tool's timer and step 7 uses OpenROAD's, as the sign-off
does. Both sessions load one corner, read one extraction without
``-corner`` (the rules hold one model), propagate the clocks, keep CRPR on
and take the derates and uncertainties of ``func.sdc``, so none of these is
a step.

.. table:: Hold slack at FF, one setting changed a step

   ==== ================================================================= ======== =========== =========
   step setting taken from the sign-off                                   WNS (ps) feedthrough scan link
   ==== ================================================================= ======== =========== =========
   0    none (the model's session: its SPEF read before                   -0.70    -0.70       5.49
        ``func_model.sdc``)
   1    ``func.sdc`` with its ``set_driving_cell`` lines                  1.65     1.65        5.49
   2    the SPEF read again after the SDC                                 1.65     1.65        5.49
   3    the sign-off's libraries (RVT added, clock gate arcs without      1.65     1.65        5.49
        their ``when``)
   4    the sign-off's extraction (OpenRCX with its via resistances)      0.91     0.91        4.57
   5    on-chip-variation analysis set in the session                     0.91     0.91        4.57
   6    the DEF read in place of the database                             0.91     0.91        4.57
   7    OpenROAD's timer, with its recovery, removal and clock gating     4.55     37.20       4.55
        checks on
   ==== ================================================================= ======== =========== =========

Step 7 gives the sign-off's figures exactly, with the same worst path and
the same setup WNS (113.24 ps). Step 0 in OpenROAD's timer reads 4.48 ps
(``scan_in[15]`` to ``u_registers.descriptor_words[770]$_SDFFE_PP0P_/SI``),
with 34.29 ps on the feedthrough and 5.47 ps on the scan link.

Three settings move the figures:

- The model's SDC has no driving cells, so ``rst_n`` switches with an ideal
  edge. With the drivers, the feedthrough is 3.4 ps longer and the clock
  port's driver widens the spread at its reference register by 1.0 ps, which
  nets 2.35 ps. Without them, two input paths also read 4.5 ps
  (``s_axis_tdata[61]`` and ``scan_in[15]``), and with them 7.6 ps or more.
- The sign-off's own extraction takes 0.74 ps off the feedthrough and 0.92 ps
  off the scan link.
- The timer accounts for 36.3 ps on the feedthrough and 0.02 ps on the scan
  link. Both ends of the feedthrough refer to the clock pin of one register,
  the one nearest the mean arrival. The place-and-route tool's timer launches
  ``rst_n`` at that pin's early arrival and checks ``s_axis_tready`` at its
  late arrival with no reconvergence credit, so the path pays 35 ps of
  derate on a clock path that both ends share. OpenROAD takes the early
  arrival at both ends. The two timers pick different registers near the
  mean, whose early arrivals differ by under 1 ps.

::

   step 0, place-and-route tool
                   0.00  222.36 ^ input external delay
          14.04    0.56  264.64 ^ s_axis_tready (out)
          22.68    2.55  257.34 ^ g_demapper[0].u_lane.odd_distances.fraction6[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   8.00  265.34   clock uncertainty
                   0.00  265.34   clock reconvergence pessimism
                          -0.70   slack (VIOLATED)
   step 7, OpenROAD
                   0.00  227.41 ^ input external delay
          13.89    0.56  272.61 ^ s_axis_tready (out)
          19.86    1.91  227.41 ^ u_estimator.angle.iteration[8].y_out[9]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   8.00  235.41   clock uncertainty
                   0.00  235.41   clock reconvergence pessimism
                          37.20   slack (MET)

For chip integration the sign-off's +4.55 ps is the hold figure of the
block. It comes from the sign-off's extraction and timer, and the
place-and-route tool's timer agrees with it within 0.02 ps on the same path
once it has the same settings. The -0.70 ps is no margin inside the block.
It is the block-level reading of the feedthrough under the port budgets, in
which both outside registers are clocked at one reference register. That
clock pin has one arrival, so the 35 ps between its early and late readings
cannot occur on this path. The fast model carries the feedthrough as a
combinational arc of about 40 ps, which the top times between its own
registers with its own clock arrivals, so neither -0.70 nor +37.20 ps
carries over to the chip. The model's arcs are not affected, because the
read-back compares them with the block in the same timer. Note that the
hand-off SPEF reads the scan link 0.9 ps better than the sign-off's
extraction, so a flat timing that reads the block with it will show about
5.5 ps on that path where the sign-off shows 4.6 ps.

Each step was one session of the place-and-route tool (``$(PNR)``) or, in
step 7, of ``openroad``, on ``build/crozon/final.odb`` or, from step 6, on
``final.def``. The SPEF was the hand-off's ``crozon_min.spef`` up to step 3
and the release sign-off run's own ``parasitics/FF.spef`` from step 4.
Each session ran these commands, with step 5 adding
``set_operating_conditions -analysis_type on_chip_variation`` and step 7 the
sign-off's three analysis switches. The sessions took 4 to 6 s, and the one
in OpenROAD two and a half minutes.

::

   read_liberty (FF views); read_db build/crozon/final.odb
   read_spef $SPEF; set ::clock_tree_built 1; read_sdc $SDC; set_propagated_clock [all_clocks]
   read_spef $SPEF                                      (from step 2)
   report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
   report_checks -path_delay min -to [get_ports s_axis_tready] -format full_clock_expanded

Constraints
-----------

The SDC views copy the constraint files of the checkout at build time. When
these views were written, the checkout's constraints held changes that were
not yet committed: transition limits in both modes, and ``scan_en`` left
free in shift mode with an input delay of 0 to 4 ns. The functional
figures are the same with the committed files. In shift mode, the committed
file holds ``scan_en`` at 1 and gives a hold WNS of +15.6 ps at SS and
+6.7 ps at FF. The new one times ``scan_en`` itself, and its path from the
port straight to ``u_buffer.read_data[467]/SE`` misses hold by 49.9 ps at
SS and 27.2 ps at FF on this layout, which was built before the change.

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_buffer.read_data[467]$_DFF_P_
    360.7  360.7   clock network delay (propagated)
     16.8  377.5 v scan_en (in)
      5.1  382.5 v u_buffer.read_data[467]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    415.7  415.7   clock network delay (propagated)
    -49.9   slack (VIOLATED)

The read-back judges that the views load and time, not their slack, so it
passes with this figure, and the sign-off's slack check must judge it once
the layout is rebuilt with the new constraints.

The SDC views source the sign-off's procedures in ``/opt/signoff/sdc.tcl`` for
the mean clock arrival, so a reader needs that file.

Not checked
-----------

- The GDS was copied and read only for its SRAM cells. Its DRC and LVS are
  those of run 5, with 570 M4.S.2 markers open.
- No top-level layout was placed or routed with the LEF abstract. Whether a
  router reaches the M3 pins inside the M3 obstruction was not tried.
- The models were compared at the block's own load (4 fF) and with ideal
  input slews. The rest of their tables, the clock tree delays, the minimum
  period and the pulse widths were not compared. There is no model of the
  shift mode.
- The hold steps above did not load both corners in one session, and did not
  time the feedthrough at a top. The clock gating, recovery and removal
  checks could not be set in the place-and-route tool's timer, so they
  change with the timer in step 7. The block has no asynchronous reset.
- The models were read by the place-and-route tool. OpenROAD's ``sta`` read
  both and linked them without an error in a single trial outside ``make``.
- The netlist view was neither simulated nor proved equivalent here. The
  scan table was not simulated here, as the scan shift check does that on
  the database.
