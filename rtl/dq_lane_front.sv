module dq_lane_front #(
  parameter  int CANDIDATE_LEVELS = 2,
  localparam int PAIRS = (CANDIDATE_LEVELS + 1) / 2,
  localparam int NONZERO = 2 * PAIRS
) (
  input  logic                          clk,
  input  logic                          stage5_clk,

  input  logic [15:0]                   coef,
  input  logic [15:0]                   cfg_scale,
  input  logic [4:0]                    cfg_shift,
  input  logic [15:0]                   cfg_dscale,
  input  logic                          unit_start2,

  output logic [1:0][NONZERO-1:0][13:0] level3,
  output logic [1:0][NONZERO-1:0][13:0] distortion4,

  output logic [1:0][NONZERO-1:0]       slot_valid5,
  output logic [1:0][NONZERO-1:0][1:0]  slot_index5,
  output logic [17:0]                   zero_cost5,
  output logic [15:0]                   coef_word5
);

  // stage 1: magnitude times scale, in two halves
  logic [15:0] magnitude;
  logic [23:0] product_low1;
  logic [23:0] product_high1;
  logic [4:0]  shift1;
  logic        sign1;

  assign magnitude = coef[15] ? 16'(-coef) : coef;

  always_ff @(posedge clk) begin
    product_low1 <= magnitude * cfg_scale[7:0];
    product_high1 <= magnitude * cfg_scale[15:8];
    shift1 <= cfg_shift;
    sign1 <= coef[15];
  end

  // stage 2: shift and saturate
  logic [31:0] product;
  logic [31:0] scaled;
  logic [17:0] t2;
  logic        sign2;

  assign product = {8'd0, product_low1} + {product_high1, 8'd0};
  assign scaled = product >> shift1;

  always_ff @(posedge clk) begin
    t2 <= (|scaled[31:18]) ? 18'h3ffff : scaled[17:0];
    sign2 <= sign1;
  end

  // stage 3: candidate levels and their distance to t
  logic [1:0][13:0]              low;
  logic [1:0][NONZERO-1:0][13:0] level;
  logic [1:0][NONZERO-1:0]       slot_valid;
  logic [1:0][NONZERO-1:0][1:0]  slot_index;
  logic [1:0][NONZERO-1:0][14:0] error_square;

  for (genvar q = 0; q < 2; q++) begin : g_quant
    localparam int OFFSET = 16 * q + 16 * (2 - CANDIDATE_LEVELS);

    logic [14:0] total;

    assign total = 15'(({2'd0, t2} + 20'(OFFSET)) >> 5);
    assign low[q] = (total[14] || total[13:0] == 14'd0) ? 14'd1 : total[13:0];

    for (genvar z = 0; z < NONZERO; z++) begin : g_slot
      localparam int STEP = 2 * (z % PAIRS);

      logic       round;
      logic [2:0] index;
      logic [8:0] error;
      logic [7:0] error_magnitude;

      // even slots take the even levels of the candidate range, odd slots the odd ones
      assign round = (z < PAIRS) ? low[q][0] : ~low[q][0];
      assign index = 3'd1 + {2'd0, round} + 3'(STEP);
      assign level[q][z] = low[q] + {13'd0, round} + 14'(STEP);
      assign slot_valid[q][z] = index <= 3'(CANDIDATE_LEVELS);
      assign slot_index[q][z] = index[1:0];

      // the distance to every nonzero candidate is below 129, so nine low bits are exact
      assign error = t2[8:0] + 9'(16 * q) - {level[q][z][3:0], 5'd0};
      assign error_magnitude = error[8] ? 8'(-error) : error[7:0];
      assign error_square[q][z] = 15'(error_magnitude * error_magnitude);
    end
  end

  logic [1:0][NONZERO-1:0][14:0] error_square3;
  logic [1:0][NONZERO-1:0]       slot_valid3;
  logic [1:0][NONZERO-1:0][1:0]  slot_index3;
  logic [33:0]                   t_square3;
  logic                          t_large3;
  logic [15:0]                   coef_word3;

  always_ff @(posedge clk) begin
    level3 <= level;
    slot_valid3 <= slot_valid;
    slot_index3 <= slot_index;
    error_square3 <= error_square;
    t_square3 <= t2[16:0] * t2[16:0];
    t_large3 <= t2[17];
    coef_word3 <= {sign2, 1'(low[1] - low[0]), low[0]};
  end

  // stage 4: distortion scale
  logic [15:0] dscale;

  always_ff @(posedge clk) begin
    if (unit_start2) begin
      dscale <= cfg_dscale;
    end
  end

  logic [41:0]                  zero_low4;
  logic [41:0]                  zero_high4;
  logic                         zero_large4;
  logic [1:0][NONZERO-1:0]      slot_valid4;
  logic [1:0][NONZERO-1:0][1:0] slot_index4;
  logic [15:0]                  coef_word4;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int z = 0; z < NONZERO; z++) begin
        distortion4[q][z] <= 14'(({16'd0, error_square3[q][z]} * {15'd0, dscale}) >> 16);
      end
    end
    zero_low4 <= t_square3 * dscale[7:0];
    zero_high4 <= t_square3 * dscale[15:8];
    zero_large4 <= t_large3 & (dscale != 16'd0);
    slot_valid4 <= slot_valid3;
    slot_index4 <= slot_index3;
    coef_word4 <= coef_word3;
  end

  // stage 5: distortion of level 0
  logic [33:0] zero_scaled;

  assign zero_scaled = 34'(({8'd0, zero_low4} + {zero_high4, 8'd0}) >> 16);

  always_ff @(posedge stage5_clk) begin
    zero_cost5 <= (zero_large4 || zero_scaled[33:18] != 16'd0) ? 18'h3ffff : zero_scaled[17:0];
    slot_valid5 <= slot_valid4;
    slot_index5 <= slot_index4;
    coef_word5 <= coef_word4;
  end

endmodule
