// Constellation descriptor copy

module descriptor_copy
  import crozon_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [1:0] select,
  input  logic [3:0][8:0][31:0] descriptor_words,
  output constellation_t constellation,
  output logic ready
);

  // One multiplier forms the spacings, one ring a cycle. The start cycle
  // looks up ring 0 straight from the registers, and pending[k] marks the
  // cycle that writes ring k, so ready rises 8 cycles after start.

  logic [8:0][31:0] words;
  logic [3:0] ring_count;
  logic [7:0][5:0] points;
  logic [7:0] pending;
  logic [10:0] next_radius;
  logic [5:0] next_points;
  logic [10:0] factor_radius;
  logic [14:0] factor_spacing;
  logic [25:0] product;
  logic [11:0] spacing;

  assign words = descriptor_words[select];

  // Clamp the ring count to 1 to 8 and add one to each point field
  always_comb begin
    ring_count = words[0][3:0];
    if (ring_count == 4'd0) begin
      ring_count = 4'd1;
    end else if (ring_count > 4'd8) begin
      ring_count = 4'd8;
    end
    for (int k = 0; k < 8; k++) begin
      points[k] = 6'(words[k + 1][15:11]) + 6'd1;
    end
  end

  // Copy the configuration and the rings
  always_ff @(posedge clk) begin
    if (start) begin
      constellation.rings <= ring_count;
      constellation.shift <= words[0][20:16];
      for (int k = 0; k < 8; k++) begin
        constellation.radius[k] <= {1'b0, words[k + 1][10:0]};
        constellation.points[k] <= points[k];
        constellation.offset[k] <= words[k + 1][31:16];
      end
    end
  end

  // Pick the ring for the multiplier, ring 0 from the registers at start
  // and ring k from the copy after pending[k-1]
  always_comb begin
    if (start) begin
      next_radius = words[1][10:0];
      next_points = points[0];
    end else begin
      next_radius = '0;
      next_points = '0;
      for (int k = 1; k < 8; k++) begin
        next_radius = next_radius | ({11{pending[k - 1]}} & constellation.radius[k][10:0]);
        next_points = next_points | ({6{pending[k - 1]}} & constellation.points[k]);
      end
    end
  end

  // Look up SPACING[n]
  always_ff @(posedge clk) begin
    factor_radius <= next_radius;
    factor_spacing <= spacing_constant(next_points);
  end

  // Form L = min((r SPACING[n] + 2048) >> 12, 4095)
  assign product = 26'(factor_radius) * 26'(factor_spacing) + 26'd2048;
  assign spacing = (product[25:24] != 2'd0) ? 12'd4095 : product[23:12];

  // Write the spacing of the ring that pending marks
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (pending[k]) begin
        constellation.spacing[k] <= spacing;
      end
    end
  end

  // Step through the rings. A start during a copy begins it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      ready <= 1'b0;
    end else if (start) begin
      pending <= 8'd1;
      ready <= 1'b0;
    end else begin
      pending <= pending << 1;
      if (pending[7]) begin
        ready <= 1'b1;
      end
    end
  end

  // SPACING[n] = round(2 pi 4096 / n)
  function automatic logic [14:0] spacing_constant(input logic [5:0] count);
    case (count)
      6'd1: spacing_constant = 15'd25736;
      6'd2: spacing_constant = 15'd12868;
      6'd3: spacing_constant = 15'd8579;
      6'd4: spacing_constant = 15'd6434;
      6'd5: spacing_constant = 15'd5147;
      6'd6: spacing_constant = 15'd4289;
      6'd7: spacing_constant = 15'd3677;
      6'd8: spacing_constant = 15'd3217;
      6'd9: spacing_constant = 15'd2860;
      6'd10: spacing_constant = 15'd2574;
      6'd11: spacing_constant = 15'd2340;
      6'd12: spacing_constant = 15'd2145;
      6'd13: spacing_constant = 15'd1980;
      6'd14: spacing_constant = 15'd1838;
      6'd15: spacing_constant = 15'd1716;
      6'd16: spacing_constant = 15'd1608;
      6'd17: spacing_constant = 15'd1514;
      6'd18: spacing_constant = 15'd1430;
      6'd19: spacing_constant = 15'd1355;
      6'd20: spacing_constant = 15'd1287;
      6'd21: spacing_constant = 15'd1226;
      6'd22: spacing_constant = 15'd1170;
      6'd23: spacing_constant = 15'd1119;
      6'd24: spacing_constant = 15'd1072;
      6'd25: spacing_constant = 15'd1029;
      6'd26: spacing_constant = 15'd990;
      6'd27: spacing_constant = 15'd953;
      6'd28: spacing_constant = 15'd919;
      6'd29: spacing_constant = 15'd887;
      6'd30: spacing_constant = 15'd858;
      6'd31: spacing_constant = 15'd830;
      6'd32: spacing_constant = 15'd804;
      default: spacing_constant = 15'd0;
    endcase
  endfunction

endmodule
