Interface
=========

Crozon-CPR takes descrambled DVB-S2X symbols on an AXI4-Stream, recovers
their carrier phase and returns the corrected symbols on a second
AXI4-Stream. Software sets the constellations, reads status and runs the
memory BIST over AXI4-Lite. This page defines what you see at the ports and
registers. The processing itself is defined in :doc:`algorithm`.

Clocks and resets
-----------------

.. table:: Clocks and resets

   ============== ====== ========== ==============================================
   port           dir    clock      description
   ============== ====== ========== ==============================================
   ``clk``        in     --         core clock, 1.0 GHz
   ``lite_clk``   in     --         register clock, 500 MHz, ``clk`` divided by
                                    two outside the block, rising edges aligned
   ``rst_n``      in     ``clk``    core reset, active low, synchronous
   ``lite_rst_n`` in     lite_clk   register reset, active low, synchronous
   ============== ====== ========== ==============================================

The two clocks are synchronous, so every path between them is timed and no
synchronizer is needed.

Release 1.3, the speed grade ``crozon_fast``, takes ``clk`` at up to
1.1 GHz (909 ps) and ``lite_clk`` at up to 550 MHz (1,818 ps), still divided
by two from ``clk`` with rising edges aligned, for a top symbol rate of
550 Mbaud. Its ports, registers and behaviour in cycles are release 1.2's.
No latency, turnaround or frame figure in cycles changes, and each reset's
minimum length stays the same number of cycles.

Symbol input
------------

.. table:: Input stream (``clk``)

   ======================== ==== =====================================================
   port                     dir  description
   ======================== ==== =====================================================
   ``s_axis_tvalid``        in   beat valid
   ``s_axis_tready``        out  beat accepted; low whenever ``rst_n`` is low
   ``s_axis_tdata[95:0]``   in   symbol k (0 to 3) in bits 24k+23:24k, I in the low
                                 12 bits and Q in the high 12 bits, two's complement
   ``s_axis_tlast``         in   last beat of a frame
   ``s_axis_tuser[11:0]``   in   sideband, see below
   ======================== ==== =====================================================

.. table:: Input sideband ``s_axis_tuser``

   ====== =================== =============================================
   bits   field               description
   ====== =================== =============================================
   3:0    ``symbol_valid``    symbol k is present; must run from symbol 0
   4      ``frame_start``     first beat of a frame
   5      ``pilots``          the frame has pilot blocks (first beat)
   7:6    ``descriptor``      constellation descriptor index (first beat)
   11:8   ``slot_start``      symbol k is the first of the header or of a
                              data slot
   ====== =================== =============================================

The block accepts a beat in every cycle while a buffer is free. At 500 Mbaud
a beat arrives every eight cycles. Only the run of valid symbols that starts
at symbol 0 is taken. A valid bit after the first clear one, a missing
``frame_start`` on a frame's first beat, or one on a later beat, is a format
error: the symbols are handled as stated and the error is counted. After a
core reset, and after each ``tlast``, the block discards beats until one
carries ``frame_start``, and counts each discarded beat as a format error.

A beat counts as at most one format error, whatever its faults (a discarded
beat, a gap in ``symbol_valid``, a repeated ``frame_start``, whose other
fields are then ignored, or symbols past entry 127). A frame whose beats
carry no valid symbol produces no output and is not counted.

The block checks ``slot_start`` on the accepted symbols of entries 0 to 127
against its own slot sequence and counts a frame with any difference as a
slot-mark error. The frame is processed with its own sequence.

Corrected output
----------------

.. table:: Output stream (``clk``)

   ======================== ==== =====================================================
   port                     dir  description
   ======================== ==== =====================================================
   ``m_axis_tvalid``        out  beat valid
   ``m_axis_tready``        in   beat taken
   ``m_axis_tdata[119:0]``  out  symbol k (0 to 4) in bits 24k+23:24k, I low, Q high
   ``m_axis_tlast``         out  last beat of a frame
   ``m_axis_tuser[18:0]``   out  sideband, see below
   ======================== ==== =====================================================

