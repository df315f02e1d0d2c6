Bypass status change
====================

Release 1.4's layout ``crozon_fast_metal`` adds ``STATUS`` bit 11, which
reads one while a frame is in process and that frame's descriptor copy has
its bypass bit set, as the interface specification defines under Bypass
status. The change is made on the metal layers of the spare-cell base
``crozon_fast_spares``. ``rtl/`` and ``tb/`` stay as release 1.0 has them,
and the RTL and testbench changes are patches applied to a copy.

.. table:: Files

   ================ ==========================================================
   file             contents
   ================ ==========================================================
   ``rtl.patch``    ``process_bypass`` from pass control into bit 11 of the
                    ``STATUS`` read data
   ``tb.patch``     the testbench's run ``bypass_status``, and bit 11 in the
                    checks of every run
   ``design.json``  the patched design, for ``signoff/crozon_fast_metal.toml``
   ================ ==========================================================

``make metal-sources`` copies the RTL and ``tb/crozon_tb.sv`` to
``build/crozon_fast_metal`` and applies there, in order, the release 1.1
patches, the release 1.2 patch and the patches in this folder. The sign-off
configuration ``signoff/crozon_fast_metal.toml`` reads the design and its
bench from ``design.json`` in this folder.

Testbench
---------

The sign-off allows twelve runs, so ``bypass_status`` shares one run with
``descriptors``, ``bypass``, ``bypass_write`` and ``on_points``
(``+test=descriptors,bypass,bypass_write,bypass_status,on_points``). Its case is
``bypass_status`` in ``tests/cases``, written by ``model/gen_cases.py``
(``python3 model/gen_cases.py bypass_status``). The model needed no change,
because bit 11 follows from each frame's descriptor copy, and every other
case is remade byte for byte.

.. table:: Frames of ``bypass_status``

   ===== ======= ========== ======== ======== ================================
   frame symbols groups     word     bypass   use
   ===== ======= ========== ======== ======== ================================
   0     360     72, even   full     no       corrected frame
   1     365     73, odd    partial  yes      bypassed frame
   2     368     74, even   partial  yes      second bypassed frame in a row
   3     365     73, odd    partial  no       corrected after bypassed
   4     360     72, even   full     yes      copy kept through ``lite_rst_n``
   5     360     72, even   full     --       frame 4 under a zeroed
                                              descriptor 1
   ===== ======= ========== ======== ======== ================================

In every run, a ``STATUS`` read with bit 11 set and bit 6 clear fails, and
the reset values include bit 11. Where a run judges ``STATUS`` during a
frame's passes (``backpressure``, ``bypass`` and ``bypass_status``), bit 11
must equal the bypass bit of that frame's copy.

A read returns ``STATUS`` as it stands after the ``clk`` edge that follows
its address handshake, so a read can sample only the edges between two
``lite_clk`` edges. The bench places each read on a given
edge and fails if its address is taken at another one. Each edge trial is
run twice, with the frame shifted by one cycle, so that both sides of every
edge are read. ``bypass_status`` checks:

- the five frames back to back at one beat a cycle, with ``STATUS`` read all
  along (corrected then bypassed, two bypassed in a row, bypassed then
  corrected)
- on an idle core, for each of frames 0 to 4: zero after the edge before
  the copy edge, the copy's bit from the copy edge, and zero from the falling
  edge, 13 cycles before the ``tlast`` beat for an even number of groups and
  12 for an odd one, with ``m_axis_tready`` high
- ``rst_n`` alone in the passes and with its first low edge one cycle before,
  at and after the copy edge: the bits as before up to that edge, zero from
  it, zero 64 cycles later with no frame, and the next frame's bit
- ``lite_rst_n`` alone in the passes, where the bit stays set while
  ``DESC1_CONFIG`` reads zero, and with its first low edge two and one cycles
  before, at and one after the copy edge: a copy taken before that edge runs
  as frame 5 with bit 11 clear, one taken at it or later as frame 4 with the
  bit set
- both resets in the passes and at the copy edge
- a ``DESCn_CONFIG`` write with the bypass bit inverted, accepted three
  cycles after the last input beat and at the first ``lite_clk`` edge after
  the copy edge, for a bypassed and a corrected frame: the register reads the
  new value while bit 11 keeps the copy's value up to the end of pass 5

The copy edge is 5 ``clk`` cycles after the edge that takes the last input
beat where the last word is full, and 6 where it is partial. The
specification gives this edge only through the table of bypass writes, which
places it two cycles after the last write that applies, so a write reaches
the copy one ``lite_clk`` cycle after it is accepted. The ``lite_rst_n``
trials find their boundary at the same edge.

Mutants
-------

Eight mutants of ``rtl.patch`` were made by hand on a copy of the patched
RTL and run with ``+test=bypass_status`` and ``+test=bypass`` in the
four-state simulator. Every mutant is caught by ``bypass_status``. The bit
forced to 0 and the late register were also built in Verilator as the
sign-off builds the bench, and fail there with the same messages.

.. table:: Mutants of the patch

   ================================== ================================================ ===========
   mutant                             first failure in ``bypass_status``               ``bypass``
   ================================== ================================================ ===========
   ``frame_bypass`` alone             ``STATUS`` reads X in bit 11 before the first    caught
                                      copy (bit 11 without bit 6 in two states)
   ``busy && frame_bypass``           bit 11 set with bit 6 clear                      caught
   registered one cycle late          bit 11 clear at the copy edge                    caught
   on bit 12                          bit 11 clear during a bypassed frame             caught
   on bit 10, ``buffered_valid`` on   bit 11 set during a corrected frame              caught
   bit 11
   inverted bypass bit                bit 11 set during a corrected frame              caught
   bit forced to 0                    bit 11 clear during a bypassed frame             caught
   ``process_valid`` with the live    bit 11 clear after ``lite_rst_n`` in the passes  survives
   ``DESCn_CONFIG`` bit 31
   ================================== ================================================ ===========

The last mutant survives ``bypass`` because no register changes while that
run's frames are in process.
