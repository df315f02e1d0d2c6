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
   SIGNOFF PASS crozon_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OWN_CHECKS PASS 8 checks
   VIEWS_CHECK PASS 3 read-backs
   make signoff: every step passed

.. table:: Sign-off runs (minutes on four threads, two lanes side by side)

   ==================== ======= ================================================
   layout               minutes verdict
   ==================== ======= ================================================
   ``crozon``           75      SIGNOFF PASS, 29 passed, record compared
   ``crozon_bypass``    84      SIGNOFF PASS, 30 passed, record compared
   ``crozon_low_power`` 84      SIGNOFF PASS, 30 passed, release: true
   ``crozon_fast``      85      SIGNOFF PASS, 30 passed, release: true
   ==================== ======= ================================================

The whole run took 188 minutes. The equivalence checks of the ECO, the
derivative and the grade against their patched RTL passed, and the
lockstep run of release 1.1 and the derivative compared 611,778 cycles over
11 bench runs with no mismatch. The grade's figures equal run 20's sixth
attempt's: setup +16.3 ps at SS (``rst_n`` to ``s_axis_tready``, +45.5 ps on
register paths), hold +5.1 ps at FF and +6.4 ps at SS, 142.7 mW at peak
load, static IR 0.94% at peak power in the sign-off and 1.11% (VDD) and
1.30% (VSS) at 1.25 times peak in the project's own check, SLVT 16.8%.

The hand-off views of every layout are now written per mode and corner
with the mean clock arrival as a number, and read back with the read-back
failing on any negative port path; all four passed.

Not checked here: DRC beyond the sign-off's sampled windows (116 of 576 a
run), as in the earlier releases.
