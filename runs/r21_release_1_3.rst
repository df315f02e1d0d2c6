Run 21: release 1.3, four layouts in one make signoff
=====================================================

Commit 7e6669e was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and an empty ``HOME``, and built with::

   make signoff LP_SIGNOFF_ARGS=--release FAST_SIGNOFF_ARGS=--release

The fresh checkout regenerated neither the pin order nor the bump map: the
digests of their inputs equalled the ones committed beside them. The flow
rebuilt release 1.0, the bypass ECO, the low-power derivative and the speed
grade in 18 minutes. The first three have the same ``synth.v`` and
``final.def`` as run 18 (9a35a9e1/ea5966ab, c15c01d1/7f4ab237,
e13fff8c/289cf37b), and the grade has those of run 20's sixth attempt
(1f0b5b2f/9e03fe53), whose figures ``runs/signoff.csv`` holds. The four
sign-offs then ran in two lanes of four threads: release 1.0 and then the
derivative in one, the ECO and then the grade in the other. Free memory
never fell below 9 GB.

::

   SIGNOFF PASS crozon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN_CHECKS PASS 8 checks
   VIEWS_CHECK PASS 3 read-backs
   SIGNOFF PASS crozon_bypass: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OWN_CHECKS PASS 8 checks
   VIEWS_CHECK PASS 3 read-backs
   SIGNOFF PASS crozon_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OWN_CHECKS PASS 8 checks
   VIEWS_CHECK PASS 3 read-backs
   LOCKSTEP PASS 11 runs, 611778 cycles compared with no mismatch, 1 skipped
   crozon_fast: OWN_CHECKS PASS 8 checks, VIEWS_CHECK PASS 3 read-backs

.. table:: Sign-off runs (minutes on four threads, two lanes side by side)

   ==================== ======= ================================================
   layout               minutes verdict
   ==================== ======= ================================================
   ``crozon``           75      SIGNOFF PASS, 29 passed, record compared
   ``crozon_bypass``    84      SIGNOFF PASS, 30 passed, record compared
   ``crozon_low_power`` 84      SIGNOFF PASS, 30 passed, release: true
   ``crozon_fast``      --      27 checks passed at 02:30, DRC, mutants, goals
                                and record still running
   ==================== ======= ================================================

The grade's release sign-off had passed, among others, ``lock``,
``design``, ``bench`` (at the bench's 908 ps clock), ``gatesim``, ``rtl``,
``equiv``, ``frozen`` (release 1.0's ports, pins, pin order and outline),
``slack``, ``clocks``, ``electrical``, ``sdc``, ``power``, ``ir``, ``lvs``
and ``routing`` when this record was written; the rest of the run is not
recorded here.

The hand-off views of every layout are now written per mode and corner
with the mean clock arrival as a number, and read back with the read-back
failing on any negative port path; all four passed.

Not checked here: DRC beyond the sign-off's sampled windows (116 of 576 a
run), as in the earlier releases.
