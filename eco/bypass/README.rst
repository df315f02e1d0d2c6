Bypass ECO
==========

Release 1.1 adds the bypass bit, bit 31 of each ``DESCn_CONFIG``. A frame
whose descriptor copy has the bit set runs its four estimation passes as
usual and is output derotated by phase zero in pass 5, as the interface
specification defines under Bypass. ``rtl.patch`` makes the change in pass
control, and ``tb.patch`` adds the testbench's runs for it.

The released RTL and testbench stay as they are. ``make eco-sources`` copies
the RTL files of ``design.json`` and ``tb/crozon_tb.sv`` to
``build/crozon_bypass``, and applies every ``*.patch`` in this folder there
with ``patch -p1``. ``design.json`` in this folder describes the patched
design for its own sign-off configuration.

The patched testbench takes a comma-separated list in ``+test``, and runs
those tests one after another, each from its own power-on. The sign-off
allows twelve runs, so the new ``bypass`` and ``bypass_write`` tests share
one run with ``descriptors``. The new cases are ``bypass`` and
``bypass_write`` in ``tests/cases``.