.. table:: Output sideband ``m_axis_tuser``

   ====== =================== =============================================
   bits   field               description
   ====== =================== =============================================
   4:0    ``symbol_valid``    symbol k is a frame symbol (clear for the pad
                              positions after a pilot block)
   9:5    ``slot_start``      symbol k is the first of the header or of a
                              data slot
   14:10  ``known``           symbol k is a header or pilot symbol
   15     ``frame_start``     first beat of a frame
   17:16  ``descriptor``      the frame's descriptor index
   18     ``no_pilots``       the frame's ``pilots`` flag is clear, so its
                              track rests on decisions alone
   ====== =================== =============================================

Each beat carries one group of five symbols as defined in :doc:`algorithm`.
``descriptor`` and ``no_pilots`` are set on every beat of the frame,
``frame_start`` on its first beat only. Positions whose ``symbol_valid``
bit is clear carry zero.
A frame's output begins with its header and keeps the input order. The
output stream holds every signal stable while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low. The output sideband has 19 bits rather than the 18
of the first plan: bit 18 marks frames without pilots.

Registers
---------

AXI4-Lite slave on ``lite_clk``: 12-bit byte address, 32-bit data, ``wstrb``
honoured per byte, no ``prot``. Every response is OKAY. Unmapped addresses
read as zero and ignore writes. The slave takes one write and one read at a
time. A write's address and data may arrive in either order. A read returns
the registers as they stand in the ``clk`` cycle that ends at the ``lite_clk``
edge one ``lite_clk`` cycle after its address handshake. All ready outputs
are low while ``lite_rst_n`` is low. The two low address bits are
ignored. Bits that the map does not name read as zero and ignore writes,
except bits 30:21 of ``DESCn_CONFIG`` (below).
``irq`` is a level, high while any enabled cause is pending. ``irq`` is
registered: it follows ``IRQ_STATUS`` and ``IRQ_ENABLE`` one ``lite_clk``
cycle later.

.. table:: Register map

   ======== ==================== ==== ===================================================
   offset   name                 type description
   ======== ==================== ==== ===================================================
   0x000    ``ID``               RO   0x43505231
   0x004    ``COMMAND``          W    bit 0 starts the memory BIST, bit 1 clears the
                                      counters; reads return the commands still pending
   0x008    ``STATUS``           RO   see below
   0x00C    ``IRQ_STATUS``       W1C  bit 0 frame output, 1 BIST done, 2 slot-mark error,
                                      3 format error, 4 core reset seen
   0x010    ``IRQ_ENABLE``       RW   the same bits; reset value 0
   0x014    ``BIST_FAIL``        RO   bits 11:0, one for each macro, set when it failed
                                      the last finished BIST run (0 to 9 frame
                                      buffers, 10 slot sums, 11 track)
   0x018    ``FRAME_COUNT``      RO   frames output
   0x01C    ``SLOT_ERRORS``      RO   frames with a slot-mark error
   0x020    ``FORMAT_ERRORS``    RO   format errors
   0x024    ``TURNAROUND_MAX``   RO   longest pass turnaround in ``clk`` cycles,
                                      cleared with the counters. Cycles in which
                                      pass 5 waits for room at the output count, so
                                      the limit of 60 holds while ``m_axis_tready``
                                      stays high
   0x100    ``DESC0_CONFIG``     RW   bits 3:0 ring count, bits 20:16 weight shift s
                                      (keep ``L^2 >> s`` at 64 or more on every ring,
                                      :doc:`algorithm`, Limits of the method),
                                      bit 31 bypass (release 1.1)
   0x104    ``DESC0_RING0``      RW   bits 10:0 radius, 15:11 points minus 1, 31:16 offset
   ...      ...                  ...  rings 1 to 7 at 0x108 to 0x120
   0x140    ``DESC1_CONFIG``     RW   descriptor 1, laid out as descriptor 0
   0x180    ``DESC2_CONFIG``     RW   descriptor 2
   0x1C0    ``DESC3_CONFIG``     RW   descriptor 3
   ======== ==================== ==== ===================================================

