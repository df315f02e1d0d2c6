--- a/tb/crozon_tb.sv
+++ b/tb/crozon_tb.sv
@@ -43,6 +43,7 @@
   localparam int STATUS_IN_PROCESS = 6;
   localparam int STATUS_NO_PILOTS = 7;
   localparam int STATUS_BUFFERED = 10;
+  localparam int STATUS_BYPASSED = 11;
 
   // Architecture goals
   localparam int GOAL_FRAME_CYCLES = 16380;
@@ -780,6 +781,8 @@
       fail($sformatf("read of %03h answered %b, not OKAY", address, s_axil_rresp));
     if ($isunknown(data))
       fail($sformatf("read of %03h returned %h", address, data));
+    if (address == REG_STATUS && data[STATUS_BYPASSED] === 1'b1 && data[STATUS_IN_PROCESS] !== 1'b1)
+      fail($sformatf("STATUS %08h shows a bypassed frame with no frame in process", data));
   endtask
 
   task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
@@ -1165,7 +1168,7 @@
   task automatic expect_reset_values();
     expect_register(REG_ID, ID_VALUE);
     expect_register(REG_COMMAND, 32'h0, 32'h3);
-    expect_register(REG_STATUS, 32'h0, 32'h7FF);
+    expect_register(REG_STATUS, 32'h0, 32'hFFF);
     expect_register(REG_IRQ_STATUS, 32'h0, 32'h1F);
     expect_register(REG_IRQ_ENABLE, 32'h0, 32'h1F);
     expect_register(REG_BIST_FAIL, 32'h0, 32'hFFF);
@@ -1239,6 +1242,9 @@
             fail($sformatf("STATUS %08h during the passes of frame %0d (pilots %0d, descriptor %0d): in process %b, no pilots %b, descriptor %0d",
                            value, send_frame[id], frame_pilots[send_frame[id]], frame_descriptor[send_frame[id]],
                            value[STATUS_IN_PROCESS], value[STATUS_NO_PILOTS], value[5:4]));
+          if (value[STATUS_BYPASSED] !== frame_bypassed(send_frame[id]))
+            fail($sformatf("STATUS %08h during the passes of frame %0d: bypassed %b, the copy's bit %b",
+                           value, send_frame[id], value[STATUS_BYPASSED], frame_bypassed(send_frame[id])));
           next = id + 1;
           if (next < send_count && send_last_in[next] + margin <= status_start[r]) begin
             status_buffered++;
@@ -2425,6 +2431,319 @@
     finish_pass();
   endtask
 
