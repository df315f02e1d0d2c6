Run 23: STATUS bit 11 on the metal layers
=========================================

``crozon_fast_metal`` adds ``STATUS`` bit 11 (:doc:`../doc/interface`,
Bypass status) to the spare-cell base of run 22 by reconnecting spare
cells on the metal and via layers alone. ``make metal-finish`` takes the
patched RTL's netlist, finds the change on the base's own nets, maps it to
the spares' masters, reconnects the nearest free spares, routes only the
touched nets again and writes the database, DEF, netlist, SPEF and GDS.

.. image:: r23_layout.png
   :width: 300
   :alt: Layout of crozon_fast_metal

Specification, review and tests
-------------------------------

The bit was specified before its RTL, and one reviewer with no part in it
worked the copy cycle, the end of pass 5, the hand-over between frames,
each reset and a descriptor write against the rest of the interface, by
reading and in a directed simulation of release 1.2's RTL. Three medium and
two low findings changed the specification (design review rows 45 to 49).
One of them, that the bounds of release 1.1's bypass-write table hold only
for frames whose last word is full, concerns release 1.1's text and is
fixed there too. The bench measured one figure that the specification had
not given, the rise of bits 6 and 11 five ``clk`` cycles after the last
input beat on an idle core (six for a part-filled last word), and the
specification now states it.

The RTL patch (``eco/metal/rtl.patch``) takes the bit as pass control's
``process_valid`` and the copy's ``frame_bypass``, both loaded at the edge
that ends the copy cycle, so it needs one gate and no register. The bench
patch adds the run ``bypass_status`` and holds bit 11 in every run's
``STATUS`` checks (:doc:`../eco/metal/README`). Every bench run passes on
the patched sources, and ``signoff run signoff/crozon_fast_metal.toml
--only lock,design,bench`` passed (bench 16 of 16). Eight hand mutants of
the RTL patch were run, and ``bypass_status`` catches all eight; none
survives.

The patch
---------

The changed register is named in ``eco/metal.mk`` from the RTL patch: the
read data register ``u_registers.r_data[11]``. ``scripts/eco_patch.py``
reads the base's final netlist and the patched netlist, and the solver
proves that the old next state implies the new one, so the new one is the
old one or a term. It then looks for that term as a product of the base's
own nets, which the solver proves to cover every case where the two
differ and to lie within the new function. Four rounds of candidates gave::

   eco_patch: u_registers.r_data[11]: ~_061531_ & _021943_ & ~_016567_ & _022569_ misses part of the difference
   eco_patch: u_registers.r_data[11]: ~_061531_ & _021928_ & _022569_ & ~_016567_ misses part of the difference
   eco_patch: u_registers.r_data[11]: ~_061531_ & _021936_ & _022569_ & ~_016567_ misses part of the difference
   eco_patch: u_registers.r_data[11]: ~_061531_ & ~_020864_ & ~_016567_ & _022569_ proved to cover the difference within the new function
   eco_patch: u_registers.r_data[11] D = old | (~_061531_ & ~_020864_ & ~_016567_ & _022569_)

The four nets are a read of the ``STATUS`` word with its address held
(an OR2 of the address decode), ``lite_rst_n`` (an inverter's output),
``process_valid`` (the register's QN) and ``frame_bypass`` (an inverter's
output), which is the change as specified. Copying the patched netlist's
cone instead would have taken 25 gates, since synthesis of the patched RTL
built bit 11's read multiplexer anew. Synthesis restricted to the spares'
masters (``ECO_MAP``) maps the term to five gates, which one group's mix
holds.

.. table:: Spares used (coordinates in um, distance to the gate's layout pins)

   ===== ============ ==================== ============= ============ ========
   gate  master       spare                place         region       distance
   ===== ============ ==================== ============= ============ ========
   _05_  NOR2x2       ``spare_05_nor2_1``  (93.5, 10.5)  south strip  7.9
   _06_  INVx2        ``spare_32_inv_0``   (76.9, 42.4)  south strip  7.2
   _07_  NOR2x2       ``spare_19_nor2_1``  (94.3, 27.5)  south strip  3.5
   _08_  AOI21x1      ``spare_18_aoi21_0`` (77.4, 27.5)  south strip  14.2
   _09_  INVx2        ``spare_32_inv_1``   (76.1, 42.4)  south strip  15.5
   ===== ============ ==================== ============= ============ ========

``r_data[11]`` stands at (84.0, 35.1) um, so every spare lies within the
plan's 20 um reach of the pins it joins.

Routing
-------

14 nets were routed again: the four input nets and the old next-state net,
which gained loads, the four groups' tie nets, which lost them, and the
five new nets. ``metal_eco`` reports 121.8 um of wire on them before and
299.5 um after, so 177.8 um were added, with global route overflow 0 and
no violation after detailed routing. The router also moved shapes of four
neighbouring nets, one of them a leaf of the slot-sum macro's gated clock.
No cell of the base was added, removed, resized or moved, which the stage
checks itself before writing.

.. table:: Shapes changed by layer against the base's DEF (``make metal-layers``)

   ======= ======= ======= ====
   layer   added   removed nets
   ======= ======= ======= ====
   M2      93      82      17
   M3      80      51      17
   M4      58      16      16
   M5      62      30      11
   M6      19      8       8
   M7      5       2       3
   V1      41      34      15
   V2      75      57      17
   V3      54      13      16
   V4      44      16      10
   V5      24      12      8
   V6      10      4       3
   ======= ======= ======= ====

Every signal layer from M2 to M7 and every via layer from V1 to V6 has
changed shapes, because the router rebuilds each touched net whole, and
``frame_bypass``'s net alone ran 78 um before. M1, M8, M9, V7 and V8 and
the base layers are unchanged. A change confined to fewer masks would need
the untouched wiring held while only the new connections are routed, which
this stage does not do.

Timing
------

.. table:: Timing before and after the change, layout timer on extracted wires (ps)

   ======================================= ============ ============
   figure                                  base         change
   ======================================= ============ ============
   setup WNS at SS (``s_axis_tready``)     -43.8        -43.8
   setup TNS at SS                         -126.0       -153.4
   ``s_axil_wready`` at SS                 -32.1        -41.2
   hold WNS at FF                          -14.4        -14.4
   ======================================= ============ ============

The layout's timer reads the reset-gated ready feed-throughs about 60 ps
worse than the sign-off (run 20). The change adds a load to the net of
``lite_rst_n``'s inverter that also gates the three AXI4-Lite readies, and
the re-routed net adds about 9 ps to them, which is all of the TNS change.
The sign-off's timing of both layouts is in
:doc:`r24_spares_metal_signoff`.

``make metal-equiv`` proves the changed layout's netlist equal to the
patched RTL (``EQUIVALENT``, exit 0).
