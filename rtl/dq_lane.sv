module dq_lane #(
  parameter int CANDIDATE_LEVELS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        coef_valid,
  input  logic [15:0] coef_data,
  input  logic        coef_start,
  input  logic        coef_end,

  input  logic        cfg_valid,
  input  logic [1:0]  cfg_log2w,
  input  logic [1:0]  cfg_log2h,
  input  logic        cfg_chroma,
  input  logic [15:0] cfg_scale,
  input  logic [4:0]  cfg_shift,
  input  logic [15:0] cfg_dscale,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_coded_log2w,
  input  logic [1:0]  cfg_coded_log2h,
  input  logic [1:0]  cfg_last_rule,
  input  logic [8:0]  cfg_base,

  input  logic        rate_valid,
  input  logic [5:0]  rate_addr,
  input  logic [63:0] rate_data,

  output logic        cost_valid,
  output logic [23:0] cost_value,
  output logic [2:0]  cost_state,

  input  logic        trace_start,
  input  logic [8:0]  trace_base,
  input  logic [8:0]  trace_words,
  input  logic [1:0]  trace_state,
  output logic        trace_valid,
  output logic [63:0] trace_levels,
  output logic        trace_end,
  output logic [9:0]  trace_last
);

  localparam int PAIRS = (CANDIDATE_LEVELS + 1) / 2;
  localparam int NONZERO = 2 * PAIRS;
  localparam int CANDIDATES = 4 * (1 + NONZERO) + NONZERO;
  localparam int CHOICES = 1 + 3 * PAIRS;

  // input registers
  logic        rst;
  logic        coef_valid_q;
  logic [15:0] coef_data_q;
  logic        coef_start_q;
  logic        coef_end_q;
  logic [1:0]  cfg_log2w_q;
  logic [1:0]  cfg_log2h_q;
  logic        cfg_chroma_q;
  logic [15:0] cfg_scale_q;
  logic [4:0]  cfg_shift_q;
  logic [15:0] cfg_dscale_q;
  logic        cfg_enable_q;
  logic [1:0]  cfg_coded_log2w_q;
  logic [1:0]  cfg_coded_log2h_q;
  logic [1:0]  cfg_last_rule_q;
  logic [8:0]  cfg_base_q;
  logic        rate_valid_q;
  logic [5:0]  rate_addr_q;
  logic [63:0] rate_data_q;
  logic        trace_start_q;
  logic [8:0]  trace_base_q;
  logic [8:0]  trace_words_q;
  logic [1:0]  trace_state_q;

  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
    if (rst) begin
      coef_valid_q <= 1'b0;
      rate_valid_q <= 1'b0;
      trace_start_q <= 1'b0;
    end else begin
      coef_valid_q <= coef_valid;
      rate_valid_q <= rate_valid;
      trace_start_q <= trace_start;
    end
    coef_data_q <= coef_data;
    coef_start_q <= coef_start;
    coef_end_q <= coef_end;
    rate_addr_q <= rate_addr;
    rate_data_q <= rate_data;
    trace_base_q <= trace_base;
    trace_words_q <= trace_words;
    trace_state_q <= trace_state;
    if (cfg_valid) begin
      cfg_log2w_q <= cfg_log2w;
      cfg_log2h_q <= cfg_log2h;
      cfg_chroma_q <= cfg_chroma;
      cfg_scale_q <= cfg_scale;
      cfg_shift_q <= cfg_shift;
      cfg_dscale_q <= cfg_dscale;
      cfg_enable_q <= cfg_enable;
      cfg_coded_log2w_q <= cfg_coded_log2w;
      cfg_coded_log2h_q <= cfg_coded_log2h;
      cfg_last_rule_q <= cfg_last_rule;
      cfg_base_q <= cfg_base;
    end
  end

  // clock gates, held open during reset so that the synchronous resets take effect
  logic       lane_valid;
  logic [5:1] stage_valid;
  logic       unit_start1;
  logic       unit_start2;
  logic       unit_start3;
  logic       first5;
  logic       result_active;
  logic       trace_active;
  logic       consume;
  logic       pipe_clk;
  logic       stage5_clk;
  logic       acs_clk;
  logic       trace_clk;

  assign lane_valid = coef_valid_q & cfg_enable_q;

  dq_clock_gate u_pipe_gate (
    .clk        (core_clk),
    .enable     (rst | lane_valid | (|stage_valid) | result_active),
    .test_enable(scan_en),
    .gated_clk  (pipe_clk)
  );

  // stage 5 is always free when stage 4 holds a position
  dq_clock_gate u_stage5_gate (
    .clk        (core_clk),
    .enable     (rst | stage_valid[4]),
    .test_enable(scan_en),
    .gated_clk  (stage5_clk)
  );

  dq_clock_gate u_acs_gate (
    .clk        (core_clk),
    .enable     (rst | consume),
    .test_enable(scan_en),
    .gated_clk  (acs_clk)
  );

  dq_clock_gate u_trace_gate (
    .clk        (core_clk),
    .enable     (rst | trace_start_q | trace_active),
    .test_enable(scan_en),
    .gated_clk  (trace_clk)
  );

  // position sequence
  logic [3:0] group_x2;
  logic [3:0] group_y2;
  logic       chroma2;
  logic       chroma3;
  logic [4:0] diagonal3;
  logic       flag_entry4;
  logic       coded4;
  logic       flag_subblock4;
  logic       local0_4;
  logic [1:0] lx4;
  logic [1:0] ly4;
  logic [2:0] sx4;
  logic [2:0] sy4;
  logic       last5;
  logic       coded5;
  logic       start_ok5;
  logic       local15_5;
  logic       local0_5;
  logic       tap_next5;
  logic [1:0] lx5;
  logic [1:0] ly5;
  logic [2:0] sx5;
  logic [2:0] sy5;
  logic       word_end5;
  logic [8:0] word_addr5;

  dq_lane_scan u_scan (
    .clk            (pipe_clk),
    .stage5_clk     (stage5_clk),
    .rst            (rst),
    .coef_valid     (lane_valid),
    .coef_first     (coef_start_q),
    .coef_last      (coef_end_q),
    .cfg_log2w      (cfg_log2w_q),
    .cfg_log2h      (cfg_log2h_q),
    .cfg_coded_log2w(cfg_coded_log2w_q),
    .cfg_coded_log2h(cfg_coded_log2h_q),
    .cfg_last_rule  (cfg_last_rule_q),
    .cfg_chroma     (cfg_chroma_q),
    .cfg_base       (cfg_base_q),
    .stage_valid    (stage_valid),
    .consume        (consume),
    .unit_start1    (unit_start1),
    .unit_start2    (unit_start2),
    .unit_start3    (unit_start3),
    .first5         (first5),
    .group_x2       (group_x2),
    .group_y2       (group_y2),
    .chroma2        (chroma2),
    .chroma3        (chroma3),
    .diagonal3      (diagonal3),
    .flag_entry4    (flag_entry4),
    .coded4         (coded4),
    .flag_subblock4 (flag_subblock4),
    .local0_4       (local0_4),
    .lx4            (lx4),
    .ly4            (ly4),
    .sx4            (sx4),
    .sy4            (sy4),
    .last5          (last5),
    .coded5         (coded5),
    .start_ok5      (start_ok5),
    .local15_5      (local15_5),
    .local0_5       (local0_5),
    .tap_next5      (tap_next5),
    .lx5            (lx5),
    .ly5            (ly5),
    .sx5            (sx5),
    .sy5            (sy5),
    .word_end5      (word_end5),
    .word_addr5     (word_addr5)
  );

  // quantizer front end
  logic [1:0][NONZERO-1:0][13:0] level3;
  logic [1:0][NONZERO-1:0][13:0] distortion4;
  logic [1:0][NONZERO-1:0]       slot_valid5;
  logic [1:0][NONZERO-1:0][1:0]  slot_index5;
  logic [17:0]                   zero_cost5;
  logic [15:0]                   coef_word5;

  dq_lane_front #(
    .CANDIDATE_LEVELS(CANDIDATE_LEVELS)
  ) u_front (
    .clk        (pipe_clk),
    .stage5_clk (stage5_clk),
    .coef       (coef_data_q),
    .cfg_scale  (cfg_scale_q),
    .cfg_shift  (cfg_shift_q),
    .cfg_dscale (cfg_dscale_q),
    .unit_start2(unit_start2),
    .level3     (level3),
    .distortion4(distortion4),
    .slot_valid5(slot_valid5),
    .slot_index5(slot_index5),
    .zero_cost5 (zero_cost5),
    .coef_word5 (coef_word5)
  );

  // rate table and precompute
  logic [1:0][NONZERO-1:0][7:0][14:0] level_cost5;
  logic [1:0][NONZERO-1:0][3:0][14:0] bypass_cost5;
  logic [NONZERO-1:0][15:0]           start_cost5;
  logic [NONZERO-1:0][10:0]           start_budget5;
  logic [1:0][2:0][3:0][1:0][8:0]     sig_cost5;
  logic [3:0][1:0][8:0]               bypass_zero_cost5;
  logic [1:0][7:0]                    bypass_flag_cost5;
  logic [1:0][7:0]                    zero_flag_cost5;
  logic [1:0][NONZERO-1:0][3:0]       slot_stored5;
  logic [1:0][NONZERO-1:0][2:0]       slot_sum1_5;
  logic [1:0][NONZERO-1:0]            slot_over1_5;

  dq_lane_rate #(
    .CANDIDATE_LEVELS(CANDIDATE_LEVELS)
  ) u_rate (
    .clk              (pipe_clk),
    .stage5_clk       (stage5_clk),
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .rate_valid       (rate_valid_q),
    .rate_addr        (rate_addr_q),
    .rate_data        (rate_data_q),
    .cfg_coded_log2w  (cfg_coded_log2w_q),
    .cfg_coded_log2h  (cfg_coded_log2h_q),
    .unit_start1      (unit_start1),
    .unit_start3      (unit_start3),
    .group_x2         (group_x2),
    .group_y2         (group_y2),
    .chroma2          (chroma2),
    .chroma3          (chroma3),
    .diagonal3        (diagonal3),
    .flag_entry4      (flag_entry4),
    .level3           (level3),
    .distortion4      (distortion4),
    .level_cost5      (level_cost5),
    .bypass_cost5     (bypass_cost5),
    .start_cost5      (start_cost5),
    .start_budget5    (start_budget5),
    .sig_cost5        (sig_cost5),
    .bypass_zero_cost5(bypass_zero_cost5),
    .bypass_flag_cost5(bypass_flag_cost5),
    .zero_flag_cost5  (zero_flag_cost5),
    .slot_stored5     (slot_stored5),
    .slot_sum1_5      (slot_sum1_5),
    .slot_over1_5     (slot_over1_5)
  );

  // add-compare-select and rate-context tracking
  logic [CANDIDATES-1:0][3:0] candidate_sig_index;
  logic [CANDIDATES-1:0][7:0] candidate_level_ctx;
  logic [CANDIDATES-1:0][3:0] candidate_rice0;
  logic [CANDIDATES-1:0]      candidate_enter_ctx;
  logic [3:0]                 state_nonzero;
  logic [3:0][CHOICES-1:0]      choice_win;
  logic [3:0][CHOICES-1:0][3:0] choice_stored;
  logic [3:0][CHOICES-1:0]      choice_nonzero;
  logic [15:0]                decision;
  logic [3:0]                 state_valid;
  logic [3:0][23:0]           state_cost;
  logic [23:0]                zero_path_cost;

  dq_lane_acs #(
    .CANDIDATE_LEVELS(CANDIDATE_LEVELS)
  ) u_acs (
    .clk                (acs_clk),
    .pos_first          (first5),
    .pos_coded          (coded5),
    .pos_start_ok       (start_ok5),
    .pos_local15        (local15_5),
    .pos_local0         (local0_5),
    .next_coded         (coded4),
    .next_flag_subblock (flag_subblock4),
    .next_local0        (local0_4),
    .slot_valid         (slot_valid5),
    .slot_index         (slot_index5),
    .slot_over1         (slot_over1_5),
    .slot_stored        (slot_stored5),
    .zero_cost          (zero_cost5),
    .level_cost         (level_cost5),
    .bypass_cost        (bypass_cost5),
    .start_cost         (start_cost5),
    .start_budget       (start_budget5),
    .sig_cost           (sig_cost5),
    .bypass_zero_cost   (bypass_zero_cost5),
    .bypass_flag_cost   (bypass_flag_cost5),
    .zero_flag_cost     (zero_flag_cost5),
    .candidate_sig_index(candidate_sig_index),
    .candidate_level_ctx(candidate_level_ctx),
    .candidate_rice0    (candidate_rice0),
    .candidate_enter_ctx(candidate_enter_ctx),
    .state_nonzero      (state_nonzero),
    .choice_win         (choice_win),
    .choice_stored      (choice_stored),
    .choice_nonzero     (choice_nonzero),
    .decision           (decision),
    .state_valid        (state_valid),
    .state_cost         (state_cost),
    .zero_path_cost     (zero_path_cost)
  );

  dq_lane_context #(
    .CANDIDATE_LEVELS(CANDIDATE_LEVELS)
  ) u_context (
    .clk                (acs_clk),
    .pos_local0         (local0_5),
    .pos_tap_next       (tap_next5),
    .pos_lx             (lx5),
    .pos_ly             (ly5),
    .pos_sx             (sx5),
    .pos_sy             (sy5),
    .next_lx            (lx4),
    .next_ly            (ly4),
    .next_sx            (sx4),
    .next_sy            (sy4),
    .slot_stored        (slot_stored5),
    .slot_sum1          (slot_sum1_5),
    .state_nonzero      (state_nonzero),
    .choice_win         (choice_win),
    .choice_stored      (choice_stored),
    .choice_nonzero     (choice_nonzero),
    .candidate_sig_index(candidate_sig_index),
    .candidate_level_ctx(candidate_level_ctx),
    .candidate_rice0    (candidate_rice0),
    .candidate_enter_ctx(candidate_enter_ctx)
  );

  // end state and cost
  dq_lane_result u_result (
    .clk        (pipe_clk),
    .rst        (rst),
    .unit_last  (consume & last5),
    .state_valid(state_valid),
    .state_cost (state_cost),
    .zero_cost  (zero_path_cost),
    .active     (result_active),
    .cost_valid (cost_valid),
    .cost_value (cost_value),
    .cost_state (cost_state)
  );

  // survivor and coefficient queues
  logic        read_request;
  logic [8:0]  read_addr;
  logic        read_grant;
  logic        read_valid;
  logic [63:0] read_survivor;
  logic [63:0] read_coef;

  dq_lane_queue u_queue (
    .core_clk     (core_clk),
    .clk          (acs_clk),
    .rst          (rst),
    .write_next   (consume & word_end5),
    .write_addr   (word_addr5),
    .coef_word    (coef_word5),
    .decision     (decision),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_survivor(read_survivor),
    .read_coef    (read_coef)
  );

  dq_lane_trace u_trace (
    .clk          (trace_clk),
    .rst          (rst),
    .start        (trace_start_q),
    .base         (trace_base_q),
    .words        (trace_words_q),
    .state        (trace_state_q),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_survivor(read_survivor),
    .read_coef    (read_coef),
    .active       (trace_active),
    .trace_valid  (trace_valid),
    .trace_levels (trace_levels),
    .trace_end    (trace_end),
    .trace_last   (trace_last)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
