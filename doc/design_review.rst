Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no
part in it, each working concrete cases through it. The table keeps every
fault that a case showed, the fix that the specification now carries, and
the test or run that covers it. Rows 1 to 13 come from the two reviews,
row 14 was found while the specification was written, and rows 15 to 21 come
from a review of the first whole sign-off (run 5) and what it was built
from. Rows 22 to 28 come from a review of release 1.1's bypass bit (its
specification and its place in the pipeline) by a reviewer with no part in
it, who worked each case by reading and in simulation; rows 25 to 28 are
cases that showed no fault. Rows 29 to 44 come from a review of the
low-power derivative's description (its clock gates), made before the
patch's RTL was written by a reviewer with no part in it who had only the
requirements, the plan and that description; the reviewer worked the cases
by reading, and rows 41 to 44 are cases that showed no fault. Bench runs
are named by their ``+test`` argument in ``tb/crozon_tb.sv``, or in the
bench as ``eco/bypass/tb.patch`` changes it for release 1.1.

The speed grade of release 1.3 changes no RTL and no pipeline, and what
its ports do around a reset is release 1.2's (:doc:`../runs/r20_fast_grade`),
so it adds no rows.

Rows 45 to 53 come from a review of release 1.4's ``STATUS`` bit 11 (its
specification under Bypass status, with the rest of the interface), made
before the change's RTL was written by a reviewer with no part in it, who
worked each case by reading and in a directed simulation of release 1.2's
RTL; rows 50 to 53 are cases that showed no fault. Bench runs of the change
are named by their ``+test`` argument in the bench as ``eco/metal/tb.patch``
changes it.

