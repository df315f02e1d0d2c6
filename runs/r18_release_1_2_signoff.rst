Run 18: release 1.2 signed off in one run
=========================================

Commit 726e8d7 was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and a new, empty ``HOME``, and built by::

   make signoff LP_SIGNOFF_ARGS=--release

This is the first whole run of the two-lane ``make signoff``: release 1.0
and then the derivative in one lane, the ECO in the other, each sign-off on
four threads. It took 146 minutes and ended in::

   make signoff: every step passed

The flow rebuilt release 1.0 from RTL to GDS, the bypass ECO on it and the
derivative from synthesis in 11 minutes. Every layout came out identical to
runs 15 and 16:

.. table:: SHA-256 of the rebuilt layouts

   ======================== ============ ============
   layout                   ``synth.v``  ``final.def``
   ======================== ============ ============
   ``crozon`` (1.0)         9a35a9e1...  ea5966ab...
   ``crozon_bypass`` (1.1)  c15c01d1...  7f4ab237...
   ``crozon_low_power``     e13fff8c...  289cf37b...
   ======================== ============ ============

The derivative's layout picture is byte-identical to run 16's
(``r16_layout.png``).

Sign-offs
---------

.. table:: Sign-off runs

   ======================== ================ ======== =====================
   configuration            lane, start      minutes  verdict
   ======================== ================ ======== =====================
   ``crozon``               1, first         63       SIGNOFF PASS, 29
   ``crozon_bypass``        2                72       SIGNOFF PASS, 30
   ``crozon_low_power``     1, after 1.0     72       SIGNOFF PASS, 30,
                                                      ``release: true``
   ======================== ================ ======== =====================

Each compared its figures with ``runs/signoff.csv`` (``record``, 19 of 19
items). From the derivative's log::

   PASS  frozen       4 of 4 items passed, 318 s
   PASS  slack        36 of 36 items passed, 1362 s
   PASS  power        4 of 4 items passed, 2206 s
   PASS  ir           2 of 2 items passed, 2913 s
   PASS  drc          3 of 3 items passed, 4208 s
   PASS  mutants      2 of 2 items passed, 4280 s
   PASS  record       19 of 19 items passed, 0 s
   figures: synth_cells=88193 ... power_mw=135.65 setup_slack_ns=0.014949 hold_slack_ns=0.005495
   SIGNOFF PASS crozon_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 gave ``power_mw=175.62 setup_slack_ns=0.016471
hold_slack_ns=0.004554`` and release 1.1 ``power_mw=175.63
setup_slack_ns=0.016552 hold_slack_ns=0.004554``, as in run 15.

Own checks
----------

Beside each sign-off, on its own layout, the project's own checks, the
hand-off views with their read-back, and the equivalence checks passed, as
did the lockstep run of the derivative against release 1.1:

.. table:: Own checks

   ======================== ========== ============ ================= ===========
   check                    ``crozon`` ``bypass``   ``low_power``     limit
   ======================== ========== ============ ================= ===========
   own checks               8 pass     8 pass       8 pass
   IR at 1.25 x peak        VDD 1.27%, VDD 1.27%,   VDD 1.01%,        3.0%
                            VSS 1.32%  VSS 1.32%    VSS 1.23%
   SLVT share               10.6%      10.6%        8.3%              32%
   clock tree pins in limit 109,212    109,242      114,462           60 ps
   scan shift               16 chains  16 chains    16 chains
   memory BIST, netlist     37 runs    37 runs      37 runs
   views read back          3 pass     3 pass       3 pass
   equivalence              --         EQUIVALENT   EQUIVALENT
   lockstep                 --         --           11 runs, 611,778
                                                    cycles, no mismatch
   ======================== ========== ============ ================= ===========

The machine's free memory, sampled every 30 seconds, was never below
10.7 GB, against 1.7 GB when three sign-offs ran side by side in run 17.

Noticed
-------

The read-back of the views times each layout's hand-off netlist, SPEF and
SDC at one corner in a session of its own. There, the worst functional path
at SS is the feedthrough from ``rst_n`` to ``s_axis_tready``: +5.6 ps on
release 1.0 and -2.4 ps on the derivative. The read-back fails only on a
view that does not read, so it passed. The sign-off gives the same path
+66.2 and +61.4 ps. Both ends of the path count from one reference pin,
which the SDC picks as the register nearest the mean clock arrival. The
read-back session picked a different register from the sign-off's (in the
derivative, a flop behind an output-store gate, with 433 ps of insertion),
and its timer charged the path the late and the early derate on the
whole reference latency without removing the common part. The difference
is in how the path is timed, not in the layout, but a tool that times the
hand-off SDC so will show a miss on this path of the derivative.

Not checked
-----------

- As in run 14, the sign-off's DRC draws 116 of 576 windows a run; whether
  they covered the derivative's 51 gates was not traced.
- Three sign-offs side by side, as the derivative's task first asked, were
  not tried again; run 17 showed them past this machine's memory.
