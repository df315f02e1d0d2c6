Bypass ECO
==========

Release 1.1 adds the bypass bit, bit 31 of each ``DESCn_CONFIG``. A frame
whose descriptor copy has the bit set runs its four estimation passes as
usual and is output derotated by phase zero in pass 5, as the interface
specification defines under Bypass. The change is made as an ECO on the
released routed database, so ``rtl/`` and ``tb/`` stay as release 1.0 has
them and ``make`` still rebuilds the 1.0 layout exactly.

.. table:: Files

   ================ ==========================================================
   file             contents
   ================ ==========================================================
   ``rtl.patch``    pass control: the frame's copy of the bit, its place in
                    the group pipeline, and the group bus phase and slope
                    forced to zero in pass 5 of a bypassed frame
   ``tb.patch``     the testbench's runs ``bypass`` and ``bypass_write``
   ``design.json``  the patched design, for ``signoff/crozon_bypass.toml``
   ================ ==========================================================

``make eco-sources`` copies the RTL files of the top-level ``design.json``
and ``tb/crozon_tb.sv`` to ``build/crozon_bypass``, and applies every
``*.patch`` in this folder there with ``patch -p1``. The rest follows from
``eco/eco.mk``:

.. table:: Make targets

   ================== ======================================================
   target             result
   ================== ======================================================
   ``eco-synth``      the patched RTL's netlist, by the base flow's synthesis
   ``eco-layout``     the patch on ``build/crozon/final.odb``
                      (``flow/functional_eco.tcl``)
   ``eco-finish``     the ECO's database, DEF, netlist, SPEF and GDS
   ``eco-equiv``      the ECO's netlist proved equal to the patched RTL
   ``eco-checks``     the project's own checks on the ECO's layout
   ``eco-views``      the ECO's hand-off views and their read-back
   ================== ======================================================

The testbench takes a comma-separated list in ``+test``, and runs those
tests one after another, each from its own power-on. The sign-off allows
twelve runs, so the new ``bypass`` and ``bypass_write`` tests share one run
with ``descriptors`` and ``on_points``
(``+test=descriptors,bypass,bypass_write,on_points``). The reference model is extended in place, and
the new cases are ``bypass`` and ``bypass_write`` in ``tests/cases``.

Release 1.0's ``descriptors`` case wrote bit 31 of ``DESC1_CONFIG`` as one,
where it had no effect. It now writes the bit as zero, so that the case
serves both releases; release 1.0's bench still passes on release 1.0's
RTL with it, and no input or expected output of that case changed.

Five mutants of the patch were made by hand and run with
``+test=descriptors,bypass,bypass_write`` (:doc:`../../runs/r14_bypass_eco`).
Two are caught. Three change nothing at the ports and survive: the bit
gating the phase in every pass (a bypassed frame's track is never output),
and the frame's copy used at the group bus without the group pipeline or
one stage early (every entry spans at least eight groups, so no entry's
first group is in the pipeline when the next frame's copy is taken).
