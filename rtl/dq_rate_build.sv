module dq_rate_build (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [5:0]  word_addr,
  input  logic [63:0] word_data,

  output logic        rate_valid,
  output logic [5:0]  rate_addr,
  output logic [63:0] rate_data
);

  logic gated_clk;

  logic       split_valid;
  logic [5:0] split_addr;
  logic [7:0] split_zero;
  logic [7:0][3:0] split_msb;
  logic [7:0][4:0] split_fraction;

  logic [7:0][15:0] value;
  logic [7:0][3:0]  msb;
  logic [7:0][4:0]  fraction;
  logic [7:0][7:0]  cost;

  dq_clock_gate u_gate (
    .clk        (core_clk),
    .enable     (core_rst || word_valid || split_valid || rate_valid),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // cost(p) in even entries, cost(32768 - p) in odd ones, for the four contexts
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      value[2*i] = {1'b0, word_data[16*i +: 15]};
      value[2*i+1] = 16'h8000 - {1'b0, word_data[16*i +: 15]};
    end
  end

  // leading one and the five bits below it
  function automatic logic [3:0] leading_one(input logic [15:0] v);
    leading_one = '0;
    for (int b = 1; b < 16; b++) begin
      if (v[b]) begin
        leading_one = 4'(b);
      end
    end
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      msb[k] = leading_one(value[k]);
      fraction[k] = 5'(({value[k], 5'd0} >> msb[k]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      split_valid <= 1'b0;
      split_addr <= '0;
      split_zero <= '0;
      split_msb <= '0;
      split_fraction <= '0;
    end else begin
      split_valid <= word_valid;
      split_addr <= word_addr;
      for (int k = 0; k < 8; k++) begin
        split_zero[k] <= (value[k] == 16'd0);
        split_msb[k] <= msb[k];
        split_fraction[k] <= fraction[k];
      end
    end
  end

  // 16 * (15 - m) - T[f], and 255 for a zero value
  function automatic logic [4:0] log_table(input logic [4:0] f);
    case (f)
      5'd0:  log_table = 5'd0;
      5'd1:  log_table = 5'd1;
      5'd2:  log_table = 5'd1;
      5'd3:  log_table = 5'd2;
      5'd4:  log_table = 5'd3;
      5'd5:  log_table = 5'd3;
      5'd6:  log_table = 5'd4;
      5'd7:  log_table = 5'd5;
      5'd8:  log_table = 5'd5;
      5'd9:  log_table = 5'd6;
      5'd10: log_table = 5'd6;
      5'd11: log_table = 5'd7;
      5'd12: log_table = 5'd7;
      5'd13: log_table = 5'd8;
      5'd14: log_table = 5'd8;
      5'd15: log_table = 5'd9;
      5'd16: log_table = 5'd9;
      5'd17: log_table = 5'd10;
      5'd18: log_table = 5'd10;
      5'd19: log_table = 5'd11;
      5'd20: log_table = 5'd11;
      5'd21: log_table = 5'd12;
      5'd22: log_table = 5'd12;
      5'd23: log_table = 5'd13;
      5'd24: log_table = 5'd13;
      5'd25: log_table = 5'd13;
      5'd26: log_table = 5'd14;
      5'd27: log_table = 5'd14;
      5'd28: log_table = 5'd15;
      5'd29: log_table = 5'd15;
      5'd30: log_table = 5'd15;
      default: log_table = 5'd16;
    endcase
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (split_zero[k]) begin
        cost[k] = 8'd255;
      end else begin
        cost[k] = {~split_msb[k], 4'd0} - {3'd0, log_table(split_fraction[k])};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      rate_valid <= 1'b0;
      rate_addr <= '0;
      rate_data <= '0;
    end else begin
      rate_valid <= split_valid;
      rate_addr <= split_addr;
      for (int i = 0; i < 4; i++) begin
        rate_data[16*i +: 8] <= cost[2*i+1];
        rate_data[16*i+8 +: 8] <= cost[2*i];
      end
    end
  end

endmodule
