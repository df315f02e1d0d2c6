Run 24: sign-off of the spare-cell base and the metal change
============================================================

The whole sign-off ran on the final layouts of runs 22 and 23, side by
side on four threads each, with ``--record``, which wrote each layout's
main figures to ``runs/signoff.csv`` for later runs to compare with::

   signoff run signoff/crozon_fast_spares.toml -j 4 --record
   signoff run signoff/crozon_fast_metal.toml -j 4 --record

Both ended in ``SIGNOFF PASS``, 29 items passed, with antenna (the kit has
no antenna rules), rebuilt, levels, faults and record not applicable::

   SIGNOFF PASS crozon_fast_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS crozon_fast_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base's sign-off took 85 minutes and the change's 90.

Both were then run again with ``--release``, which applies the release
bars and compares the main figures with the recorded ones, the base beside
a CI run and the change after it::

   SIGNOFF PASS crozon_fast_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS crozon_fast_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``release: true``, and the record item passed with every
figure within its bound. They took 90 and 93 minutes.

Figures
-------

.. table:: Sign-off figures beside release 1.3's (ps unless marked)

   ================================ ================= ================= =================
   figure                           release 1.3       base              change
   ================================ ================= ================= =================
   setup, func SS                   +16.3             +12.5             +12.2
   setup, ``rst_n`` to              +16.3             +16.3             +16.3
   ``s_axis_tready``
   hold, func FF                    +5.1              +4.1              +3.9
   hold, shift FF                   --                +3.4              +3.2
   hold, func SS                    +6.4              +15.0             +15.0
   setup, shift SS                  +1,810            +1,812            +1,803
   port skew at SS, clk             --                11.3              11.3
   power at peak load (mW)          142.7             143.5             143.5
   leakage (mW, TT)                 1.9               1.86              1.86
   static IR at peak (sign-off)     0.94%             0.97%             0.97%
   DRC markers beyond stock classes 0                 0                 0
   ================================ ================= ================= =================

The change's frozen check held every base layer, port, pin, the pin order,
the outline and the clock tree to the base's, with 0 cells added, removed,
resized or moved and 18 nets rerouted, and its goals (no cell added,
removed, resized or moved) passed. Its equivalence with the patched RTL's
netlist was proved for every output, register and macro input, and its rtl
check proved 15,612 of 16,954 registers, the rest resting on 64 random runs
of 20,000 cycles with no difference. The mutant check's three surviving
control mutants on both layouts are release 1.0's (``tb/README.rst``).

The worst setup path of the base is no longer the feed-through that set
release 1.3's: ``m_axis_tready`` to ``u_output.stored[3]`` reads +12.5 ps,
4 ps less than release 1.3's worst, on a path that placement and repair
laid out anew with the spares beside it, from the same netlist. The change costs that path
0.3 ps and the worst hold path, a scan link in shift mode, 0.25 ps.

Own checks and views
--------------------

``make spares-checks`` and ``make metal-checks``: ``OWN_CHECKS PASS 8
checks`` on each. The hand-off views of both layouts were written and read
back, and every read-back passes but the Liberty model's at one port::

   READBACK_LIBERTY FAIL 1 port checks differ by more than 2 ps or are timed on one side only: m_axis_tready setup slack 453.3 ps in the view, 444.4 ps in the block

The view's setup arc at ``m_axis_tready`` for a rising input is -24.4 ps,
while the same tool, on the same database, SPEF and constraints, times the
worst rising path from that port at -15.4 ps, and that difference of
9.0 ps stays the same at input slews of 0, 40 and 160 ps. The falling arc
agrees with the block to 0.02 ps, and every other port agrees within 2 ps.
The worst rising path passes the full adder ``_141832_`` (FAx1) from its
``CON`` output to its own ``SN`` output, an arc between two outputs of one
cell. Listing the rising paths from the port in the block's timing gives
444.37 ps of slack for that path and 453.35 ps for the worst path without
such an arc, exactly the view's figure, so the model writer does not follow
arcs from one output of a cell to another. In release 1.3 the same port's
worst path entered its adder at an input and agreed exactly. Both layouts'
views stand in ``signoff/pending`` as open items whose reason starts with
``tool:``. Until it is mended, take ``m_axis_tready``'s setup in these views
as 9.0 ps (SS) and 4.5 ps (FF) optimistic.

Memory
------

``scripts/memory_watch.py`` sampled every 20 s. The base's sign-off peaked
at 26.0 GB, about 50 minutes in, and the change's at 20.9 GB in its first
run and 26.8 GB in its release run. With both and the own checks beside
them the machine reached 42.0 GB of its 47. Three
lanes of sign-offs would therefore run it out of memory, so ``make
signoff`` takes its six sign-offs in two lanes of three. Run 21 took 188
minutes for four sign-offs in two lanes, so six in two lanes take about
270 minutes with the builds; the release run has not been made yet.

What was not run
----------------

``make signoff`` from a clean checkout with all six layouts was not run
in this record.