.. table:: ``STATUS``

   ====== =====================================================
   bits   field
   ====== =====================================================
   0      BIST running
   1      the last finished BIST run passed
   2      a BIST start has reached the core: the input is held from the
          next frame boundary until the run ends
   3      core in reset (``rst_n`` low at the last ``lite_clk`` edge)
   5:4    descriptor index of the frame in process
   6      a frame is in process
   7      the frame in process has its ``pilots`` flag clear
   9:8    its descriptor index (bit 10 set), zero otherwise
   10     a frame received in full waits for pass 1
   11     the frame in process is bypassed (``crozon_fast_metal``
          only, see Bypass status)
   ====== =====================================================

The counters saturate at 2^32 - 1, are cleared by ``rst_n`` or by the clear
command, and count in the ``clk`` domain.

Descriptors reset to zero. A descriptor is copied into the core when its
frame's pass 1 starts, so writing it afterwards changes only later frames.
``lite_rst_n`` acts on the copy as a write of zero to every descriptor at
the first ``lite_clk`` edge with ``lite_rst_n`` low: a frame whose copy is
taken after that edge runs with the reset values, and one whose copy was
taken at that edge or before keeps the values written.

Bits 30:21 of ``DESCn_CONFIG`` are stored and read back, and have no effect.
Write them as zero.

Bypass
~~~~~~

Release 1.1 adds the bypass bit, bit 31 of ``DESCn_CONFIG`` (reset 0). It
serves bring-up, where you run the LLR stage on a frame as it was received.
The bit is copied into the core with the rest of the descriptor when the
frame's pass 1 starts, so a write after that changes only later frames.
In release 1.0 the bit was stored and read back without effect, so
software written for release 1.0 must write it as zero.

Pass 1 of a frame starts once the frame has been received in full and the
frame before it, if any, has issued the last group of its pass 5. The copy
is taken in the ``clk`` cycle after that. At the ports, a write of
``DESCn_CONFIG`` meets a frame under that descriptor as follows.

.. table:: Bypass writes around a frame's copy

   ================================================ ==========================
   write                                            applies to the frame
   ================================================ ==========================
   response given before the frame's last input     yes
   beat is accepted
   address and data accepted at most two ``clk``    yes
   cycles after the last input beat, on an idle
   core
   address and data accepted three or more ``clk``  no
   cycles after the last input beat, on an idle
   core
   accepted after the frame's first output beat     no
   any other                                        either value, and the
                                                    whole frame takes that one
   ================================================ ==========================

The two bounds on an idle core hold where the frame's last word is full,
that is where the length of its last entry is a multiple of ten symbols.
Where the last word holds fewer, as for a frame of 1,570 symbols with
pilots, pass 1 starts one
cycle later and both bounds move by one: a write accepted at most three
``clk`` cycles after the last input beat applies, and one accepted four or
more cycles after it does not.

A frame whose copy has the bit set runs its four estimation passes as
usual. Its counters, ``STATUS`` (bit 11 of ``crozon_fast_metal`` aside),
``TURNAROUND_MAX``, output sideband and timing are the same as without the
bit. Pass 5 derotates every symbol by
phase zero instead of the estimated track, exactly as pass 1 does, so each
output component is

``y' = (2047 * y + 1024) >> 11``

