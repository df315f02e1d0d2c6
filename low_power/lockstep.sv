// Release 1.1 and the derivative in lockstep

module crozon (
  input  logic clk,
  input  logic lite_clk,
  input  logic rst_n,
  input  logic lite_rst_n,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [95:0] s_axis_tdata,
  input  logic s_axis_tlast,
  input  logic [11:0] s_axis_tuser,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [119:0] m_axis_tdata,
  output logic m_axis_tlast,
  output logic [18:0] m_axis_tuser,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic irq,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  typedef struct packed {
    logic s_axis_tready;
    logic m_axis_tvalid;
    logic [119:0] m_axis_tdata;
    logic m_axis_tlast;
    logic [18:0] m_axis_tuser;
    logic s_axil_awready;
    logic s_axil_wready;
    logic s_axil_bvalid;
    logic [1:0] s_axil_bresp;
    logic s_axil_arready;
    logic s_axil_rvalid;
    logic [31:0] s_axil_rdata;
    logic [1:0] s_axil_rresp;
    logic irq;
    logic [15:0] scan_out;
  } outputs_t;

  outputs_t released;
  outputs_t derived;

  released_crozon u_released (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(released.s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(released.m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(released.m_axis_tdata),
    .m_axis_tlast(released.m_axis_tlast),
    .m_axis_tuser(released.m_axis_tuser),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(released.s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(released.s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(released.s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(released.s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(released.s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(released.s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(released.s_axil_rdata),
    .s_axil_rresp(released.s_axil_rresp),
    .irq(released.irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(released.scan_out)
  );

  low_power_crozon u_low_power (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(derived.s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(derived.m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(derived.m_axis_tdata),
    .m_axis_tlast(derived.m_axis_tlast),
    .m_axis_tuser(derived.m_axis_tuser),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(derived.s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(derived.s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(derived.s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(derived.s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(derived.s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(derived.s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(derived.s_axil_rdata),
    .s_axil_rresp(derived.s_axil_rresp),
    .irq(derived.irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(derived.scan_out)
  );

  // Drive the ports from release 1.1
  assign s_axis_tready = released.s_axis_tready;
  assign m_axis_tvalid = released.m_axis_tvalid;
  assign m_axis_tdata = released.m_axis_tdata;
  assign m_axis_tlast = released.m_axis_tlast;
  assign m_axis_tuser = released.m_axis_tuser;
  assign s_axil_awready = released.s_axil_awready;
  assign s_axil_wready = released.s_axil_wready;
  assign s_axil_bvalid = released.s_axil_bvalid;
  assign s_axil_bresp = released.s_axil_bresp;
  assign s_axil_arready = released.s_axil_arready;
  assign s_axil_rvalid = released.s_axil_rvalid;
  assign s_axil_rdata = released.s_axil_rdata;
  assign s_axil_rresp = released.s_axil_rresp;
  assign irq = released.irq;
  assign scan_out = released.scan_out;

  // Mask the data that no valid qualifies
  // Data registers without a reset start from different random values in
  // the two copies, so a bus is compared only while its valid is high.
  function automatic outputs_t qualified(input outputs_t value);
    qualified = value;
    if (!value.m_axis_tvalid) begin
      qualified.m_axis_tdata = '0;
      qualified.m_axis_tlast = 1'b0;
      qualified.m_axis_tuser = '0;
    end
    if (!value.s_axil_rvalid) begin
      qualified.s_axil_rdata = '0;
      qualified.s_axil_rresp = '0;
    end
  endfunction

  // Compare every output on every falling edge of clk, from the end of the
  // first reset of both domains on, later resets included
  logic core_reset_seen = 1'b0;
  logic lite_reset_seen = 1'b0;
  logic core_started = 1'b0;
  logic lite_started = 1'b0;
  int unsigned compared = 0;
  int unsigned mismatches = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (core_reset_seen) begin
      core_started <= 1'b1;
    end
    if (!lite_rst_n) begin
      lite_reset_seen <= 1'b1;
    end else if (lite_reset_seen) begin
      lite_started <= 1'b1;
    end
    if (core_started && lite_started) begin
      compared <= compared + 1;
      if (qualified(released) !== qualified(derived)) begin
        mismatches <= mismatches + 1;
        $error("LOCKSTEP MISMATCH at %0t: release 1.1 %h, derivative %h", $time, qualified(released), qualified(derived));
      end
    end
  end

  final begin
    $display("LOCKSTEP %0d cycles compared, %0d mismatches", compared, mismatches);
  end

endmodule
