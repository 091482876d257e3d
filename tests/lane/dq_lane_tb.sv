module dq_lane_tb;

  parameter int CANDIDATE_LEVELS = 2;
  parameter int TRACE_GAP = 3;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  logic        coef_valid = 1'b0;
  logic [15:0] coef_data = '0;
  logic        coef_start = 1'b0;
  logic        coef_end = 1'b0;
  logic        cfg_valid = 1'b0;
  logic [1:0]  cfg_log2w = '0;
  logic [1:0]  cfg_log2h = '0;
  logic        cfg_chroma = 1'b0;
  logic [15:0] cfg_scale = '0;
  logic [4:0]  cfg_shift = '0;
  logic [15:0] cfg_dscale = '0;
  logic        cfg_enable = 1'b0;
  logic [1:0]  cfg_coded_log2w = '0;
  logic [1:0]  cfg_coded_log2h = '0;
  logic [1:0]  cfg_last_rule = '0;
  logic [8:0]  cfg_base = '0;
  logic        rate_valid = 1'b0;
  logic [5:0]  rate_addr = '0;
  logic [63:0] rate_data = '0;
  logic        cost_valid;
  logic [23:0] cost_value;
  logic [2:0]  cost_state;
  logic        trace_start = 1'b0;
  logic [8:0]  trace_base = '0;
  logic [8:0]  trace_words = '0;
  logic [1:0]  trace_state = '0;
  logic        trace_valid;
  logic [63:0] trace_levels;
  logic        trace_end;
  logic [9:0]  trace_last;

  dq_lane #(
    .CANDIDATE_LEVELS(CANDIDATE_LEVELS)
  ) dut (.*);

  always #5 core_clk = ~core_clk;

  // units in flight, then units waiting for traceback
  int unit_base [$];
  int unit_words [$];
  int unit_number [$];
  int trace_queue_base [$];
  int trace_queue_words [$];
  int trace_queue_state [$];
  int trace_queue_number [$];

  int input_file;
  int output_file;
  int cycle = 0;
  int units_started = 0;
  int tracing = -1;
  int trace_word = 0;
  int idle_cycles = 0;
  int stall_cycles = 0;
  int last_cost_cycle = 0;
  int last_end_cycle = 0;
  int latency_errors = 0;

  logic [31:0] f_rate_valid;
  logic [31:0] f_rate_addr;
  logic [63:0] f_rate_data;
  logic [31:0] f_cfg [0:12];
  logic [31:0] f_coef [0:3];

  initial begin
    string input_name;
    string output_name;
    int fields;
    if (!$value$plusargs("stimulus=%s", input_name)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("results=%s", output_name)) $fatal(1, "no +results");
    input_file = $fopen(input_name, "r");
    output_file = $fopen(output_name, "w");
    if (input_file == 0 || output_file == 0) $fatal(1, "cannot open files");

    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    while (!$feof(input_file)) begin
      fields = $fscanf(input_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       f_rate_valid, f_rate_addr, f_rate_data,
                       f_cfg[0], f_cfg[1], f_cfg[2], f_cfg[3], f_cfg[4], f_cfg[5], f_cfg[6],
                       f_cfg[7], f_cfg[8], f_cfg[9], f_cfg[10], f_cfg[11], f_cfg[12],
                       f_coef[0], f_coef[1], f_coef[2], f_coef[3]);
      if (fields != 20) begin
        if (fields > 0) $fatal(1, "stimulus line with %0d fields", fields);
        break;
      end
      rate_valid = f_rate_valid[0];
      rate_addr = f_rate_addr[5:0];
      rate_data = f_rate_data;
      cfg_valid = f_cfg[0][0];
      cfg_log2w = f_cfg[1][1:0];
      cfg_log2h = f_cfg[2][1:0];
      cfg_chroma = f_cfg[3][0];
      cfg_scale = f_cfg[4][15:0];
      cfg_shift = f_cfg[5][4:0];
      cfg_dscale = f_cfg[6][15:0];
      cfg_enable = f_cfg[7][0];
      cfg_coded_log2w = f_cfg[8][1:0];
      cfg_coded_log2h = f_cfg[9][1:0];
      cfg_last_rule = f_cfg[10][1:0];
      cfg_base = f_cfg[11][8:0];
      coef_valid = f_coef[0][0];
      coef_data = f_coef[1][15:0];
      coef_start = f_coef[2][0];
      coef_end = f_coef[3][0];
      @(negedge core_clk);
    end
    coef_valid = 1'b0;
    cfg_valid = 1'b0;
    rate_valid = 1'b0;
    while (idle_cycles < 400 && stall_cycles < 4000) @(negedge core_clk);
    $fwrite(output_file, "DONE %0d %0d %0d\n", units_started, latency_errors, stall_cycles >= 4000);
    $fclose(output_file);
    $finish;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    trace_start <= 1'b0;

    if (coef_valid && coef_start && cfg_enable) begin
      unit_base.push_back(cfg_base);
      unit_words.push_back(4 << (int'(cfg_log2w) + int'(cfg_log2h)));
      unit_number.push_back(units_started);
      units_started <= units_started + 1;
    end
    if (coef_valid && coef_end && cfg_enable) begin
      last_end_cycle <= cycle;
    end

    if (cost_valid) begin
      if (cycle - last_end_cycle != 10) latency_errors <= latency_errors + 1;
      $fwrite(output_file, "COST %0d %0d %0d %0d\n", unit_number[0], cost_value, cost_state,
              cycle - last_end_cycle);
      if (cost_state != 3'd4) begin
        trace_queue_base.push_back(unit_base[0]);
        trace_queue_words.push_back(unit_words[0]);
        trace_queue_state.push_back(cost_state);
        trace_queue_number.push_back(unit_number[0]);
      end
      void'(unit_base.pop_front());
      void'(unit_words.pop_front());
      void'(unit_number.pop_front());
    end

    if (trace_valid) begin
      $fwrite(output_file, "TRACE %0d %0d %016h %0d %0d\n", tracing, trace_word, trace_levels,
              trace_end, trace_last);
      trace_word <= trace_word + 1;
      if (trace_end) tracing <= -TRACE_GAP - 1;
    end else if (tracing < -1) begin
      tracing <= tracing + 1;
    end else if (tracing == -1 && trace_queue_base.size() > 0) begin
      trace_start <= 1'b1;
      trace_base <= trace_queue_base.pop_front();
      trace_words <= trace_queue_words.pop_front();
      trace_state <= trace_queue_state.pop_front();
      tracing <= trace_queue_number.pop_front();
      trace_word <= 0;
    end

    if (coef_valid || cost_valid || trace_valid || tracing != -1 || unit_base.size() > 0
        || trace_queue_base.size() > 0) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end

    // a unit that never returns its cost or its traceback ends the run
    if (coef_valid || cost_valid || trace_valid || idle_cycles > 0) begin
      stall_cycles <= 0;
    end else begin
      stall_cycles <= stall_cycles + 1;
    end
  end

endmodule
