module dq_lane_context #(
  parameter  int CANDIDATE_LEVELS = 2,
  localparam int PAIRS = (CANDIDATE_LEVELS + 1) / 2,
  localparam int NONZERO = 2 * PAIRS,
  localparam int SLOTS = 1 + NONZERO,
  localparam int PRED_CANDIDATES = 4 * SLOTS,
  localparam int CANDIDATES = PRED_CANDIDATES + NONZERO,
  localparam int CHOICES = 1 + 3 * PAIRS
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
  input  logic [3:0][CHOICES-1:0]        choice_win,
  input  logic [3:0][CHOICES-1:0][3:0]   choice_stored,
  input  logic [3:0][CHOICES-1:0]        choice_nonzero,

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

  logic [3:0]       corner_index;
  logic [15:0]      current_write;
  logic [7:0][7:0]  row_border_write;
  logic [7:0][7:0]  column_border_write;
  logic [14:0]      corner_write;
  logic [7:0]       coded_column_write;
  logic [7:0]       coded_row_write;

  assign corner_index = 4'd7 + {1'b0, pos_sx} - {1'b0, pos_sy};

  always_comb begin
    current_write = '0;
    row_border_write = '0;
    column_border_write = '0;
    corner_write = '0;
    coded_column_write = '0;
    coded_row_write = '0;
    current_write[{pos_ly, pos_lx}] = 1'b1;
    if (pos_ly < 2'd2) begin
      row_border_write[pos_sx][{pos_ly[0], pos_lx}] = 1'b1;
    end
    if (pos_lx < 2'd2) begin
      column_border_write[pos_sy][{pos_lx[0], pos_ly}] = 1'b1;
    end
    if (pos_local0) begin
      corner_write[corner_index] = 1'b1;
      coded_column_write[pos_sx] = 1'b1;
      coded_row_write[pos_sy] = 1'b1;
    end
  end

  // The survivor select is formed again in every group of store bits from the compare result, so
  // that no select drives the whole store. Separate instances keep synthesis from merging the copies.
  // Entries follow the candidate order of the add-compare-select: predecessor A, predecessor B, starts.
  for (genvar m = 0; m < 4; m++) begin : g_copy
    localparam int PRED_A = 2 * (m % 2);
    localparam int LENGTH = 1 + 2 * PAIRS + ((m % 2 == 0) ? PAIRS : 0);
    localparam int A_ENTRIES = (m < 2) ? 1 + PAIRS : PAIRS;
    localparam int FROM_A = (1 << A_ENTRIES) - 1;
    localparam int FROM_B = ((1 << (1 + 2 * PAIRS)) - 1) & ~FROM_A;

    dq_lane_store_copy #(
      .LENGTH(LENGTH),
      .FROM_A(FROM_A),
      .FROM_B(FROM_B),
      .VALUES(16),
      .BITS(4)
    ) u_current (
      .win        (choice_win[m][LENGTH-1:0]),
      .entry_value(choice_stored[m][LENGTH-1:0]),
      .write      (current_write),
      .from_a     (current_q[PRED_A]),
      .from_b     (current_q[PRED_A + 1]),
      .copy       (current_next[m])
    );

    for (genvar g = 0; g < 8; g++) begin : g_border
      dq_lane_store_copy #(
        .LENGTH(LENGTH),
        .FROM_A(FROM_A),
        .FROM_B(FROM_B),
        .VALUES(8),
        .BITS(4)
      ) u_row (
        .win        (choice_win[m][LENGTH-1:0]),
        .entry_value(choice_stored[m][LENGTH-1:0]),
        .write      (row_border_write[g]),
        .from_a     (row_border_q[PRED_A][g]),
        .from_b     (row_border_q[PRED_A + 1][g]),
        .copy       (row_border_next[m][g])
      );

      dq_lane_store_copy #(
        .LENGTH(LENGTH),
        .FROM_A(FROM_A),
        .FROM_B(FROM_B),
        .VALUES(8),
        .BITS(4)
      ) u_column (
        .win        (choice_win[m][LENGTH-1:0]),
        .entry_value(choice_stored[m][LENGTH-1:0]),
        .write      (column_border_write[g]),
        .from_a     (column_border_q[PRED_A][g]),
        .from_b     (column_border_q[PRED_A + 1][g]),
        .copy       (column_border_next[m][g])
      );
    end

    dq_lane_store_copy #(
      .LENGTH(LENGTH),
      .FROM_A(FROM_A),
      .FROM_B(FROM_B),
      .VALUES(15),
      .BITS(4)
    ) u_corner (
      .win        (choice_win[m][LENGTH-1:0]),
      .entry_value(choice_stored[m][LENGTH-1:0]),
      .write      (corner_write),
      .from_a     (corner_q[PRED_A]),
      .from_b     (corner_q[PRED_A + 1]),
      .copy       (corner_next[m])
    );

    dq_lane_store_copy #(
      .LENGTH(LENGTH),
      .FROM_A(FROM_A),
      .FROM_B(FROM_B),
      .VALUES(8),
      .BITS(1)
    ) u_coded_column (
      .win        (choice_win[m][LENGTH-1:0]),
      .entry_value(choice_nonzero[m][LENGTH-1:0]),
      .write      (coded_column_write),
      .from_a     (coded_column_q[PRED_A]),
      .from_b     (coded_column_q[PRED_A + 1]),
      .copy       (coded_column_next[m])
    );

    dq_lane_store_copy #(
      .LENGTH(LENGTH),
      .FROM_A(FROM_A),
      .FROM_B(FROM_B),
      .VALUES(8),
      .BITS(1)
    ) u_coded_row (
      .win        (choice_win[m][LENGTH-1:0]),
      .entry_value(choice_nonzero[m][LENGTH-1:0]),
      .write      (coded_row_write),
      .from_a     (coded_row_q[PRED_A]),
      .from_b     (coded_row_q[PRED_A + 1]),
      .copy       (coded_row_next[m])
    );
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
