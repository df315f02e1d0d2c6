IR drop analysis
================

The block is fed through 25 bumps on a 50 um grid, VDD and VSS alternating,
each on a 25 um pad over the M9 and M8 straps of its own net (:doc:`plan`,
Power grid). The specification allows a static drop of 3% of the supply on
each rail at 1.25 times peak-load power.

Method
------

Peak load is an estimation pass while the next frame arrives at 500 Mbaud.
The testbench's ``workload`` test sends three 256APSK frames back to back at
that rate and prints the window that covers passes 2 to 4 of the first frame
as ``FIGURE peak_from_ns`` and ``FIGURE peak_to_ns``. The analysis runs that
test twice on the netlist written from the layout database, once to find the
window and once to dump every net of the block over it. The window is the
one that the sign-off's power check uses.

Power is taken at the typical corner (TT, 0.7 V) with parasitics extracted
from the routed wires and the clocks propagated through their trees. Every
standard cell takes the power that its Liberty view gives for the dumped
activity. At least 95% of the pins must have their activity from the dump,
or the check fails. The kit's SRAM views are placeholders whose power is no
real figure, so each 256x256 macro counts as 8 mW and each 128x64 macro as
2 mW, the stated powers of the specification, in place of what the views
give. Every figure that includes them is an estimate.

Each instance is then set to 1.25 times its peak power, and the drop on each
rail is solved statically. The sources are the bumps of
``flow/crozon/bumps.csv``, each a 25 um square at its real position, at
0.7 V for VDD and 0 V for VSS. Layer and via resistances are the platform's,
and M8 and M9, which the kit leaves without one, take M7's sheet resistance.
The worst instance pin on each rail is judged against the limit.

Running it
----------

The check reads the latest database of the flow and writes its results under
the checks folder (``build/checks/ir``). Set ``IR_DB`` to analyse another
database, and ``BUMPS`` to try another bump table::

   make ir-125

The netlist, the window and the activity dump are kept between runs and
redone only when the database or the testbench changes. The check prints the
power totals, the resistances it used and the worst pin of each rail, and
ends with ``IR_125 PASS`` or ``IR_125 FAIL``.

The tables and the two drop maps on this page are generated from a fresh run
of the check. You must name the run record that they belong to::

   make ir-page IR_RUN=r25_demapper_mend

This writes ``doc/ir_figures.inc``, ``doc/ir_vdd.png`` and
``doc/ir_vss.png``. Regenerate them, with the new record's name, whenever the
layout changes.

Results
-------

A cell's unit is the first level of its instance name. Synthesis flattened
the logic between registers, so a cell without such a name is counted with
the unit that most of the loads on its outputs belong to. The clock tree is
counted on its own.

.. include:: ir_figures.inc

In run 25 both rails peaked at clock tree buffers in the south strip, VDD
at a leaf buffer east of the track macro and VSS at an upper buffer west of
it, 35 and 43 um from the nearest bump of their net. Both drops were below
half the limit. ``make signoff`` regenerates
these tables and maps from its own layout.

The sign-off
------------

The sign-off's ``ir`` check solves the same grid at peak power against the
specification's 2.4%. It adds the stated macro powers to what the SRAM views
give instead of replacing it, and counts 179.4 mW in all at peak. In run 25
it read 1.31% on VDD (9.17 mV, at the track macro) and 1.10% on VSS. At
1.25 times that power the VDD drop would be about 1.6%, which also meets
the limit. All of these figures are
estimates. :doc:`../runs/r09_ir` compares the two analyses in detail.

What is not covered
-------------------

- The drop is static. Dynamic drop and current density are not judged.
- The netlist runs without cell delays, so glitch power is left out.
- The macros' supply grids lie inside their abstracts, so each macro is
  seen at its supply pins alone.
