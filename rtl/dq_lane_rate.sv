module dq_lane_rate #(
  parameter  int CANDIDATE_LEVELS = 2,
  localparam int PAIRS = (CANDIDATE_LEVELS + 1) / 2,
  localparam int NONZERO = 2 * PAIRS
) (
  input  logic                                clk,
  input  logic                                stage5_clk,
  input  logic                                core_clk,
  input  logic                                scan_en,

  input  logic                                rate_valid,
  input  logic [5:0]                          rate_addr,
  input  logic [63:0]                         rate_data,

  input  logic [1:0]                          cfg_coded_log2w,
  input  logic [1:0]                          cfg_coded_log2h,
  input  logic                                unit_start1,
  input  logic                                unit_start3,

  input  logic [3:0]                          group_x2,
  input  logic [3:0]                          group_y2,
  input  logic                                chroma2,
  input  logic                                chroma3,
  input  logic [4:0]                          diagonal3,
  input  logic                                flag_entry4,

  input  logic [1:0][NONZERO-1:0][13:0]       level3,
  input  logic [1:0][NONZERO-1:0][13:0]       distortion4,

  output logic [1:0][NONZERO-1:0][7:0][14:0]  level_cost5,
  output logic [1:0][NONZERO-1:0][3:0][14:0]  bypass_cost5,
  output logic [NONZERO-1:0][15:0]            start_cost5,
  output logic [NONZERO-1:0][10:0]            start_budget5,
  output logic [1:0][2:0][3:0][1:0][8:0]      sig_cost5,
  output logic [3:0][1:0][8:0]                bypass_zero_cost5,
  output logic [1:0][7:0]                     bypass_flag_cost5,
  output logic [1:0][7:0]                     zero_flag_cost5,
  output logic [1:0][NONZERO-1:0][3:0]        slot_stored5,
  output logic [1:0][NONZERO-1:0][2:0]        slot_sum1_5,
  output logic [1:0][NONZERO-1:0]             slot_over1_5
);

  localparam int SLOT_COUNT = 206;
  localparam int SIG_L = 0;
  localparam int SIG_C = 36;
  localparam int GT1_L = 60;
  localparam int PAR_L = 81;
  localparam int GT3_L = 102;
  localparam int GT1_C = 123;
  localparam int PAR_C = 134;
  localparam int GT3_C = 145;
  localparam int SBF_L = 156;
  localparam int SBF_C = 158;
  localparam int LX_L = 160;
  localparam int LY_L = 180;
  localparam int LX_C = 200;
  localparam int LY_C = 203;

  // rate table, one clock gate per word
  logic [SLOT_COUNT-1:0][15:0] cost_table;

  for (genvar w = 0; w < 52; w++) begin : g_word
    localparam int WIDTH = (SLOT_COUNT - 4 * w < 4) ? SLOT_COUNT - 4 * w : 4;

    logic                    word_clk;
    logic [16*WIDTH-1:0]     word_q;

    dq_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (rate_valid && rate_addr == 6'(w)),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= rate_data[16*WIDTH-1:0];
    end

    for (genvar i = 0; i < WIDTH; i++) begin : g_slot
      assign cost_table[4 * w + i] = word_q[16 * i +: 16];
    end
  end

  // slots of the last-position prefix for one axis and unit shape
  function automatic int prefix_slot(input int chroma, input int size, input int axis, input int bin);
    int base;
    int shift;
    if (chroma != 0) begin
      base = (axis != 0) ? LY_C : LX_C;
      shift = (size == 0) ? 0 : (size == 1) ? 1 : 2;
    end else begin
      base = ((axis != 0) ? LY_L : LX_L) + 3 * size + ((size + 1) >> 2);
      shift = (size + 3) >> 2;
    end
    return base + (bin >> shift);
  endfunction

  function automatic logic [2:0] last_suffix(input logic [3:0] group);
    return (group > 4'd3) ? 3'({1'b0, group[3:1]} - 4'd1) : 3'd0;
  endfunction

  // stage 3: last-position prefix costs
  logic [1:0] coded_log2w;
  logic [1:0] coded_log2h;

  always_ff @(posedge clk) begin
    if (unit_start1) begin
      coded_log2w <= cfg_coded_log2w;
      coded_log2h <= cfg_coded_log2h;
    end
  end

  // each axis sum is split in two halves to keep one adder tree per stage
  logic [1:0][1:0][11:0] prefix;

  always_comb begin
    logic [1:0]      size;
    logic [3:0]      group;
    logic [8:0][7:0] ones;
    logic [7:0]      zero_term;
    for (int axis = 0; axis < 2; axis++) begin
      size = (axis != 0) ? coded_log2h : coded_log2w;
      group = (axis != 0) ? group_y2 : group_x2;
      ones = '0;
      zero_term = '0;
      for (int shape = 0; shape < 8; shape++) begin
        if ({chroma2, size} == 3'(shape)) begin
          for (int bin = 0; bin < 2 * (shape % 4) + 3; bin++) begin
            ones[bin] = cost_table[prefix_slot(shape / 4, shape % 4, axis, bin)][15:8];
            if (group == 4'(bin)) begin
              zero_term = cost_table[prefix_slot(shape / 4, shape % 4, axis, bin)][7:0];
            end
          end
        end
      end
      prefix[axis][0] = {4'd0, zero_term};
      prefix[axis][1] = '0;
      for (int bin = 0; bin < 9; bin++) begin
        if (4'(bin) < group) begin
          prefix[axis][bin / 5] = prefix[axis][bin / 5] + {4'd0, ones[bin]};
        end
      end
    end
  end

  logic [1:0][1:0][11:0] prefix3;
  logic [2:0]            suffix3;

  always_ff @(posedge clk) begin
    prefix3 <= prefix;
    suffix3 <= last_suffix(group_x2) + last_suffix(group_y2);
  end

  // stage 4: table reads of the position and the level terms of every candidate
  function automatic logic [4:0] rice_length(input logic [13:0] value, input int rice);
    logic [13:0] prefix_value;
    logic [13:0] excess;
    logic [3:0]  top;
    prefix_value = value >> rice;
    if (prefix_value < 14'd5) begin
      return 5'(prefix_value) + 5'd1 + 5'(rice);
    end
    excess = prefix_value - 14'd4;
    top = 4'd0;
    for (int b = 0; b < 14; b++) begin
      if (excess[b]) begin
        top = 4'(b);
      end
    end
    return 5'd5 + {top, 1'b0} + 5'(rice);
  endfunction

  logic [1:0][2:0][3:0][7:0] sig_read;
  logic [1:0][4:0][7:0]      gt1_read;
  logic [1:0][4:0][7:0]      par_read;
  logic [1:0][4:0][7:0]      gt3_read;
  logic [1:0][1:0][7:0]      flag_read;
  logic [1:0][7:0]           gt1_last_read;
  logic [1:0][7:0]           par_last_read;
  logic [1:0][7:0]           gt3_last_read;

  always_comb begin
    sig_read = '0;
    gt1_read = '0;
    par_read = '0;
    gt3_read = '0;
    flag_read = '0;
    // the last position's level flags read context 0 of the component's group
    for (int b = 0; b < 2; b++) begin
      gt1_last_read[b] = chroma3 ? cost_table[GT1_C][8 * b +: 8] : cost_table[GT1_L][8 * b +: 8];
      par_last_read[b] = chroma3 ? cost_table[PAR_C][8 * b +: 8] : cost_table[PAR_L][8 * b +: 8];
      gt3_last_read[b] = chroma3 ? cost_table[GT3_C][8 * b +: 8] : cost_table[GT3_L][8 * b +: 8];
    end
    for (int set = 0; set < 3; set++) begin
      for (int si = 0; si < 4; si++) begin
        for (int b = 0; b < 2; b++) begin
          if (!chroma3) begin
            if (diagonal3[1]) begin
              sig_read[b][set][si] = cost_table[SIG_L + 12 * set + si + 8][8 * b +: 8];
            end else if (diagonal3[3]) begin
              sig_read[b][set][si] = cost_table[SIG_L + 12 * set + si + 4][8 * b +: 8];
            end else begin
              sig_read[b][set][si] = cost_table[SIG_L + 12 * set + si][8 * b +: 8];
            end
          end else begin
            if (diagonal3[1]) begin
              sig_read[b][set][si] = cost_table[SIG_C + 8 * set + si + 4][8 * b +: 8];
            end else begin
              sig_read[b][set][si] = cost_table[SIG_C + 8 * set + si][8 * b +: 8];
            end
          end
        end
      end
    end
    // elsewhere context 1 + gi plus the diagonal offset
    for (int gi = 0; gi < 5; gi++) begin
      for (int b = 0; b < 2; b++) begin
        if (!chroma3) begin
          if (diagonal3[0]) begin
            gt1_read[b][gi] = cost_table[GT1_L + gi + 16][8 * b +: 8];
            par_read[b][gi] = cost_table[PAR_L + gi + 16][8 * b +: 8];
            gt3_read[b][gi] = cost_table[GT3_L + gi + 16][8 * b +: 8];
          end else if (diagonal3[2]) begin
            gt1_read[b][gi] = cost_table[GT1_L + gi + 11][8 * b +: 8];
            par_read[b][gi] = cost_table[PAR_L + gi + 11][8 * b +: 8];
            gt3_read[b][gi] = cost_table[GT3_L + gi + 11][8 * b +: 8];
          end else if (diagonal3[4]) begin
            gt1_read[b][gi] = cost_table[GT1_L + gi + 6][8 * b +: 8];
            par_read[b][gi] = cost_table[PAR_L + gi + 6][8 * b +: 8];
            gt3_read[b][gi] = cost_table[GT3_L + gi + 6][8 * b +: 8];
          end else begin
            gt1_read[b][gi] = cost_table[GT1_L + gi + 1][8 * b +: 8];
            par_read[b][gi] = cost_table[PAR_L + gi + 1][8 * b +: 8];
            gt3_read[b][gi] = cost_table[GT3_L + gi + 1][8 * b +: 8];
          end
        end else begin
          if (diagonal3[0]) begin
            gt1_read[b][gi] = cost_table[GT1_C + gi + 6][8 * b +: 8];
            par_read[b][gi] = cost_table[PAR_C + gi + 6][8 * b +: 8];
            gt3_read[b][gi] = cost_table[GT3_C + gi + 6][8 * b +: 8];
          end else begin
            gt1_read[b][gi] = cost_table[GT1_C + gi + 1][8 * b +: 8];
            par_read[b][gi] = cost_table[PAR_C + gi + 1][8 * b +: 8];
            gt3_read[b][gi] = cost_table[GT3_C + gi + 1][8 * b +: 8];
          end
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int b = 0; b < 2; b++) begin
        flag_read[b][c] = chroma3 ? cost_table[SBF_C + c][8 * b +: 8] : cost_table[SBF_L + c][8 * b +: 8];
      end
    end
  end

  logic [1:0][NONZERO-1:0][4:0][9:0] flag_sum4;
  logic [NONZERO-1:0][9:0]           flag_last4;
  logic [1:0][NONZERO-1:0][3:0][8:0] remainder4;
  logic [1:0][NONZERO-1:0][3:0][8:0] bypass4;
  logic [1:0][NONZERO-1:0][3:0]      stored4;
  logic [1:0][NONZERO-1:0][2:0]      sum1_4;
  logic [1:0][NONZERO-1:0]           over1_4;
  logic [1:0][2:0][3:0][7:0]         sig_read4;
  logic [1:0][1:0][7:0]              flag_read4;
  logic [12:0]                       last_cost4;
  logic [10:0]                       budget;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int z = 0; z < NONZERO; z++) begin
        for (int gi = 0; gi < 5; gi++) begin
          if (level3[q][z] == 14'd1) begin
            flag_sum4[q][z][gi] <= {2'd0, gt1_read[0][gi]};
          end else begin
            flag_sum4[q][z][gi] <= {2'd0, gt1_read[1][gi]} + {2'd0, par_read[level3[q][z][0]][gi]}
                                 + {2'd0, gt3_read[(level3[q][z] >= 14'd4) ? 1 : 0][gi]};
          end
        end
        for (int r = 0; r < 4; r++) begin
          remainder4[q][z][r] <= (level3[q][z] >= 14'd4)
                               ? {rice_length((level3[q][z] - 14'd4) >> 1, r), 4'd0} : 9'd0;
          bypass4[q][z][r] <= {rice_length(level3[q][z], r), 4'd0};
        end
        if (q == 0) begin
          if (level3[0][z] == 14'd1) begin
            flag_last4[z] <= {2'd0, gt1_last_read[0]};
          end else begin
            flag_last4[z] <= {2'd0, gt1_last_read[1]} + {2'd0, par_last_read[level3[0][z][0]]}
                           + {2'd0, gt3_last_read[(level3[0][z] >= 14'd4) ? 1 : 0]};
          end
        end
        stored4[q][z] <= (level3[q][z] > 14'd15) ? {3'b111, level3[q][z][0]} : level3[q][z][3:0];
        sum1_4[q][z] <= (level3[q][z] < 14'd4) ? level3[q][z][2:0] : {2'b10, level3[q][z][0]};
        over1_4[q][z] <= level3[q][z] >= 14'd2;
      end
    end
    sig_read4 <= sig_read;
    flag_read4 <= flag_read;
    last_cost4 <= {1'b0, prefix3[0][0]} + {1'b0, prefix3[0][1]} + {1'b0, prefix3[1][0]} + {1'b0, prefix3[1][1]}
                + {6'd0, suffix3, 4'd0};
    if (unit_start3) begin
      budget <= 11'(7 << (cfg_coded_log2w + cfg_coded_log2h + 2));
    end
  end

  // stage 5: sums that the add-compare-select reads
  always_ff @(posedge stage5_clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int z = 0; z < NONZERO; z++) begin
        for (int k = 0; k < 8; k++) begin
          level_cost5[q][z][k] <= {1'b0, distortion4[q][z]}
                                + {5'd0, flag_sum4[q][z][(k < 4) ? k : 4]}
                                + {6'd0, remainder4[q][z][(k < 4) ? 0 : k - 4]};
        end
        for (int r = 0; r < 4; r++) begin
          bypass_cost5[q][z][r] <= {1'b0, distortion4[q][z]} + {6'd0, bypass4[q][z][r]};
        end
      end
    end
    for (int z = 0; z < NONZERO; z++) begin
      start_cost5[z] <= {2'd0, distortion4[0][z]} + {6'd0, flag_last4[z]}
                      + {7'd0, remainder4[0][z][0]} + {3'd0, last_cost4};
      start_budget5[z] <= budget - (over1_4[0][z] ? 11'd3 : 11'd1);
    end
    for (int b = 0; b < 2; b++) begin
      for (int set = 0; set < 3; set++) begin
        for (int si = 0; si < 4; si++) begin
          for (int c = 0; c < 2; c++) begin
            sig_cost5[b][set][si][c] <= {1'b0, sig_read4[b][set][si]}
                                      + (flag_entry4 ? {1'b0, flag_read4[1][c]} : 9'd0);
          end
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      bypass_flag_cost5[c] <= flag_entry4 ? flag_read4[1][c] : 8'd0;
      zero_flag_cost5[c] <= flag_read4[0][c];
      for (int r = 0; r < 4; r++) begin
        bypass_zero_cost5[r][c] <= 9'(16 * (1 + r)) + (flag_entry4 ? {1'b0, flag_read4[1][c]} : 9'd0);
      end
    end
    slot_stored5 <= stored4;
    slot_sum1_5 <= sum1_4;
    slot_over1_5 <= over1_4;
  end

endmodule
