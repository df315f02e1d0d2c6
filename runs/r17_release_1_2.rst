Run 17: release 1.2
===================

Commit 5bbf052 was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and a new, empty ``HOME``, and built by::

   make signoff LP_SIGNOFF_ARGS=--release

At that commit ``make signoff`` ran the three sign-offs side by side, each
on four threads. The flow rebuilt release 1.0 from RTL to GDS, the bypass
ECO on it and the low-power derivative from synthesis, in 10 minutes in
all. ``synth.v`` and ``final.def`` of release 1.0 and of the ECO came out
identical to run 15's, and the derivative's identical to run 16's:

.. table:: SHA-256 of the rebuilt layouts

   ======================== ============ ============
   layout                   ``synth.v``  ``final.def``
   ======================== ============ ============
   ``crozon`` (1.0)         9a35a9e1...  ea5966ab...
   ``crozon_bypass`` (1.1)  c15c01d1...  7f4ab237...
   ``crozon_low_power``     e13fff8c...  289cf37b...
   ======================== ============ ============

Memory
------

The three sign-offs started together. Each held about 9 GB from its first
minutes to its end, and the machine's free memory fell to 1.7 GB at
12:40 and again to about 3 GB at 13:09, a sample taken every 20 seconds.
Between two samples the derivative's sign-off was killed for want of
memory, 37 minutes in, after 18 of its checks had passed::

   PASS  slack        36 of 36 items passed, 1978 s
   PASS  coverage     3 of 3 items passed, 2202 s
   Killed

Its own checks ran on beside it and passed, as did its views, its
equivalence check and the lockstep run::

   OWN_CHECKS PASS 8 checks
   VIEWS_CHECK PASS 3 read-backs
   equivalence of the placed netlist with the patched RTL: EQUIVALENT
   LOCKSTEP PASS 11 runs, 611778 cycles compared with no mismatch, 1 skipped

The derivative's sign-off was then run again alone in the same clone, on
the same build, with ``signoff run signoff/crozon_low_power.toml -j 4
--release`` (below). ``make signoff`` now runs the sign-offs in two lanes,
release 1.0 and then the derivative in one and the ECO in the other
(commit a812049). That form has not been run whole: its lanes were tried
only with stand-in parts.

Release 1.0 and release 1.1
---------------------------

``signoff run signoff/crozon.toml -j 4`` passed, with the record compared
against ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   figures: synth_cells=93032 ... power_mw=175.62 setup_slack_ns=0.016471 hold_slack_ns=0.004554
   SIGNOFF PASS crozon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/crozon_bypass.toml -j 4`` passed, with its
``[frozen]`` table and ECO goals::

   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS crozon_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole ``make signoff`` took 87 minutes and ended in ``make signoff: a
step failed``, for the derivative's sign-off alone.

The own checks passed on both layouts, with the views, the pages, the ECO's
equivalence and the pictures::

   OWN_CHECKS PASS 8 checks       (release 1.0, and again for release 1.1)
   VIEWS_CHECK PASS 3 read-backs  (both)
   IR_125 PASS VDD 1.27%, VSS 1.32% at 1.25 times peak, limit 3.0%

Release 1.2
-----------

The derivative's sign-off was first run again alone at 13:45 and spoiled
when the disk filled with old build folders: ``power``, ``ir``, ``bench``,
``parasitics`` and ``slack`` ended in errors, their tools having written no
output. The old folders were removed, and the run was started again at
14:10 on the same build::

   signoff run signoff/crozon_low_power.toml -j 4 --release

It took 75 minutes and passed every check, as a release run (report
``release: true``), with the record compared against ``runs/signoff.csv``::

   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS crozon_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are run 16's: 135.65 mW, setup +14.9 ps, hold +5.5 ps, IR at
peak 0.89%.

Not checked
-----------

- The two-lane ``make signoff`` has not been run whole.
- As in run 14, the sign-off's DRC draws 116 of 576 windows a run; whether
  they covered the derivative's 51 gates was not traced.
