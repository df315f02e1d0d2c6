Run 10: memory BIST on the final netlist
========================================

The memory BIST was run in simulation on the routed, scan-inserted netlist
``build/crozon/final.v``, which the finish stage writes. Its DEF has the same
SHA-256 as the DEF that run 5 signed off, so it is the netlist of that
layout, with 16,936 scan flops. The testbench ``tb/bist_netlist_tb.sv``
holds ``scan_en`` at 0, runs ``lite_clk`` at half the rate of ``clk`` with
rising edges aligned, and releases both resets after 16 ``clk`` cycles. It
then enables the BIST done interrupt, writes ``COMMAND`` bit 0, waits for
``irq``, and checks ``IRQ_STATUS`` bit 1, ``BIST_FAIL`` bits 11:0 and
``STATUS`` bits 0 and 1 against the value that the run expects. The cells
run from the kit's models without their timing, and the macros from the
SRAM models in ``tb/models/`` with their fault option.

You run all of it with ``make bist-netlist``. It runs one clean simulation
and then a stuck-at-0, a stuck-at-1 and a coupling fault in each of the
twelve macros, 37 simulations in all, and goes on after a failure. A run
passes only when its log ends in ``BIST_NETLIST PASS`` and the simulator
exits with status 0, and the target passes only when every run does.

Results
-------

Every run passed and ``BIST_FAIL`` named the faulty macro alone. Each BIST
run took 5,140 ``clk`` cycles from the command to ``irq``.

.. table:: Faults planted and BIST_FAIL read

   ========= ====================================== ===== ====== ========= ======================
   run name  macro instance                         row   victim aggressor BIST_FAIL read
                                                          bit    bit       (stuck0, stuck1,
                                                                           coupling)
   ========= ====================================== ===== ====== ========= ======================
   clean     none                                                          000
   buffer0   ``u_buffer.g_macro[0].u_sram.u_macro`` 0     0      1         001, 001, 001
   buffer1   ``u_buffer.g_macro[1].u_sram.u_macro`` 1     255    254       002, 002, 002
   buffer2   ``u_buffer.g_macro[2].u_sram.u_macro`` 37    100    102       004, 004, 004
   buffer3   ``u_buffer.g_macro[3].u_sram.u_macro`` 128   239    240       008, 008, 008
   buffer4   ``u_buffer.g_macro[4].u_sram.u_macro`` 255   17     200       010, 010, 010
   buffer5   ``u_buffer.g_macro[5].u_sram.u_macro`` 254   128    127       020, 020, 020
   buffer6   ``u_buffer.g_macro[6].u_sram.u_macro`` 90    64     65        040, 040, 040
   buffer7   ``u_buffer.g_macro[7].u_sram.u_macro`` 200   5      3         080, 080, 080
   buffer8   ``u_buffer.g_macro[8].u_sram.u_macro`` 127   250    10        100, 100, 100
   buffer9   ``u_buffer.g_macro[9].u_sram.u_macro`` 63    31     32        200, 200, 200
   sums      ``u_detector.slot_sums.u_macro``       0     63     0         400, 400, 400
   track     ``u_estimator.track.u_macro``          127   31     33        800, 800, 800
   ========= ====================================== ===== ====== ========= ======================

Four of the twelve coupling pairs have bits of equal parity, which the
checkerboard background writes with equal values, and the other eight have
bits that it writes with opposite values. A clean run and a coupling run
read:

::

   bist: cycle 5195: irq after 5140 cycles
   bist: BIST_FAIL 00000000
   BIST_NETLIST PASS BIST_FAIL 000 as expected, done after 5140 cycles

   sram_fault: coupling at word 0, bit 63 inverted by writes that change bit 0, in bist_netlist_tb.dut.u_detector.slot_sums.u_macro
   bist: BIST_FAIL 00000400
   bist: STATUS 00000000
   BIST_NETLIST PASS BIST_FAIL 400 as expected, done after 5140 cycles

   BIST_NETLIST PASS 37 runs on build/crozon/final.v

Time
----

A simulation of the whole netlist, from compilation to verdict, took 2 to
3 s of wall time (2.2 s with 2 simulation threads, 2.8 s with one) and
about 470 MB. The whole target took 94 s for its 37 runs with the simulator
held to 2 threads by a command-line setting of ``SIM_NETLIST``. Without that
setting the simulator takes every core of the machine.

Failures on purpose
-------------------

Before the SRAM models had their fault option, the fault runs were run
against the plain models. Every one failed, since the BIST passed and
``STATUS`` bit 1 read 1. With the fault option the same runs passed.

.. table:: Fault runs before and after the models' fault option

   ==================== ==================== ==================
   run                  plain models         fault option
   ==================== ==================== ==================
   ``stuck1_buffer3``   FAIL, STATUS 002     PASS, BIST_FAIL 008
   ``coupling_buffer3`` FAIL, STATUS 002     PASS, BIST_FAIL 008
   ``stuck1_track``     FAIL, STATUS 002     PASS, BIST_FAIL 800
   ``coupling_track``   FAIL, STATUS 002     PASS, BIST_FAIL 800
   ==================== ==================== ==================

Each of these bad inputs made the target fail:

- A stuck-at-0 in ``buffer3`` listed with the wrong expected value (010,
  which is ``buffer4``) gave ``BIST_NETLIST FAIL BIST_FAIL 008, expected 010``.
- A macro text that names no instance (``u_estimator.trak.u_macro``) made
  the SRAM models stop the run (``is in the names of 0 of 12 SRAM models``),
  which the target reported as ``the command ended with status 1 and no
  verdict``.
- A run cut short by ``BIST_TIMEOUT=1`` ended with status 124 and no verdict.
- A netlist cut off in the middle failed to compile, with no verdict.
- A missing netlist gave ``BIST_NETLIST FAIL no netlist``, and a malformed
  macro entry was reported by name.

Not checked
-----------

The cells ran without their timing, so the BIST's timing on the layout rests
on the sign-off's static timing of run 5 alone. Each run plants one fault,
active from time zero and within one word, so faults between rows, address
decoder faults and faults that appear during a run were not simulated. The
BIST started during traffic, the resets around a BIST run and a BIST start
while one is busy are covered by the top-level testbench on the RTL (its
``bist``, ``core_reset``, ``lite_reset`` and ``resets`` runs) and were not
run on this netlist. ``BIST_FAIL`` bits 31:12 were not compared.
