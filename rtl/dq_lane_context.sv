module dq_lane_context #(
  parameter  int CANDIDATE_LEVELS = 2,
  localparam int PAIRS = (CANDIDATE_LEVELS + 1) / 2,
  localparam int NONZERO = 2 * PAIRS,
  localparam int SLOTS = 1 + NONZERO,
  localparam int PRED_CANDIDATES = 4 * SLOTS,
  localparam int CANDIDATES = PRED_CANDIDATES + NONZERO
) (
  input  logic                           clk,

  input  logic                           pos_local0,
  input  logic                           pos_tap_next,
  input  logic [1:0]                     pos_lx,
  input  logic [1:0]                     pos_ly,
  input  logic [2:0]                     pos_sx,
  input  logic [2:0]                     pos_sy,

  input  logic [1:0]                     next_lx,
  input  logic [1:0]                     next_ly,
  input  logic [2:0]                     next_sx,
  input  logic [2:0]                     next_sy,

  input  logic [1:0][NONZERO-1:0][3:0]   slot_stored,
  input  logic [1:0][NONZERO-1:0][2:0]   slot_sum1,

  input  logic [3:0]                     state_nonzero,
  input  logic [3:0][2:0]                pick,
  input  logic [3:0][3:0]                pick_stored,
  input  logic [3:0]                     pick_nonzero,

  output logic [CANDIDATES-1:0][3:0]     candidate_sig_index,
  output logic [CANDIDATES-1:0][7:0]     candidate_level_ctx,
  output logic [CANDIDATES-1:0][3:0]     candidate_rice0,
  output logic [CANDIDATES-1:0]          candidate_enter_ctx
);

  // level store of each state
  logic [3:0][15:0][3:0]          current_q;
  logic [3:0][7:0][1:0][3:0][3:0] row_border_q;
  logic [3:0][7:0][1:0][3:0][3:0] column_border_q;
  logic [3:0][14:0][3:0]          corner_q;
  logic [3:0][7:0]                coded_column_q;
  logic [3:0][7:0]                coded_row_q;

  function automatic logic [2:0] tap_sum1(input logic [3:0] value);
    return (value < 4'd4) ? value[2:0] : {2'b10, value[0]};
  endfunction

  function automatic logic [15:0] context_hot(input logic [4:0] sum1, input logic [2:0] nsig,
                                              input logic [6:0] sumall);
    logic [3:0] sig_hot;
    logic [7:0] level_hot;
    logic [3:0] rice0_hot;
    logic [4:0] half;
    logic [4:0] greater;
    half = (sum1 + 5'd1) >> 1;
    greater = sum1 - {2'd0, nsig};
    sig_hot = '0;
    sig_hot[(half > 5'd3) ? 2'd3 : half[1:0]] = 1'b1;
    level_hot = '0;
    if (sumall >= 7'd48) begin
      level_hot[7] = 1'b1;
    end else if (sumall >= 7'd34) begin
      level_hot[6] = 1'b1;
    end else if (sumall >= 7'd27) begin
      level_hot[5] = 1'b1;
    end else begin
      level_hot[(greater > 5'd4) ? 3'd4 : greater[2:0]] = 1'b1;
    end
    rice0_hot = '0;
    if (sumall >= 7'd28) begin
      rice0_hot[3] = 1'b1;
    end else if (sumall >= 7'd14) begin
      rice0_hot[2] = 1'b1;
    end else if (sumall >= 7'd7) begin
      rice0_hot[1] = 1'b1;
    end else begin
      rice0_hot[0] = 1'b1;
    end
    return {rice0_hot, level_hot, sig_hot};
  endfunction

  logic below;
  logic right;

  assign below = pos_sx == next_sx;
  assign right = pos_sy == next_sy;

  // template of the next position on every predecessor, without this position
  for (genvar p = 0; p < 4; p++) begin : g_pred
    localparam int QUANT = p / 2;

    logic [4:0][3:0] tap;
    logic [4:0]      base_sum1;
    logic [2:0]      base_nsig;
    logic [6:0]      base_sumall;

    always_comb begin
      if (next_lx < 2'd3) begin
        tap[0] = current_q[p][{next_ly, next_lx + 2'd1}];
      end else begin
        tap[0] = column_border_q[p][next_sy][0][next_ly];
      end

      if (next_lx < 2'd2) begin
        tap[1] = current_q[p][{next_ly, next_lx + 2'd2}];
      end else begin
        tap[1] = column_border_q[p][next_sy][next_lx[0]][next_ly];
      end

      if (pos_tap_next) begin
        tap[2] = 4'd0;
      end else if (next_ly < 2'd3) begin
        tap[2] = current_q[p][{next_ly + 2'd1, next_lx}];
      end else begin
        tap[2] = row_border_q[p][next_sx][0][next_lx];
      end

      if (next_ly < 2'd2) begin
        tap[3] = current_q[p][{next_ly + 2'd2, next_lx}];
      end else begin
        tap[3] = row_border_q[p][next_sx][next_ly[0]][next_lx];
      end

      if (next_lx < 2'd3 && next_ly < 2'd3) begin
        tap[4] = current_q[p][{next_ly + 2'd1, next_lx + 2'd1}];
      end else if (next_ly < 2'd3) begin
        tap[4] = column_border_q[p][next_sy][0][next_ly + 2'd1];
      end else if (next_lx < 2'd3) begin
        tap[4] = row_border_q[p][next_sx][0][next_lx + 2'd1];
      end else begin
        tap[4] = corner_q[p][4'd7 + {1'b0, next_sx} - {1'b0, next_sy}];
      end

      base_sum1 = '0;
      base_nsig = '0;
      base_sumall = '0;
      for (int k = 0; k < 5; k++) begin
        base_sum1 += {2'd0, tap_sum1(tap[k])};
        base_nsig += {2'd0, |tap[k]};
        base_sumall += {3'd0, tap[k]};
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam int INDEX = p * SLOTS + s;
      localparam int Z = (s == 0) ? 0 : s - 1;

      logic [15:0] hot;
      logic        nonzero;

      if (s == 0) begin : g_zero
        assign hot = context_hot(base_sum1, base_nsig, base_sumall);
        assign nonzero = state_nonzero[p];
      end else begin : g_level
        assign hot = context_hot(base_sum1 + (pos_tap_next ? {2'd0, slot_sum1[QUANT][Z]} : 5'd0),
                                 base_nsig + {2'd0, pos_tap_next},
                                 base_sumall + (pos_tap_next ? {3'd0, slot_stored[QUANT][Z]} : 7'd0));
        assign nonzero = 1'b1;
      end

      assign candidate_sig_index[INDEX] = hot[3:0];
      assign candidate_level_ctx[INDEX] = hot[11:4];
      assign candidate_rice0[INDEX] = hot[15:12];

      assign candidate_enter_ctx[INDEX] = (below ? nonzero : coded_column_q[p][next_sx])
                                  | (right ? nonzero : coded_row_q[p][next_sy]);
    end
  end

  for (genvar z = 0; z < NONZERO; z++) begin : g_start
    localparam int INDEX = PRED_CANDIDATES + z;

    logic [15:0] hot;

    assign hot = context_hot(pos_tap_next ? {2'd0, slot_sum1[0][z]} : 5'd0,
                             {2'd0, pos_tap_next},
                             pos_tap_next ? {3'd0, slot_stored[0][z]} : 7'd0);
    assign candidate_sig_index[INDEX] = hot[3:0];
    assign candidate_level_ctx[INDEX] = hot[11:4];
    assign candidate_rice0[INDEX] = hot[15:12];
    assign candidate_enter_ctx[INDEX] = below | right;
  end

  // survivor copy with this position written in place
  logic [3:0][15:0][3:0]          current_next;
  logic [3:0][7:0][1:0][3:0][3:0] row_border_next;
  logic [3:0][7:0][1:0][3:0][3:0] column_border_next;
  logic [3:0][14:0][3:0]          corner_next;
  logic [3:0][7:0]                coded_column_next;
  logic [3:0][7:0]                coded_row_next;

  logic [3:0] corner_index;

  assign corner_index = 4'd7 + {1'b0, pos_sx} - {1'b0, pos_sy};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      current_next[m] = ({64{pick[m][0]}} & current_q[2 * (m % 2)])
                      | ({64{pick[m][1]}} & current_q[2 * (m % 2) + 1]);
      row_border_next[m] = ({256{pick[m][0]}} & row_border_q[2 * (m % 2)])
                         | ({256{pick[m][1]}} & row_border_q[2 * (m % 2) + 1]);
      column_border_next[m] = ({256{pick[m][0]}} & column_border_q[2 * (m % 2)])
                            | ({256{pick[m][1]}} & column_border_q[2 * (m % 2) + 1]);
      corner_next[m] = ({60{pick[m][0]}} & corner_q[2 * (m % 2)])
                     | ({60{pick[m][1]}} & corner_q[2 * (m % 2) + 1]);
      coded_column_next[m] = ({8{pick[m][0]}} & coded_column_q[2 * (m % 2)])
                           | ({8{pick[m][1]}} & coded_column_q[2 * (m % 2) + 1]);
      coded_row_next[m] = ({8{pick[m][0]}} & coded_row_q[2 * (m % 2)])
                        | ({8{pick[m][1]}} & coded_row_q[2 * (m % 2) + 1]);

      current_next[m][{pos_ly, pos_lx}] = pick_stored[m];
      if (pos_ly < 2'd2) begin
        row_border_next[m][pos_sx][pos_ly[0]][pos_lx] = pick_stored[m];
      end
      if (pos_lx < 2'd2) begin
        column_border_next[m][pos_sy][pos_lx[0]][pos_ly] = pick_stored[m];
      end
      if (pos_local0) begin
        corner_next[m][corner_index] = pick_stored[m];
        coded_column_next[m][pos_sx] = pick_nonzero[m];
        coded_row_next[m][pos_sy] = pick_nonzero[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    current_q <= current_next;
    row_border_q <= row_border_next;
    column_border_q <= column_border_next;
    corner_q <= corner_next;
    coded_column_q <= coded_column_next;
    coded_row_q <= coded_row_next;
  end

endmodule