+  // Bypass bit of a frame's descriptor copy, as regs.hex and writes.hex give it
+  function automatic logic frame_bypassed(input int frame);
+    logic [31:0] config_word;
+
+    config_word = copied_value(REG_DESCRIPTORS + 12'(64 * frame_descriptor[frame]), frame);
+    return config_word[31];
+  endfunction
+
+  // A read returns STATUS as it stands after the clk edge that follows its
+  // address handshake, so only even edges can be sampled. The trials below
+  // shift a frame by one cycle to reach the odd ones.
+  task automatic status_after(input longint sample, output logic [31:0] value);
+    if (is_lite_edge(sample) || cycle > sample - 2)
+      fail($sformatf("STATUS read after edge %0d cannot be placed at cycle %0d", sample, cycle));
+    wait_until_cycle(sample - 2);
+    lite_read(REG_STATUS, value);
+    if (last_ar_edge != sample - 1)
+      fail($sformatf("STATUS read meant for edge %0d had its address taken at edge %0d", sample, last_ar_edge));
+  endtask
+
+  function automatic longint even_sample(input longint edge_number);
+    return edge_number + edge_number % 2;
+  endfunction
+
+  task automatic expect_bypass_bits(input longint sample, input logic in_process, input logic bypassed, input string when);
+    logic [31:0] value;
+
+    status_after(sample, value);
+    if (value[STATUS_IN_PROCESS] !== in_process || value[STATUS_BYPASSED] !== bypassed)
+      fail($sformatf("STATUS %08h after edge %0d (%s): bits 6 and 11 are %b%b, expected %b%b", value, sample, when,
+                     value[STATUS_IN_PROCESS], value[STATUS_BYPASSED], in_process, bypassed));
+  endtask
+
+  // Edges of a frame on an idle core, from its last input beat (L) and its
+  // tlast output beat (T) with m_axis_tready high
+  localparam int COPY_EDGE_FULL = 5;
+  localparam int FALL_BEFORE_TLAST_EVEN = 13;
+  localparam int FALL_BEFORE_TLAST_ODD = 12;
+
+  longint tlast_latency [FRAMES];
+
+  function automatic longint copy_edge(input int frame);
+    return COPY_EDGE_FULL + (frame_symbols[frame] % 10 != 0);
+  endfunction
+
+  function automatic longint fall_edge(input int frame);
+    return tlast_latency[frame] - (frame_output_lines[frame] % 2 == 0 ? FALL_BEFORE_TLAST_EVEN : FALL_BEFORE_TLAST_ODD);
+  endfunction
+
+  // Offer frame on an idle core with its last beat at an edge of the given
+  // parity, and return the send and the edge of the last beat
+  task automatic place_send(input int frame, input int parity, output int id, output longint last_in);
+    source_gap = 1;
+    lite_wait(8);
+    at_falling_edge();
+    if ((cycle + 1 + frame_input_lines[frame]) % 2 != parity)
+      at_falling_edge();
+    last_in = cycle + 1 + frame_input_lines[frame];
+    id = push_send(frame);
+  endtask
+
+  task automatic check_last_in(input int id, input longint last_in);
+    if (send_last_in[id] != last_in)
+      fail($sformatf("the last input beat was taken at edge %0d, not at %0d", send_last_in[id], last_in));
+  endtask
+
+  task automatic check_tlast(input int id, input longint last_in);
+    int frame = send_frame[id];
+
+    if (send_last_out[id] - last_in != tlast_latency[frame])
+      fail($sformatf("frame %0d: tlast %0d cycles after the last input beat, %0d in its first run", frame,
+                     send_last_out[id] - last_in, tlast_latency[frame]));
+  endtask
+
+  // Rise at the copy edge and fall before tlast, sampled on both sides of
+  // each edge over the two parities
+  task automatic edge_trial(input int frame, input int parity);
+    int id;
+    longint last_in;
+    longint rise;
+    longint fall;
+    longint middle;
+    logic bypassed;
+
+    bypassed = frame_bypassed(frame);
+    place_send(frame, parity, id, last_in);
+    rise = last_in + copy_edge(frame);
+    fall = last_in + fall_edge(frame);
+    if (is_lite_edge(rise)) begin
+      expect_bypass_bits(rise - 1, 1'b0, 1'b0, "the cycle pass 1 starts");
+      expect_bypass_bits(rise + 5, 1'b1, bypassed, "pass 1");
+    end else begin
+      expect_bypass_bits(rise - 6, 1'b0, 1'b0, "before pass 1");
+      expect_bypass_bits(rise, 1'b1, bypassed, "the edge that ends the copy cycle");
+    end
+    middle = (rise + fall) / 2;
+    expect_bypass_bits(middle - middle % 2, 1'b1, bypassed, "mid-frame");
+    if (is_lite_edge(fall)) begin
+      expect_bypass_bits(fall - 1, 1'b1, bypassed, "the last edge before the fall");
+      expect_bypass_bits(fall + 5, 1'b0, 1'b0, "after the fall");
+    end else begin
+      expect_bypass_bits(fall - 6, 1'b1, bypassed, "before the fall");
+      expect_bypass_bits(fall, 1'b0, 1'b0, "the falling edge");
+    end
+    wait_send_out(id, 10000);
+    check_last_in(id, last_in);
+    check_tlast(id, last_in);
+    if (fall >= send_last_out[id])
+      fail($sformatf("frame %0d: bits 6 and 11 were meant to fall before tlast", frame));
+  endtask
+
+  // rst_n whose first low edge is at edge, from a falling clk edge before it
+  task automatic core_reset_from(input longint first_low);
+    if (cycle > first_low - 2)
+      fail($sformatf("rst_n cannot be placed at edge %0d from cycle %0d", first_low, cycle));
+    wait_until_cycle(first_low - 2);
+    at_falling_edge();
+    core_reset_request = CORE_RESET_CYCLES;
+    note($sformatf("rst_n low from edge %0d (%s)", first_low, edge_kind(first_low)));
+    while (rst_n !== 1'b1)
+      at_falling_edge();
+  endtask
+
+  // rst_n alone at offset from a frame's last input beat, with STATUS read on
+  // both sides of its first low edge. The frame is discarded, and the bits
+  // stay zero until the copy of the next frame, which runs as usual.
+  task automatic core_reset_trial(input int frame, input int parity, input longint offset, input string when);
+    int id;
+    int next;
+    longint last_in;
+    longint first_low;
+    longint rise;
+    logic bypassed;
+
+    bypassed = frame_bypassed(frame);
+    clear_irq_status();
+    place_send(frame, parity, id, last_in);
+    first_low = last_in + offset;
+    rise = last_in + copy_edge(frame);
+    note($sformatf("rst_n alone %s of frame %0d, %0d cycles after its last input beat", when, frame, offset));
+    fork
+      core_reset_from(first_low);
+      begin
+        if (is_lite_edge(first_low))
+          expect_bypass_bits(first_low - 1, first_low > rise, first_low > rise && bypassed, "the last edge before rst_n");
+        else
+          expect_bypass_bits(first_low, 1'b0, 1'b0, "the first edge with rst_n low");
+        expect_bypass_bits(first_low + 6 + first_low % 2, 1'b0, 1'b0, "rst_n low");
+      end
+    join
+    if (!send_dropped[id])
+      fail($sformatf("frame %0d was not discarded by rst_n", frame));
+    expect_bypass_bits(even_sample(cycle + 64), 1'b0, 1'b0, "after rst_n, with no frame");
+    place_send(frame, parity, next, last_in);
+    expect_bypass_bits(even_sample(last_in + 32), 1'b1, bypassed, "the next frame after rst_n");
+    wait_send_out(next, 10000);
+    check_last_in(next, last_in);
+  endtask
+
+  // lite_rst_n alone with its first low edge at offset from the last input
+  // beat: a copy taken at that edge or before keeps the bypass bit, a later
+  // one takes the reset values, as the zeroed copy of the case gives them
+  task automatic lite_reset_trial(input int frame, input int zeroed, input int parity, input longint offset);
+    int id;
+    int expected;
+    longint last_in;
+    longint first_low;
+    longint rise;
+
+    place_send(frame, parity, id, last_in);
+    first_low = last_in + offset;
+    rise = last_in + copy_edge(frame);
+    expected = first_low >= rise ? frame : zeroed;
+    send_frame[id] = expected;
+    if (!is_lite_edge(first_low))
+      fail($sformatf("lite_rst_n cannot start at edge %0d", first_low));
+    wait_until_cycle(first_low - 2);
+    lite_reset_pulse(REG_IRQ_ENABLE, 32'h0);
+    expect_bypass_bits(even_sample(cycle + 4), 1'b1, frame_bypassed(expected), "after lite_rst_n");
+    wait_send_out(id, 10000);
+    check_last_in(id, last_in);
+    note($sformatf("lite_rst_n from edge %0d, %0d after the copy edge: frame run as frame %0d", first_low, first_low - rise,
+                   expected));
+    write_descriptors();
+  endtask
+
+  // STATUS bit 11 at the edges of frames, under resets and descriptor writes
+  task automatic test_bypass_status();
+    int corrected;
+    int bypassed;
+    int partial;
+    int odd;
+    int zeroed;
+    int first;
+    int id;
+    longint last_in;
+    longint written;
+    logic [11:0] address;
+    logic [31:0] config_word;
+
+    watchdog_cycles = 60000;
+    load_case("bypass_status");
+    power_on();
+    write_descriptors();
+    corrected = noted_frame("corrected_even_full");
+    odd = noted_frame("bypassed_odd_partial");
+    partial = noted_frame("bypassed_even_partial");
+    bypassed = noted_frame("bypassed_even_full");
+    zeroed = noted_frame("zeroed_copy");
+
+    // Back to back in the order of the case, with STATUS read all along
+    at_falling_edge();
+    source_gap = 1;
+    first = send_count;
+    for (int f = 0; f < zeroed; f++)
+      void'(push_send(f));
+    status_polling = 1;
+    fork
+      poll_status();
+      begin
+        wait_all_out(20000);
+        status_polling = 0;
+      end
+    join
+    judge_status(first);
+    for (int i = first; i < send_count; i++) begin
+      if (status_judged[i] == 0)
+        fail($sformatf("no STATUS read fell inside the passes of frame %0d", send_frame[i]));
+      note($sformatf("frame %0d (%s): %0d STATUS reads in process checked, bypassed %b", send_frame[i],
+                     frame_note[send_frame[i]], status_judged[i], frame_bypassed(send_frame[i])));
+    end
+
+    // Frame timing on an idle core
+    for (int f = 0; f < zeroed; f++) begin
+      place_send(f, 0, id, last_in);
+      wait_send_out(id, 10000);
+      check_last_in(id, last_in);
+      tlast_latency[f] = send_last_out[id] - last_in;
+      note($sformatf("frame %0d: %0d groups, %0d symbols, tlast %0d cycles after the last input beat", f,
+                     frame_output_lines[f], frame_symbols[f], tlast_latency[f]));
+    end
+
+    // Rise and fall, each edge at both parities
+    for (int f = 0; f < zeroed; f++)
+      for (int parity = 0; parity < 2; parity++)
+        edge_trial(f, parity);
+    note("bits 6 and 11 rise and fall at the edges the specification gives");
+
+    // rst_n alone in the passes and around the copy
+    for (int parity = 0; parity < 2; parity++)
+      core_reset_trial(odd, parity, 40, "in the passes");
+    for (int offset = 1; offset <= 3; offset++)
+      for (int parity = 0; parity < 2; parity++)
+        core_reset_trial(bypassed, parity, copy_edge(bypassed) - 2 + offset, "around the copy");
+
+    // lite_rst_n alone in the passes, with the descriptor zeroed under the frame
+    place_send(odd, 0, id, last_in);
+    wait_until_cycle(last_in + 41);
+    lite_reset_pulse(REG_IRQ_ENABLE, 32'h0);
+    expect_register(REG_DESCRIPTORS + 12'(64 * frame_descriptor[odd]), 32'h0, descriptor_mask(12'h0));
+    expect_bypass_bits(even_sample(cycle + 4), 1'b1, 1'b1, "after lite_rst_n in the passes");
+    wait_send_out(id, 10000);
+    write_descriptors();
+
+    // lite_rst_n alone around the copy, at the copy edge and either side
+    for (int offset = -2; offset <= 1; offset++)
+      lite_reset_trial(bypassed, zeroed, (copy_edge(bypassed) + offset + 1) % 2, copy_edge(bypassed) + offset);
+
+    // Both resets in the passes and at the copy edge
+    for (int trial = 0; trial < 2; trial++) begin
+      place_send(bypassed, trial, id, last_in);
+      if (trial == 0)
+        wait_until_cycle(last_in + 40);
+      else
+        wait_until_cycle(last_in + copy_edge(bypassed) - 3);
+      note($sformatf("both resets %s", trial == 0 ? "in the passes" : "at the copy edge"));
+      both_resets();
+      if (!send_dropped[id])
+        fail("the frame was not discarded by both resets");
+      expect_bypass_bits(even_sample(cycle + 4), 1'b0, 1'b0, "after both resets");
+      write_descriptors();
+      send_and_check(partial);
+    end
+
+    // DESCn_CONFIG writes that the copy of the frame in process has already
+    // taken: the first that the table of bypass writes keeps from an idle
+    // core's frame, and the first after the copy edge
+    for (int trial = 0; trial < 4; trial++) begin
+      id = trial < 2 ? bypassed : corrected;
+      address = REG_DESCRIPTORS + 12'(64 * frame_descriptor[id]);
+      config_word = copied_value(address, id) ^ 32'h8000_0000;
+      place_send(id, 0, first, last_in);
+      if (trial % 2 == 0)
+        written = last_in + 3;
+      else
+        written = last_in + copy_edge(id) + 2 - is_lite_edge(last_in + copy_edge(id) + 1);
+      wait_until_cycle(written - 1);
+      lite_write(address, config_word);
+      if ((last_w_edge > last_aw_edge ? last_w_edge : last_aw_edge) != written)
+        fail($sformatf("the CONFIG write was taken at edge %0d, not at %0d", last_w_edge, written));
+      expect_register(address, config_word, descriptor_mask(12'h0));
+      expect_bypass_bits(even_sample(cycle + 4), 1'b1, frame_bypassed(id), "after a CONFIG write in the passes");
+      expect_bypass_bits(last_in + fall_edge(id) - 1 - (last_in + fall_edge(id) - 1) % 2, 1'b1, frame_bypassed(id),
+                         "at the end of pass 5 after a CONFIG write");
+      wait_send_out(first, 10000);
+      check_tlast(first, last_in);
+      note($sformatf("CONFIG of frame %0d written %0d cycles after its last input beat", id, written - last_in));
+      lite_write(address, copied_value(address, id));
+    end
+    note("CONFIG writes after the copy left bit 11 of the frame in process");
+    finish_pass();
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload": test_workload();
@@ -2441,6 +2760,7 @@
       "bist_faults": test_bist_faults();
       "bypass": test_bypass();
       "bypass_write": test_bypass_write();
+      "bypass_status": test_bypass_status();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