Rows 54 to 62 come from two reviews of the mended soft demapper, each by a
reviewer with no part in it who had the requirements, the plan, the
algorithm page and the model, and worked the cases in the model without
reading the RTL. The first review took the form with three candidates on
each ring; its row 54 led to the form that the specification now has, with
three candidates on the nearer ring and one on the other, which the second
review took. Rows 59 to 62 are cases that showed no fault in the second.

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
   * - 15
     - The GDS drew each SRAM from its LEF view, whose signal pins stand 24 nm from the M4 supply bars in line with them (131 pairs in a 256x256 macro), so DRC read 570 M4.S.2 markers at the macro pin rows in run 5.
     - high
     - The GDS holds each SRAM as its outline alone, to be replaced by the memory's layout at chip assembly, and sign-off takes the macros as black boxes from their LEF pins.
     - sign-off ``drc`` and ``lvs`` (:doc:`../runs/r11_drc_macro_pins`)
   * - 16
     - Global routing ended one or two tracks over at channel B's corners, because wires ran through the open gaps between stacked macros, and the flow left them to the detailed router.
     - medium
     - The stack gaps are obstructed on M2 to M4, channel B is held to 40% at its corners, and routing stops on any overflow.
     - floorplan and scan check in CI (``route_overflow``, ``stack_gaps``), :doc:`../runs/r07_congestion`
   * - 17
     - Neither mode limited transitions, so the clock-slew check could only judge the typical corner against the sign-off's own limit, and the tree reached 60.4 ps at SS (79.7 ps in shift).
     - medium
     - Both modes limit data to 200 ps and clock paths to 60 ps (:doc:`plan`, Transition limits and the scan enable tree), and the tree is built to meet the clock limit at SS.
     - ``make clock-slew`` at SS, TT and FF in both modes, sign-off ``electrical``, :doc:`../runs/r06_clock_tree`
   * - 18
     - Shift mode held ``scan_en`` by case analysis, so its tree to about 17,000 scan flops was never timed, and one scan flop on the port net itself would have missed hold by 50.6 ps.
     - medium
     - ``scan_en`` is an input under the 4.0 ns shift budget, buffered at its pin and hold-repaired to 20 ps.
     - sign-off ``slack`` in shift mode, :doc:`../runs/r06_clock_tree`
   * - 19
     - ``output_stream`` indexed its 15-entry store with a 4-bit pointer, an x read in RTL, and the equivalence job relaxed its proof to match.
     - medium
     - The head entry is selected by comparison, and the equivalence job fails when the reference holds such an x.
     - ``make equiv`` in CI, bench (every run)
   * - 20
     - The bench had no faulty memory, so a mutant of a wrapper's BIST compare survived.
     - medium
     - The SRAM models take a stuck-at or coupling fault, selected by plusargs or from the bench.
     - bench ``bist_faults``, mutants, ``make bist-netlist`` on the final netlist
   * - 21
     - The project's IR check read 1.14% at 1.25 times peak while the sign-off read 1.31% at peak, although static drop scales with current.
     - low
     - The sign-off adds the stated macro powers to what the SRAM views give, where the check replaces them as the specification states, so the two count 34 mW apart. The check's figure stands, and the difference is stated with both figures.
     - ``make ir-125``, :doc:`ir_analysis`, :doc:`../runs/r09_ir`
   * - 22
     - The bypass bit's copy was given only as "when pass 1 starts, so a write during a frame changes only later frames". A write during a frame's input bypassed that frame, and a frame waiting behind another was copied 1,611 cycles after its last input beat, so the sentence misled and a bench could not tell a wrong copy cycle.
     - medium
     - The interface page gives the copy's bounds at the ports (:doc:`interface`, Bypass): a write answered before the last input beat applies, on an idle core one accepted up to two cycles after it applies and from three cycles on does not, one after the first output beat never applies, and between the bounds the whole frame takes one value.
     - ECO bench ``bypass_write``, model (``tests/cases/bypass_write``)
   * - 23
     - Release 1.0's ``descriptors`` case wrote bit 31 of ``DESC1_CONFIG`` as one, where it had no effect, so on release 1.1 that frame came out bypassed and the run failed at frame 1, beat 0.
     - high
     - The case writes the bit as zero. The interface page asks for bits 30:21 written as zero and tells software written for release 1.0 to write bit 31 as zero.
     - bench ``descriptors`` on both releases
   * - 24
     - The plan gave 1,044 flops in every ``clk`` chain, and the ECO stitches five new flops into chains 5 and 8 to 11.
     - low
     - The plan's Test section gives release 1.1's chain lengths.
     - ``make eco-checks`` (scan shift through every chain), :doc:`../runs/r14_bypass_eco`
   * - 25
     - A write to the bit in the cycle of the copy, and from one cycle before to four after it, on both phases of ``lite_clk``.
     - none
     - The bit is copied with the ring count and shift from the same register, so the frame takes the register's value before or after the write, wholly.
     - ECO bench ``bypass_write`` (writes accepted from one cycle before to four after the last input beat on an idle core; odd and even offsets take the two phases of ``lite_clk``)
   * - 26
     - A bypassed frame followed directly by a corrected one and the reverse, at full rate and with output stalls, with the next frame's copy while the last pass 5 groups are still in the group pipeline.
     - none
     - Each group carries the bit down the pipeline beside its pass and descriptor, and the phase loads only on an entry's first group. The next frame's first pass 1 group may carry the old bit, but pass 1 uses phase zero anyway.
     - ECO bench ``bypass``
   * - 27
     - ``rst_n`` during pass 5 of a bypassed frame, with the next frame offered in the first cycle after reset, and ``lite_rst_n`` alone during passes 2 and 5.
     - none
     - The frame in process is discarded by ``rst_n`` as before. The frame's copy has no reset but is always loaded before any pass 5. A ``lite_rst_n`` leaves the running frame's copy as it is.
     - ECO bench ``bypass`` (core reset in pass 5); ``lite_rst_n`` with the bit set only in the review's own simulation, not in the bench
   * - 28
     - The bit set on a frame without pilots, and the output value at phase zero (the +128 of the interpolation, saturation, the known-symbol flags).
     - none
     - Phase zero gives sine 0 and cosine 2047, so each component is (2047 y + 1024) >> 11 for all 4,096 values, and saturation never acts. The sideband is unchanged.
     - ECO bench ``bypass`` (frames without pilots, saturated inputs), model
   * - 29
     - The output-register gate was to cover 140 flops. If ``m_axis_tvalid`` were among them and the gate opened only when a beat entered the register, the sink would take a frame's last beat again in every cycle with ``m_axis_tready`` high until the next frame.
     - medium
     - The output register stays on the free clock, so ``m_axis_tvalid`` falls after the take as before. It carries 0.17 mW, and a gate would also launch the port's data later than its valid.
     - bench ``workload``, ``backpressure`` (every beat compared with the model), ``make lp-lockstep`` (every output on every cycle against release 1.1)
   * - 30
     - Flops behind a register-group gate arrive later by the gate's delay and their own subtree, which costs setup from the read registers to the lanes, hold on short paths into gated flops, and the scan links between free and gated flops.
     - medium
     - The description asks for gated flops to arrive with the free flops of their clock within the tree's skew target. The clock-tree stage moves gates that stand far from their registers to them before the tree is built, and the tree builder then balances the gated branches.
     - own ``skew-latency`` and ``clock-slew`` on the derivative, sign-off ``slack`` and ``clocks`` (:doc:`../runs/r16_low_power`)
   * - 31
     - The slot-sum macro is behind the phase detector's gate, which also clocks the registers that drive the macro, so its own gate takes one gate delay from its lead and from its input hold at FF.
     - medium
     - The macro stays behind the detector's gate, as in release 1.0, and hold at its inputs is repaired with delay cells in the layout.
     - sign-off ``slack`` at FF, the clock-tree stage's report of the macro leads (:doc:`../runs/r16_low_power`)
   * - 32
     - One gate covers a descriptor's nine words, while each word and byte had an enable of its own. Without those, a one-byte write would also change the other words.
     - medium
     - The gate opens for a write to any word of the descriptor, and inside it the word select and the byte strobes still choose which bits change.
     - bench ``registers`` and ``descriptors``, ``make lp-lockstep``
   * - 33
     - About 30 mW of the saving rests on the clock-edge energy of the SRAM views, which the specification replaces by the stated 8 mW and 2 mW for every active macro.
     - medium
     - The power page gives the saving with and without the views' clock energy and marks every power figure as an estimate. The stated macro powers stay on every macro, in the sign-off's power and in the IR checks at peak and at 1.25 times peak.
     - sign-off ``power`` and ``ir``, own ``ir-125``, :doc:`power`
   * - 34
     - The flop counts did not match the groups: the output store has 15 entries of 140 flops, not 14, and the copy holds the bypass bit besides the 377 descriptor flops.
     - low
     - The description lists 15 entry gates and the copy's 378 flops, the 377 of the descriptor copy with its point spacings and the bypass bit. The power script counts the flops behind each gate in the netlist.
     - ``scripts/power_groups.py`` (``gates.tsv``), :doc:`power`
   * - 35
     - A BIST run between frames needs the slot-sum macro's clock, which passes the phase detector's gate as well as its own.
     - low
     - The detector's enable already holds the BIST run, so both gates are open for the whole run.
     - own ``bist-netlist`` on the derivative (37 runs), bench ``bist``
   * - 36
     - The reset term on a macro gate clocks the macro during reset with ``ce_in`` low and puts ``rst_n`` on twelve gate enables, with no flop behind them to reset.
     - low
     - The macro gates leave the reset out. Every register gate keeps the reset of the flops behind it.
     - sign-off ``slack``, own ``xcheck``
   * - 37
     - Not every enable comes from a register: the writer's word enable depends on ``s_axis_tvalid`` within the cycle.
     - low
     - The description says so. The path from the port to the gate is timed with the port's input delay like any other.
     - sign-off ``slack`` and ``constrained``
   * - 38
     - An enable that is unknown after reset would give an unknown gated clock and unknown flops behind it.
     - low
     - Each register gate's enable holds the reset, and the other terms come from registers that the reset clears.
     - own ``xcheck`` on the derivative's RTL, synthesized and final netlists
   * - 39
     - The macro gate alone drives the macro's clock pin, and the 60 ps clock slew applies to its output.
     - low
     - The layout gives each macro gate the strongest gate cell (ICGx8DC) beside the macro's clock pin.
     - own ``clock-slew`` at every tree pin, both corners and modes
   * - 40
     - The description's read path was one cycle off (the multiplexer takes the read register two cycles after the read), and it did not say which gated groups the bypass patch touches, nor that the hand-off views change.
     - low
     - The description gives the cycles E, E+1 and E+2, says that the bypass patch touches only the descriptor copy, and that the integration takes the derivative's own Liberty and SDC.
     - bench runs, ``make lp-lockstep``, ``make lp-views``
   * - 41
     - Each gate's enable against the access it opens for: the macro's ``ce_in``, the read register in the cycle after the read, the write register with ``wr_en``, the store entry, the copy and the descriptor registers in the cycle in which release 1.1 wrote them.
     - none
     - Each enable is high in the cycle whose ending edge the access needs, so no access moves.
     - ``make lp-lockstep`` (every output on every cycle against release 1.1)
   * - 42
     - What ``rd_out`` holds while a macro's clock is stopped, and who reads it.
     - none
     - It holds the last access, and only the read register in the cycle after a read and the BIST compare after a BIST read take it.
     - bench runs, ``make lp-lockstep``
   * - 43
     - Scan shift and capture through every new gate, and a core reset or a lite reset with the gates closed.
     - none
     - The test enable opens every gate in shift; the gate's latch changes only while the clock is low; each register gate opens while its domain's reset is low.
     - own ``scan-shift`` and ``xcheck`` on the derivative, bench ``core_reset``, ``lite_reset``, ``resets``
   * - 44
     - A BIST start while a pass is running, and two gates in series.
     - none
     - The BIST waits until the stored frames have finished pass 5, as the interface specification states, and then opens every macro gate for its whole run. The second gate's latch follows its enable while the first holds the clock low, so the first edge passes whole or not at all.
     - bench ``bist``, own ``bist-netlist``
   * - 45
     - The row for the cycle in which pass 1 starts said bit 11 still reads zero. Where the frame follows a bypassed frame at once, that frame's bit 6 falls only at the end of that cycle, so a read sampled there shows bits 6 and 11 of the frame before (0x6D0 at edge 288 in the reviewer's run).
     - medium
     - The table gives that cycle the frame before's bits, zero on an idle core, and the copy cycle zero, with this frame's values from the edge that ends it.
     - bench ``bypass_status`` (hand-over of two frames in a row)
   * - 46
     - A ``lite_rst_n`` around the copy had no stated outcome: with its first low edge in the cycle pass 1 starts the copy takes the reset descriptor and the frame is corrected, two edges later it is bypassed.
     - medium
     - The register section states that ``lite_rst_n`` acts on the copy as a write of zero to every descriptor at its first low ``lite_clk`` edge.
     - bench ``bypass_status`` (lite reset around the copy)
   * - 47
     - The bounds of the bypass-write table on an idle core held only for a frame whose last word is full. With 12 or 16 symbols pass 1 starts one cycle later, and a write accepted three cycles after the last beat still applies.
     - medium
     - The bypass section states that both bounds move by one cycle where the last word holds fewer than ten symbols, as for the longest frame.
     - bench ``bypass_status`` (write around the copy of a short frame)
   * - 48
     - Bits 6 and 11 fall one edge later than the table said for a frame with an odd number of groups, since pass 5 then spends a cycle on the pad group of its last word, and the moment could not be checked at the ports.
     - low
     - The table anchors the fall to the end of pass 5, and the text gives it at the ports: 13 ``clk`` cycles before the ``tlast`` beat for an even number of groups and 12 for an odd one, with ``m_axis_tready`` high.
     - bench ``bypass_status`` (end of pass 5)
   * - 49
     - The interface did not say which ``clk`` cycle a register read shows, so no edge in the table could be checked from the ports.
     - low
     - The register section states that a read shows the ``clk`` cycle that ends at the ``lite_clk`` edge one ``lite_clk`` cycle after its address handshake.
     - bench ``bypass_status``
   * - 50
     - A read sampled in the cycle pass 1 starts or in the copy cycle of an idle core, and bits 4, 5 and 7 beside bit 11.
     - none
     - Both read zero until the edge that ends the copy cycle, and the other bits change at the same edge, so one read is consistent.
     - bench ``bypass_status``
   * - 51
     - Bit 11 as a register beside ``process_no_pilots`` (``busy`` and the copy's bit).
     - none
     - It would show the frame before's bit for one cycle after bit 6 rises; the specification takes both bits at one edge, which needs one gate and no register.
     - mutants of the RTL patch (Bypass status change, Mutants)
   * - 52
     - ``rst_n`` alone and both resets at the copy, the cycle after and mid-pass, ``lite_rst_n`` alone mid-frame, and power-on with the copy unknown.
     - none
     - Bit 11 reads zero from the first ``clk`` edge with ``rst_n`` low and at power-on, since bit 6 masks the copy, and stays one through a ``lite_rst_n`` mid-frame.
     - bench ``bypass_status``, own ``xcheck`` on the change
   * - 53
     - A ``DESCn_CONFIG`` write after the copy, and an output stalled by ``m_axis_tready`` while the frame's pass 5 ends.
     - none
     - The copy and bit 11 keep their value, which is always the one that pass 5 uses, and bits 6 and 11 fall while the beats are still inside the block.
     - bench ``bypass_status``
   * - 54
     - Three candidates on each ring cost 1,543 cells and 140 registers more per demapper lane than the first specification (synthesis of one lane), which filled 58.4% of the frozen outline less the macros against the target of 54% +- 2.
     - high
     - The nearer ring gives its point and both its neighbours and the other ring its point alone. A lane then costs 595 cells and 68 registers more, and the model gave the same accuracy in noise-free and noisy frames at every s.
     - own ``utilization`` and sign-off ``size`` on every layout
   * - 55
     - The detector's gain falls at large s, to about a tenth where ``L[k]^2 >> s`` is near 30: a symbol turned by 0.002 turn off an outer 64APSK point at s = 12 gives B against the turn, and at s = 11 and 12 the model's convergence check fails 11 of 96 frames. The old form was worse there.
     - medium
     - The algorithm page states the effect and the bound ``L[k]^2 >> s`` of at least 64 on every ring (s <= 10 for the channel's 64APSK, s <= 7 for its 256APSK), and the register map points to it.
     - model check ``check_convergence.py`` at the constellations' own s, and the weight-shift table of the model's notes
   * - 56
     - No fixed demapper vector had a tie between the two rings' points, which now decides the candidates and changes the result at s >= 12.
     - low
     - Three such symbols (64APSK, and 256APSK with the even ring outside and inside the pair) join the fixed vectors.
     - the model's demapper vectors against one lane (run 25)
   * - 57
     - The page said the other ring's term averages out over a symmetric constellation. The CORDIC's rounding breaks the mirror where a ring's points lie midway between the next ring's (0.08 of the outer half spacing at s = 13), and a constellation without the mirror ends 0.02 turn off at s = 14.
     - low
     - The page states the condition on the offsets, the residual and the limit at large s.
     - bench ``on_points``, model check ``on_points`` scenarios
   * - 58
     - The page called the other ring's term small. At s >= 19 a symbol on a 64APSK ring-1 point is pulled by 0.84 of the outer ring's half spacing, and only the average over the points cancels.
     - low
     - The page no longer calls it small, and says where it cancels.
     - model check ``on_points`` scenarios (s up to 31)
   * - 59
     - Symbols on a point, midway, at f = 32767 and 32768 and at the wrap, rings of one and two points, arcs at the clamp, one ring (R = 0 and 1), s = 0 and 31.
     - none
     - B is zero on a point and odd about it within 1 LSB at every s; W stays at most 1020 and l from 7 to 9; the page and the model agree on 300,038 cases.
     - the model's demapper vectors against one lane (run 25)
   * - 60
     - Noise of 10, 20 and 40 per component on four constellations, frames with pilots turned by 0.1 turn, every s from 0 to 31.
     - none
     - The mean residual stays under 0.013 of the outer half spacing, and the symbol error rate within 0.0007 of that at the true phase.
     - model check, bench ``on_points``
   * - 61
     - The limits of frames without pilots and of the tail under phase noise.
     - none
     - As stated: no slip in 20 frames at 775 Hz, 14 of 20 at 950 Hz, and 1 and 6 of 100 frames at 50 and 100 Hz of linewidth.
     - model check (limit runs, run 25)
   * - 62
     - The turnaround and the longest frame.
     - none
     - The demapper lies outside the turnaround, and its latency stays at 11 cycles.
     - bench ``throughput``, ``TURNAROUND_MAX``
