Units and their interfaces
==========================

The block is one flat level, ``crozon``. Every unit below is one module in
``rtl/``, and the shared types and sizes are in ``rtl/crozon_pkg.sv``. All
units in the ``clk`` domain use ``rst_n`` as a synchronous active-low reset.
Control registers (valids, states, counters, flags) have a reset. Datapath
registers may go without one, since a reset valid bit discards what they hold.

Data flow
---------

``frame_writer`` packs input beats into 240-bit words and writes them to one of
the two buffers in ``frame_buffer``. When a frame is complete it hands a
``frame_info_t`` to ``pass_control``, which runs five passes over the buffer.
Each cycle of a pass issues one group of ``LANES`` symbols with the entry's
track phase and slope. ``derotator_lane`` rotates each symbol. In passes 1 to 4
``demapper_lane`` turns it into a contribution, which ``phase_detector`` adds
into the entry's sum and stores in the slot-sum memory. ``track_estimator``
takes each sum in order, runs the arctangent and writes the track memory.
When it has finished the pass's last entry it raises ``track_done`` and
``pass_control`` starts the next pass. In pass 5 the derotated groups go to
``output_stream``.

.. table:: Fixed latencies

   ====================================== ========
   step                                   cycles
   ====================================== ========
   frame buffer read, rd_en to rd_data    3
   track read, rd_en to rd_data           2
   derotator, input to output             7
   demapper, input to output              11
   ====================================== ========

frame_writer
------------

Ports: the ``s_axis_*`` inputs and ``s_axis_tready``; write port to
``frame_buffer``: ``wr_en``, ``wr_buffer``, ``wr_word[10:0]``,
``wr_data[239:0]``; ``frame_valid[1:0]`` and ``frame_info[1:0]``
(``frame_info_t``) to pass control and ``frame_release[1:0]`` (pulse) from it;
``hold`` from ``mbist`` and ``idle`` to it; event pulses ``slot_error`` and
``format_error``.

Frame k goes to buffer ``k mod 2``. ``frame_valid[b]`` rises with the frame's
last word and falls on ``frame_release[b]``. The writer takes no beat while
the next buffer is still valid, or while ``hold`` is set and no frame is in
progress. ``idle`` is high when no frame is in progress and ``hold`` has
stopped the input. ``s_axis_tready`` is a register ANDed with the ``rst_n``
pin.

frame_buffer
------------

Ten ``sram_256x256``, macro ``5b + m`` for buffer b. Ports: the write port
above, read port ``rd_en``, ``rd_buffer``, ``rd_word[10:0]``, and
``rd_data[239:0]`` valid ``BUFFER_READ_LATENCY`` cycles after ``rd_en``. Macro
``5b + (word mod 5)`` at row ``word div 5``. The read register of each macro is
in cycle 1 and the buffer-and-macro multiplexer in cycle 2. A write and a read
never meet on one buffer. The BIST bus (see ``mbist``) goes to every wrapper.

pass_control
------------

Takes ``frame_valid``/``frame_info``, gives ``frame_release``. Copies the
frame's descriptor from the register bank when the frame's pass 1 starts,
clamps the ring count to 1 to 8, and computes each ring's ``spacing`` one
ring a cycle with a shared multiplier, ready 11 cycles after the copy and so
long before the first data symbol of pass 2. Reads the track through the
track estimator's port (``track_rd_en``, ``track_rd_addr[6:0]``,
``track_rd_data[31:0]`` = {S, P}, latency 2, always granted). Drives the
group bus to the lanes, all registered and valid in the same cycle:
``group_valid``, ``group_tag`` (``group_tag_t``), ``group_phase[15:0]``,
``group_slope[15:0]``, and for each lane ``lane_symbol[23:0]``,
``lane_offset[7:0]`` (o - c_rel, signed), ``lane_tag`` (``lane_tag_t``).
Raises ``pass_start`` (pulse, with ``pass_number[2:0]``) to the estimator and
waits for ``track_done`` before the next pass. In pass 5 it issues a group only
when the output FIFO has room for it, counting the FIFO's ``beat_taken``
pulses, so that pass 5 runs at one group a cycle into a ready sink. It counts the turnaround from ``pass_last_in`` (phase
detector) to the first derotated group of the next pass and keeps the maximum
for ``TURNAROUND_MAX``. It drives the clock-gate enables of the lanes and
phase detector.

derotator_lane
--------------

One symbol per cycle. Inputs ``in_valid``, ``in_phase[15:0]``,
``in_slope[15:0]``, ``in_offset[7:0]``, ``in_symbol[23:0]``, ``in_tag``
(``lane_tag_t``). Outputs after 7 cycles: ``out_valid``, ``out_symbol[23:0]``,
``out_tag``. Stages: interpolation 2, sine and cosine 3, rotation 2.

