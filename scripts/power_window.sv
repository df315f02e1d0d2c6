// Activity dump over the power window

`timescale 1ns / 1ps

module power_window;

  longint from_ns;
  longint to_ns;
  string file;

  // Dump the nets of the flat netlist alone, not the insides of the cell
  // models, which would take the run from minutes to hours. The run ends
  // with the window.
  initial begin
    if (!$value$plusargs("power_from_ns=%d", from_ns) || !$value$plusargs("power_to_ns=%d", to_ns)
        || !$value$plusargs("power_vcd=%s", file)) begin
      $display("power_window: +power_from_ns, +power_to_ns and +power_vcd are needed");
      $fatal(1);
    end
    if (to_ns <= from_ns) begin
      $display("power_window: the window %0d to %0d ns is empty", from_ns, to_ns);
      $fatal(1);
    end
    $dumpfile(file);
    #(from_ns * 1ns);
    $display("power_window: dumping from %0d ns", from_ns);
    $dumpvars(1, crozon_tb.dut);
    #((to_ns - from_ns) * 1ns);
    $dumpoff;
    $dumpflush;
    $display("POWER_WINDOW PASS %0d to %0d ns dumped to %s", from_ns, to_ns, file);
    $finish;
  end

endmodule

bind crozon_tb power_window window();
