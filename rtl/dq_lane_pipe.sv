module dq_lane_pipe (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,

  input  logic             coef_valid,
  input  logic             coef_start,
  input  logic             coef_end,
  input  logic [63:0]      coef_data,

  input  logic             cfg_valid,
  input  logic [1:0]       cfg_log2w,
  input  logic [1:0]       cfg_log2h,
  input  logic             cfg_chroma,
  input  logic [15:0]      cfg_scale,
  input  logic [4:0]       cfg_shift,
  input  logic [15:0]      cfg_dscale,
  input  logic [8:0]       cfg_base,
  input  logic [3:0]       cfg_enable,
  input  logic [3:0][1:0]  cfg_coded_log2w,
  input  logic [3:0][1:0]  cfg_coded_log2h,
  input  logic [3:0][1:0]  cfg_last_rule,

  input  logic             rate_valid,
  input  logic [5:0]       rate_addr,
  input  logic [63:0]      rate_data,

  input  logic [3:0]       trace_start,
  input  logic [8:0]       trace_base,
  input  logic [8:0]       trace_words,
  input  logic [1:0]       trace_state,

  output logic [3:0]       cost_valid,
  output logic [3:0][23:0] cost_value,
  output logic [3:0][2:0]  cost_state,

  output logic [2:0]       return_valid,
  output logic [2:0][63:0] return_levels,
  output logic [2:0]       return_end,
  output logic [2:0][9:0]  return_last,

  output logic             lane_rst_n,
  output logic             lane_coef_valid,
  output logic             lane_coef_start,
  output logic             lane_coef_end,
  output logic [3:0][15:0] lane_coef_data,
  output logic             lane_cfg_valid,
  output logic [1:0]       lane_cfg_log2w,
  output logic [1:0]       lane_cfg_log2h,
  output logic             lane_cfg_chroma,
  output logic [15:0]      lane_cfg_scale,
  output logic [4:0]       lane_cfg_shift,
  output logic [15:0]      lane_cfg_dscale,
  output logic [8:0]       lane_cfg_base,
  output logic [3:0]       lane_cfg_enable,
  output logic [3:0][1:0]  lane_cfg_coded_log2w,
  output logic [3:0][1:0]  lane_cfg_coded_log2h,
  output logic [3:0][1:0]  lane_cfg_last_rule,
  output logic             lane_rate_valid,
  output logic [5:0]       lane_rate_addr,
  output logic [63:0]      lane_rate_data,
  output logic [3:0]       lane_trace_start,
  output logic [8:0]       lane_trace_base,
  output logic [8:0]       lane_trace_words,
  output logic [1:0]       lane_trace_state,

  input  logic [3:0]       lane_cost_valid,
  input  logic [3:0][23:0] lane_cost_value,
  input  logic [3:0][2:0]  lane_cost_state,
  input  logic [3:0]       lane_trace_valid,
  input  logic [3:0][63:0] lane_trace_levels,
  input  logic [3:0]       lane_trace_end,
  input  logic [3:0][9:0]  lane_trace_last
);

  localparam int CFG_BITS = 2 + 2 + 1 + 16 + 5 + 16 + 9 + 4 + 8 + 8 + 8;
  localparam int RATE_BITS = 6 + 64;
  localparam int TRACE_BITS = 4 + 9 + 9 + 2;
  localparam int COST_BITS = 4 * 27;
  localparam int RETURN_BITS = 3 * 75;

  logic [1:0] rst_n_stage;

  logic [1:0]       coef_valid_stage;
  logic [1:0][1:0]  coef_mark_stage;
  logic [1:0][63:0] coef_data_stage;

  logic [1:0]                cfg_valid_stage;
  logic [CFG_BITS-1:0] cfg_stage0;
  logic [CFG_BITS-1:0] cfg_stage1;
  logic [1:0]                rate_valid_stage;
  logic [RATE_BITS-1:0] rate_stage0;
  logic [RATE_BITS-1:0] rate_stage1;
  logic [1:0][TRACE_BITS-1:0] trace_stage;

  logic [1:0][3:0]            cost_valid_stage;
  logic [COST_BITS-1:0] cost_stage0;
  logic [COST_BITS-1:0] cost_stage1;
  logic [1:0][2:0]            return_valid_stage;
  logic [RETURN_BITS-1:0] return_stage0;
  logic [RETURN_BITS-1:0] return_stage1;

  logic [2:0]       merged_valid;
  logic [2:0][74:0] merged;
  logic [COST_BITS-1:0] cost_in;

  logic cfg_clk0;
  logic cfg_clk1;
  logic rate_clk0;
  logic rate_clk1;
  logic cost_clk0;
  logic cost_clk1;
  logic return_clk0;
  logic return_clk1;

  // lane reset at the same depth as the buses
  always_ff @(posedge core_clk) begin
    rst_n_stage <= {rst_n_stage[0], !core_rst};
  end

  assign lane_rst_n = rst_n_stage[1];

  // clock gates of the idle buses, stage 0 nearest the top region
  dq_clock_gate u_cfg0_gate (
    .clk        (core_clk),
    .enable     (core_rst || cfg_valid),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk0)
  );

  dq_clock_gate u_cfg1_gate (
    .clk        (core_clk),
    .enable     (core_rst || cfg_valid_stage[0]),
    .test_enable(scan_en),
    .gated_clk  (cfg_clk1)
  );

  dq_clock_gate u_rate0_gate (
    .clk        (core_clk),
    .enable     (core_rst || rate_valid),
    .test_enable(scan_en),
    .gated_clk  (rate_clk0)
  );

  dq_clock_gate u_rate1_gate (
    .clk        (core_clk),
    .enable     (core_rst || rate_valid_stage[0]),
    .test_enable(scan_en),
    .gated_clk  (rate_clk1)
  );

  dq_clock_gate u_cost0_gate (
    .clk        (core_clk),
    .enable     (core_rst || (lane_cost_valid != 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (cost_clk0)
  );

  dq_clock_gate u_cost1_gate (
    .clk        (core_clk),
    .enable     (core_rst || (cost_valid_stage[0] != 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (cost_clk1)
  );

  dq_clock_gate u_return0_gate (
    .clk        (core_clk),
    .enable     (core_rst || (merged_valid != 3'd0)),
    .test_enable(scan_en),
    .gated_clk  (return_clk0)
  );

  dq_clock_gate u_return1_gate (
    .clk        (core_clk),
    .enable     (core_rst || (return_valid_stage[0] != 3'd0)),
    .test_enable(scan_en),
    .gated_clk  (return_clk1)
  );

  // toward the lanes
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      coef_valid_stage <= '0;
      coef_mark_stage <= '0;
      coef_data_stage <= '0;
      cfg_valid_stage <= '0;
      rate_valid_stage <= '0;
      trace_stage <= '0;
    end else begin
      coef_valid_stage <= {coef_valid_stage[0], coef_valid};
      coef_mark_stage <= {coef_mark_stage[0], coef_start, coef_end};
      coef_data_stage <= {coef_data_stage[0], coef_data};
      cfg_valid_stage <= {cfg_valid_stage[0], cfg_valid};
      rate_valid_stage <= {rate_valid_stage[0], rate_valid};
      trace_stage <= {trace_stage[0], trace_start, trace_base, trace_words, trace_state};
    end
  end

  always_ff @(posedge cfg_clk0) begin
    if (core_rst) begin
      cfg_stage0 <= '0;
    end else begin
      cfg_stage0 <= {cfg_log2w, cfg_log2h, cfg_chroma, cfg_scale, cfg_shift, cfg_dscale, cfg_base,
                       cfg_enable, cfg_coded_log2w, cfg_coded_log2h, cfg_last_rule};
    end
  end

  always_ff @(posedge cfg_clk1) begin
    if (core_rst) begin
      cfg_stage1 <= '0;
    end else begin
      cfg_stage1 <= cfg_stage0;
    end
  end

  always_ff @(posedge rate_clk0) begin
    if (core_rst) begin
      rate_stage0 <= '0;
    end else begin
      rate_stage0 <= {rate_addr, rate_data};
    end
  end

  always_ff @(posedge rate_clk1) begin
    if (core_rst) begin
      rate_stage1 <= '0;
    end else begin
      rate_stage1 <= rate_stage0;
    end
  end

  assign lane_coef_valid = coef_valid_stage[1];
  assign {lane_coef_start, lane_coef_end} = coef_mark_stage[1];
  assign lane_coef_data = coef_data_stage[1];
  assign lane_cfg_valid = cfg_valid_stage[1];
  assign {lane_cfg_log2w, lane_cfg_log2h, lane_cfg_chroma, lane_cfg_scale, lane_cfg_shift, lane_cfg_dscale, lane_cfg_base,
          lane_cfg_enable, lane_cfg_coded_log2w, lane_cfg_coded_log2h, lane_cfg_last_rule} = cfg_stage1;
  assign lane_rate_valid = rate_valid_stage[1];
  assign {lane_rate_addr, lane_rate_data} = rate_stage1;
  assign {lane_trace_start, lane_trace_base, lane_trace_words, lane_trace_state} = trace_stage[1];

  // from the lanes
  // Lanes 2 and 3 share one return bus from the first stage on, because only
  // the winner of a unit traces back and the top starts one traceback at a time.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      merged[i] = {lane_trace_levels[i], lane_trace_end[i], lane_trace_last[i]};
    end
    if (lane_trace_valid[2]) begin
      merged[2] = {lane_trace_levels[2], lane_trace_end[2], lane_trace_last[2]};
    end else begin
      merged[2] = {lane_trace_levels[3], lane_trace_end[3], lane_trace_last[3]};
    end
    merged_valid = {lane_trace_valid[2] || lane_trace_valid[3], lane_trace_valid[1:0]};
    for (int i = 0; i < 4; i++) begin
      cost_in[27*i +: 27] = {lane_cost_value[i], lane_cost_state[i]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cost_valid_stage <= '0;
      return_valid_stage <= '0;
    end else begin
      cost_valid_stage <= {cost_valid_stage[0], lane_cost_valid};
      return_valid_stage <= {return_valid_stage[0], merged_valid};
    end
  end

  always_ff @(posedge cost_clk0) begin
    if (core_rst) begin
      cost_stage0 <= '0;
    end else begin
      cost_stage0 <= cost_in;
    end
  end

  always_ff @(posedge cost_clk1) begin
    if (core_rst) begin
      cost_stage1 <= '0;
    end else begin
      cost_stage1 <= cost_stage0;
    end
  end

  always_ff @(posedge return_clk0) begin
    if (core_rst) begin
      return_stage0 <= '0;
    end else begin
      return_stage0 <= merged;
    end
  end

  always_ff @(posedge return_clk1) begin
    if (core_rst) begin
      return_stage1 <= '0;
    end else begin
      return_stage1 <= return_stage0;
    end
  end

  assign cost_valid = cost_valid_stage[1];
  assign return_valid = return_valid_stage[1];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {cost_value[i], cost_state[i]} = cost_stage1[27*i +: 27];
    end
    for (int b = 0; b < 3; b++) begin
      {return_levels[b], return_end[b], return_last[b]} = return_stage1[75*b +: 75];
    end
  end

endmodule