for the stored component y (two's complement, arithmetic shift). That is
the stored symbol scaled by 2047/2048 and rounded, not the stored symbol
itself: a component from -1023 to 1024 comes out unchanged, while 2047
gives 2046 and -2048 gives -2047. :doc:`algorithm` gives the rotation.
Frames before and after a bypassed frame are corrected as usual, whatever
their order.

Bypass status
~~~~~~~~~~~~~

Release 1.4 has two layouts. ``crozon_fast_spares`` is the speed grade with
spare cells and behaves exactly as release 1.3. ``crozon_fast_metal`` is the
same layout changed on its metal layers alone, and adds ``STATUS`` bit 11,
which reads one while a frame is in process and that frame's descriptor
copy has its bypass bit set. Software can then tell that the frame now
being recovered will leave the block uncorrected. In every other layout the
bit is reserved and reads zero.

Bit 11 is bit 6 and the copy's bypass bit, both taken at the same ``clk``
edge. It therefore never reads one while bit 6 reads zero, and one read of
``STATUS`` returns both bits from the same ``clk`` cycle. The bypass bit of
the copy is the one that the frame runs with, which the table of bypass
writes above decides, so a write of ``DESCn_CONFIG`` after the copy does not
change bit 11 of the frame in process.

.. table:: ``STATUS`` bit 11 at the edges of a frame

   ================================= ==================================================
   moment                            bits 6 and 11
   ================================= ==================================================
   the cycle pass 1 starts           still those of the frame before, where its bit 6
                                     has not yet fallen, and zero on an idle core
   the copy cycle, the next one      zero; both take this frame's values at the edge
                                     that ends it, bit 11 the copy's bypass bit
   passes 1 to 5 of the frame        one and the copy's bypass bit, steady
   the end of pass 5                 both fall at the second ``clk`` edge after pass 5
                                     ends, while the frame's last beats are still on
                                     their way to ``m_axis``
   ``rst_n`` low                     zero from the first ``clk`` edge with ``rst_n``
                                     low, until a later frame's copy
   ``lite_rst_n`` low alone          unchanged: a frame in process keeps its copy
   ================================= ==================================================

On an idle core, bits 6 and 11 rise five ``clk`` cycles after the frame's
last input beat is accepted, or six where its last word holds fewer than
ten symbols. Pass 5 ends in the cycle in which it issues the frame's last group, or,
where the frame has an odd number of groups, in the cycle after it, which
issues the pad group that fills the last word. With ``m_axis_tready`` held
high, bits 6 and 11 fall 13 ``clk`` cycles before the ``tlast`` beat is
accepted for an even number of groups and 12 for an odd one.

Bit 6 falls between two frames for at least one ``clk`` cycle, which a
``lite_clk`` read need not see, so bit 11 can read one across two bypassed
frames in a row.

Resets
------

.. table:: Resets

   ===================== ============== =================================================
   reset                 minimum length effect
   ===================== ============== =================================================
   ``rst_n`` alone       4 ``clk``      stored and partly output frames are discarded,
                         cycles         the output stream drops ``tvalid`` without
                                        ``tlast``, a BIST run is aborted with no done
                                        event, counters, ``BIST_FAIL`` and ``STATUS``
                                        bit 1 clear; registers keep their values and
                                        ``IRQ_STATUS`` bit 4 is set
   ``lite_rst_n`` alone  2 ``lite_clk`` registers and pending commands return to their
                         cycles         reset values; frames in process continue with
                                        their descriptor copy; ``STATUS``,
                                        ``BIST_FAIL``, the counters and
                                        ``TURNAROUND_MAX`` keep the core's values
   both                  the longer     everything returns to its reset state
   ===================== ============== =================================================

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is gated by ``rst_n`` and the AXI4-Lite ready outputs by
``lite_rst_n``. An access is accepted in the first cycle after a reset ends.

Events between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

Commands and done events cross as toggle pairs. While either reset pin is
low, the receiving end copies the sending end and raises no event. A command
is pending while ``COMMAND`` reads it. One still pending when ``rst_n`` falls,
or written while ``rst_n`` is low, is sent after ``rst_n`` rises. A BIST start
that ``COMMAND`` no longer reads has reached the core. A BIST start that has
reached the core is
aborted by a later ``rst_n`` like any running BIST, with no done event. A done event raised within one ``clk`` cycle before
``rst_n`` is asserted can be lost, and ``IRQ_STATUS`` bit 4 then shows that the
core was reset.

Requests that meet
------------------

.. table:: Outcome of requests that meet

   ========================================== ========================================
   case                                       outcome
   ========================================== ========================================
   read and write of one register in one      the read returns the value before the
   ``lite_clk`` cycle                         write
   W1C of an ``IRQ_STATUS`` bit as its event  the bit stays set
   occurs
   descriptor write during a frame's passes   no effect on that frame
   descriptor write in the cycle of the copy  each register is copied either before or
                                              after the write
   bypass bit written around a frame's copy   as the table under Bypass gives; a frame
                                              is bypassed in whole or not at all
   BIST start during traffic                  the input is held from the next frame
                                              boundary, buffered frames finish pass 5,
                                              the BIST runs on all twelve macros, and
                                              input then resumes
   BIST start while a BIST run is busy        ignored
   counter clear as a counter counts          the counter reads zero
   ========================================== ========================================

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` serve the sixteen scan
chains, inserted after synthesis. In functional mode ``scan_en`` is low. In
shift mode it is high and both clocks run at 100 MHz.