demapper_lane
-------------

Inputs ``in_valid``, ``in_symbol[23:0]`` (derotated), ``in_tag``,
``in_soft`` (the pass is 2 to 4), and the ``constellation_t`` of the frame.
Outputs ``out_valid``, ``out_corr_i[17:0]``, ``out_corr_q[17:0]`` (signed
contribution), after its fixed latency (``DEMAPPER_LATENCY``, a parameter of
the module). A known symbol's contribution is computed at the input and
delayed. Data symbols outside passes 2 to 4 give zero.

phase_detector
--------------

Inputs: ``LANES`` contributions with ``in_valid`` and the group tag delayed to
match. Adds the lanes, accumulates the entry's 32-bit sums, and on the entry's
last group writes ``{SQ, SI}`` to the slot-sum ``sram_128x64`` at the entry
index and pulses ``entry_done`` with ``entry_done_index[6:0]``. Pulses
``pass_last_in`` when the last group of a pass enters. Read port for the
estimator: ``sum_rd_en``, ``sum_rd_addr[6:0]``, ``sum_rd_grant`` (low in a
cycle in which the detector writes), ``sum_rd_data[63:0]`` two cycles after a
granted request.

track_estimator
---------------

Inputs: ``pass_start`` with ``pass_number``, the frame's ``entries`` and
``pilots``, ``entry_done`` pulses, the slot-sum read port. Holds the track
``sram_128x64`` (bits 15:0 P, 31:16 S). Serves pass control's track reads with
priority. Processes entries in order as in :doc:`algorithm`, with a 12-cycle
arctangent, and pulses ``track_done`` once every entry of the pass has been
processed and written.

output_stream
-------------

Takes the derotated groups of pass 5 (symbols, lane tags, group tag) into a
``OUTPUT_FIFO_DEPTH``-beat FIFO and drives ``m_axis_*``. Pulses ``beat_taken``
for each beat handed over and ``frame_done`` with the ``tlast`` beat.

axil_regs
---------

The AXI4-Lite slave and register bank of :doc:`interface` in the ``lite_clk``
domain. Ready outputs are ANDed with the ``lite_rst_n`` pin. Gives the four
descriptors to pass control and takes status, counters and events from the
core.

event links
-----------

``event_to_core`` carries a command from ``lite_clk`` to ``clk``. A pending bit,
cleared only by ``lite_rst_n``, holds the command until the ``rst_n`` pin is
high at a ``lite_clk`` edge, and the toggle then flips. The core end follows
the toggle every ``clk`` cycle and raises ``event_pulse`` only when the
register domain's reset, sampled beside the toggle, was high.
``event_to_lite`` carries a pulse from ``clk`` to ``lite_clk``. Its toggle is
cleared by ``rst_n`` and flips at most once every two ``clk`` cycles, so that
two flips never fall within one ``lite_clk`` period, and requests in between
merge. The register end follows the toggle and raises ``event_pulse`` only
when ``rst_n``, sampled beside the toggle, was high. A clear of the toggle by
a core reset alone is therefore copied without an event.

mbist
-----

On the start event, sets ``hold`` and waits for the writer's ``idle`` and pass
control's ``idle``. Then runs March C- with a solid and a checkerboard
background on all twelve macros in parallel through the BIST bus:
``bist_active``, ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``,
``bist_background`` (0 solid, 1 checkerboard), ``bist_invert``,
``bist_check`` (compare the data of the read issued with this cycle's
address) and ``bist_clear``. Each wrapper returns a sticky ``bist_fail``,
which the frame buffer, phase detector (``bist_fail_sum``) and track
estimator (``bist_fail_track``) pass up. A
128-word macro takes part only at addresses below 128. Then it releases
``hold``, stores the fail flags and pulses ``done``.

sram_256x256 and sram_128x64
----------------------------

Wrap ``fakeram7_256x256`` or ``fakeram7_128x64``. Ports: ``clk``, ``rst_n``,
functional ``ce``, ``we``, ``addr`` (8 or 7 bits), ``wdata``, ``rdata`` (256 or
64 bits, one cycle after the read, straight from the macro), ``bist``
(``bist_bus_t``) and ``bist_fail``. While ``bist_active`` the BIST bus drives the macro, the write data is
the background pattern (all ``bist_invert`` for solid; alternating bits
starting with 0 at bit 0, inverted on odd rows, then XORed with
``bist_invert`` for checkerboard), and a read with ``bist_check`` is compared
with the same pattern in the following cycle.

clock_gate
----------

Wraps the kit's integrated clock gate: ``clk_in``, ``enable``, ``test_enable``
(``scan_en``), ``clk_out``. Every functional enable includes ``!rst_n``.
