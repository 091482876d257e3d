`timescale 1ns/1ps

module scan_func_tb;

`ifdef ENGINE
  localparam int CHAINS = 20;
  localparam int OUTPUTS = 1 + 1 + 40 + 1 + 72 + CHAINS;
`else
  localparam int CHAINS = 4;
  localparam int OUTPUTS = 1 + 3 + 24 + 1 + 64 + 1 + 10 + CHAINS;
  localparam int INPUTS = 170;
`endif
  localparam realtime CORE_PERIOD = 1.25;
  localparam realtime ENT_PERIOD = 1.666;
  localparam int RESET_CYCLES = 12;

  logic              core_clk = 1'b0;
  logic              ent_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              ent_rst_n = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [OUTPUTS-1:0] observed;
  wire  [OUTPUTS-1:0] reference;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(ENT_PERIOD / 2) ent_clk = ~ent_clk;

`ifdef ENGINE
  logic        in_valid = 1'b0;
  logic [79:0] in_data = '0;
  logic        lvl_ready = 1'b0;

  // the copy under test takes random scan inputs, its twin holds them at 0
  dq_engine dut (
    .core_clk  (core_clk),
    .ent_clk   (ent_clk),
    .core_rst_n(core_rst_n),
    .ent_rst_n (ent_rst_n),
    .in_valid  (in_valid),
    .in_ready  (observed[0]),
    .in_data   (in_data),
    .dec_valid (observed[1]),
    .dec_data  (observed[41:2]),
    .lvl_valid (observed[42]),
    .lvl_ready (lvl_ready),
    .lvl_data  (observed[114:43]),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (observed[134:115])
  );

  dq_engine twin (
    .core_clk  (core_clk),
    .ent_clk   (ent_clk),
    .core_rst_n(core_rst_n),
    .ent_rst_n (ent_rst_n),
    .in_valid  (in_valid),
    .in_ready  (reference[0]),
    .in_data   (in_data),
    .dec_valid (reference[1]),
    .dec_data  (reference[41:2]),
    .lvl_valid (reference[42]),
    .lvl_ready (lvl_ready),
    .lvl_data  (reference[114:43]),
    .scan_en   (scan_en),
    .scan_in   ({CHAINS{1'b0}}),
    .scan_out  (reference[134:115])
  );

  wire in_ready = observed[0];
  wire dec_valid = observed[1];
  wire lvl_valid = observed[42];

  // chains 0 to 15 leave the lanes into the flops beside the scan_out ports,
  // which must keep their tied D while scan_en is low
  wire [15:0] lane_scan_out = {dut.u_lane3.scan_out, dut.u_lane2.scan_out, dut.u_lane1.scan_out,
                               dut.u_lane0.scan_out};
  wire [15:0] chain_end = observed[130:115];
  logic [15:0] lane_scan_last;
  logic [15:0] chain_end_last;
`else
  logic [INPUTS-1:0] stimulus = '0;

  dq_lane dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (observed[107:104]),
    .coef_valid     (stimulus[0]),
    .coef_data      (stimulus[16:1]),
    .coef_start     (stimulus[17]),
    .coef_end       (stimulus[18]),
    .cfg_valid      (stimulus[19]),
    .cfg_log2w      (stimulus[21:20]),
    .cfg_log2h      (stimulus[23:22]),
    .cfg_chroma     (stimulus[24]),
    .cfg_scale      (stimulus[40:25]),
    .cfg_shift      (stimulus[45:41]),
    .cfg_dscale     (stimulus[61:46]),
    .cfg_enable     (stimulus[62]),
    .cfg_coded_log2w(stimulus[64:63]),
    .cfg_coded_log2h(stimulus[66:65]),
    .cfg_last_rule  (stimulus[68:67]),
    .cfg_base       (stimulus[77:69]),
    .rate_valid     (stimulus[78]),
    .rate_addr      (stimulus[84:79]),
    .rate_data      (stimulus[148:85]),
    .cost_valid     (observed[0]),
    .cost_value     (observed[24:1]),
    .cost_state     (observed[27:25]),
    .trace_start    (stimulus[149]),
    .trace_base     (stimulus[158:150]),
    .trace_words    (stimulus[167:159]),
    .trace_state    (stimulus[169:168]),
    .trace_valid    (observed[28]),
    .trace_levels   (observed[92:29]),
    .trace_end      (observed[93]),
    .trace_last     (observed[103:94])
  );

  dq_lane twin (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        ({CHAINS{1'b0}}),
    .scan_out       (reference[107:104]),
    .coef_valid     (stimulus[0]),
    .coef_data      (stimulus[16:1]),
    .coef_start     (stimulus[17]),
    .coef_end       (stimulus[18]),
    .cfg_valid      (stimulus[19]),
    .cfg_log2w      (stimulus[21:20]),
    .cfg_log2h      (stimulus[23:22]),
    .cfg_chroma     (stimulus[24]),
    .cfg_scale      (stimulus[40:25]),
    .cfg_shift      (stimulus[45:41]),
    .cfg_dscale     (stimulus[61:46]),
    .cfg_enable     (stimulus[62]),
    .cfg_coded_log2w(stimulus[64:63]),
    .cfg_coded_log2h(stimulus[66:65]),
    .cfg_last_rule  (stimulus[68:67]),
    .cfg_base       (stimulus[77:69]),
    .rate_valid     (stimulus[78]),
    .rate_addr      (stimulus[84:79]),
    .rate_data      (stimulus[148:85]),
    .cost_valid     (reference[0]),
    .cost_value     (reference[24:1]),
    .cost_state     (reference[27:25]),
    .trace_start    (stimulus[149]),
    .trace_base     (stimulus[158:150]),
    .trace_words    (stimulus[167:159]),
    .trace_state    (stimulus[169:168]),
    .trace_valid    (reference[28]),
    .trace_levels   (reference[92:29]),
    .trace_end      (reference[93]),
    .trace_last     (reference[103:94])
  );

  wire cost_valid = observed[0];
  wire trace_valid = observed[28];
`endif

  int unsigned cycles;
  integer      seed;
  int          core_cycle = 0;
  int          mismatches = 0;
  int          unknown = 0;
  int          changes = 0;
  int          handshakes = 0;
  int          decisions = 0;
  int          level_beats = 0;
  int          lane_scan_changes = 0;
  int          chain_end_changes = 0;
  logic [OUTPUTS-1:0] previous;

  // outputs compare at every edge of either clock, from power-up
  task automatic compare(string clock);
    if (observed !== reference) begin
      mismatches++;
      if (mismatches <= 10) begin
        for (int index = 0; index < OUTPUTS; index++) begin
          if (observed[index] !== reference[index]) begin
            $display("FAIL %s edge at %0.3f ns: output bit %0d is %b, and %b with scan inputs at 0", clock, $realtime,
                     index, observed[index], reference[index]);
            break;
          end
        end
      end
    end
    if (^observed === 1'bx) unknown++;
    if (observed !== previous) changes++;
    previous = observed;
  endtask

  always @(posedge ent_clk) begin
    compare("ent_clk");
`ifdef ENGINE
    if (lvl_valid === 1'b1 && lvl_ready) level_beats++;
    #0.1;
    lvl_ready = $random(seed);
`endif
  end

`ifdef ENGINE
  logic [79:0] beats[0:16383];
  int          next_beat = 0;
  bit          accepted;
  string       beat_file;
`endif

  always @(posedge core_clk) begin
    compare("core_clk");
    core_cycle++;
`ifdef ENGINE
    accepted = in_valid && in_ready === 1'b1;
    if (accepted) begin
      handshakes++;
      next_beat++;
    end
    if (dec_valid === 1'b1) decisions++;
    if (core_cycle > RESET_CYCLES + 2) begin
      if (lane_scan_out !== lane_scan_last) lane_scan_changes++;
      if (chain_end !== chain_end_last) chain_end_changes++;
    end
    lane_scan_last = lane_scan_out;
    chain_end_last = chain_end;
`else
    if (cost_valid === 1'b1 || trace_valid === 1'b1) decisions++;
`endif

    // inputs change 100 ps after the edge, away from the capture
    #0.1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = $random(seed);
    end
`ifdef ENGINE
    if (!in_valid || accepted) begin
      in_valid = core_rst_n && $random(seed) % 4 != 0;
      in_data = beats[next_beat];
    end
`else
    for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
      stimulus[bit_index] = $random(seed);
    end
`endif
    if (core_cycle == RESET_CYCLES) begin
      core_rst_n = 1'b1;
      ent_rst_n = 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
`ifdef ENGINE
    if (!$value$plusargs("beats=%s", beat_file)) begin
      $fatal(1, "no +beats");
    end
    $readmemh(beat_file, beats);
    if (beats[0] === 80'bx) begin
      $fatal(1, "no beats in %s", beat_file);
    end
`endif

    wait (core_cycle == RESET_CYCLES + cycles);
    $display("FUNC DONE %0d cycles after reset, %0d mismatches, %0d edges with an unknown output, %0d output changes",
             cycles, mismatches, unknown, changes);
`ifdef ENGINE
    $display("FUNC TRAFFIC %0d beats accepted, %0d decision cycles, %0d level beats", handshakes, decisions, level_beats);
    $display("FUNC CHAIN ENDS %0d lane scan_out changes, %0d chain end changes", lane_scan_changes,
             chain_end_changes);
`else
    $display("FUNC TRAFFIC %0d cycles with cost_valid or trace_valid", decisions);
`endif
    $finish;
  end

endmodule
