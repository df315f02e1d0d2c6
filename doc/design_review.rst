Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it, each working concrete cases through it. The table keeps every
fault that a case showed, the fix that the specification now carries, and
the test or run that covers it. Rows 1 to 13 come from the two reviews, and
row 14 was found while the specification was written. Bench runs are named
by their ``+test`` argument in ``tb/crozon_tb.sv``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - At 3 lanes a 64APSK frame with pilots takes 18,762 cycles, but a following 256APSK frame without pilots arrives in 16,380, so the input stalls for about 2,370 cycles.
     - high
     - ``LANES`` is 5. The bound is the longest frame's processing against the shortest following frame's arrival (16,380 cycles).
     - bench ``throughput`` (``frame_cycles``, ``input_stall_cycles``)
   * - 2
     - Pass 1 takes the arctangent of a zero sum for every data slot, so the tail slots after the last pilot block lock to a wrong point.
     - high
     - The header is the first anchor, the last segment's line extends past the last anchor, and a zero sum never reaches the arctangent (:doc:`algorithm`, Track, pass 1).
     - model check ``check_convergence.py`` (tail slots), bench ``workload``
   * - 3
     - A frame without pilots converges only while the drift over the frame stays under half a point spacing.
     - low
     - The limit is stated (for 256APSK at 500 Mbaud about 950 Hz without noise and about 775 Hz at 24 dB), and ``m_axis_tuser`` bit 18 and ``STATUS`` bit 7 mark such frames.
     - model check (limit run), bench ``nopilot``
   * - 4
     - A reset of one domain alone fires a toggle across the clocks, so a lite reset after a BIST run starts a spurious BIST.
     - high
     - While either reset pin is low the receiving end copies the sending end and raises no event (:doc:`interface`, Events between the clocks).
     - bench ``core_reset``, ``lite_reset``, ``resets``
   * - 5
     - Gated flops never see the synchronous reset and keep power-up values that reach the slot accumulators and ``m_axis_tvalid``.
     - medium
     - Every clock-gate enable includes ``!rst_n``.
     - four-state reset simulation, bench ``core_reset``
   * - 6
     - Descriptors read live from the registers change under the running passes on a rewrite or a lite reset.
     - medium
     - Pass control copies the frame's descriptor when its pass 1 starts, and ``STATUS`` shows the descriptors of the frame in process and of the buffered frame.
     - bench ``lite_reset``
   * - 7
     - Clocking the macros 60 ps early does not cover their 50 ps input hold at FF.
     - medium
     - Macro clock pins lead their input registers by at least 45 ps at FF, delay cells repair the rest, and the channels leave room for them.
     - clock-tree run: hold at FF on the macro inputs (runs/)
   * - 8
     - The reset budget left no time for reset-gated readies.
     - medium
     - ``lite_rst_n`` has 0.6 ns, and each reset pin sits beside the ready pins that it gates.
     - sign-off timing of the reset pins, bench ``core_reset`` and ``lite_reset``
   * - 9
     - One track write per slot spills about 25 writes past the end of a pass.
     - low
     - The estimator writes each entry as its sum is processed, in cycles that the derotators do not use. The turnaround is planned at 34 cycles against the limit of 60.
     - bench ``throughput`` (``turnaround_cycles``)
   * - 10
     - ``rst_n`` alone clears the done toggle's core end one ``clk`` cycle before the register end sees the reset, so an aborted BIST run reports done.
     - high
     - The receiving end blocks on the reset pin itself, not on a registered copy, and ``rst_n`` lasts at least 4 ``clk`` cycles.
     - bench ``resets``
   * - 11
     - Passes 2 to 4 match the 64 PLS-code symbols of the header with APSK points, which bends the first anchor.
     - medium
     - The PLS symbols carry weight zero in every pass, so the header's estimate rests on the 26 SOF symbols.
     - bench ``workload``, model check
   * - 12
     - A BIST start during traffic either destroys stored frames or waits forever for idle buffers.
     - medium
     - The input is held from the next frame boundary, stored frames finish pass 5, the BIST runs, and input resumes.
     - bench ``bist``
   * - 13
     - A BIST start written while ``rst_n`` is low is acknowledged and lost.
     - medium
     - The command stays pending in the register domain and is sent once ``rst_n`` is high.
     - bench ``resets``
   * - 14
     - A pilot block of 36 symbols is not a multiple of five, so a group of five lanes would straddle two entries' sums.
     - medium
     - Every entry starts on a word boundary, and a pilot block's last word carries four pad positions that are skipped on output.
     - bench ``workload``
