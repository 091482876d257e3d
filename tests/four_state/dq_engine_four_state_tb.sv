`timescale 1ns/1ps

module dq_engine_four_state_tb;

  localparam int RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 400;

  logic        core_clk = 1'b0;
  logic        ent_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        ent_rst_n = 1'bx;
  logic        in_valid = 1'b0;
  wire         in_ready;
  logic [79:0] in_data = 'x;
  wire         dec_valid;
  wire  [39:0] dec_data;
  wire         lvl_valid;
  logic        lvl_ready = 1'b0;
  wire  [71:0] lvl_data;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  dq_engine dut (
    .core_clk  (core_clk),
    .ent_clk   (ent_clk),
    .core_rst_n(core_rst_n),
    .ent_rst_n (ent_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .lvl_valid (lvl_valid),
    .lvl_ready (lvl_ready),
    .lvl_data  (lvl_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  bit skip_reset = 0;
  bit core_checked = 0;
  bit ent_checked = 0;
  int decisions = 0;
  int level_ends = 0;

  always #0.625 core_clk = ~core_clk;

  initial begin
    #0.317;
    forever #0.833 ent_clk = ~ent_clk;
  end

  task automatic fail(string message);
    $display("FOUR STATE FAIL: %s at %0.3f ns", message, $realtime);
    $fatal(1, "%s", message);
  endtask

  // checks on the falling edges, where every output has settled

  always @(negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown(in_ready)) fail("in_ready is unknown");
      if ($isunknown(dec_valid)) fail("dec_valid is unknown");
      if (dec_valid === 1'b1) decisions++;
    end
  end

  always @(negedge ent_clk) begin
    if (ent_checked) begin
      if ($isunknown(lvl_valid)) fail("lvl_valid is unknown");
      if (lvl_valid === 1'b1 && $isunknown({lvl_data[69:64]})) fail($sformatf("lvl_data sideband is %b", lvl_data[69:64]));
      if (lvl_valid === 1'b1 && lvl_ready === 1'b1 && lvl_data[65] === 1'b1) level_ends++;
    end
  end

  // resets at their minimum length, each on its own clock

  initial begin
    repeat (2) @(posedge core_clk);
    #0.1;
    if (!skip_reset) core_rst_n = 1'b0;
    else core_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_checked = 1;
  end

  initial begin
    repeat (2) @(posedge ent_clk);
    #0.1;
    if (!skip_reset) ent_rst_n = 1'b0;
    else ent_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge ent_clk);
    #0.1;
    ent_rst_n = 1'b1;
    ent_checked = 1;
    lvl_ready = 1'b1;
  end

  task automatic send(logic [79:0] beat);
    int waited = 0;
    in_valid = 1'b1;
    in_data = beat;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) fail("in_ready stays low");
    end while (in_ready !== 1'b1);
    #0.1;
    in_valid = 1'b0;
    in_data = 'x;
  endtask

  // one snapshot and one 4x4 unit on lane 0, so that the datapath reaches the control outputs

  initial begin
    logic [79:0] beat;
    int waited;

    skip_reset = $test$plusargs("skip_reset");
    wait (core_checked && ent_checked);
    @(posedge core_clk);
    #0.1;

    for (int word = 0; word < 52; word++) begin
      beat = '0;
      beat[79:78] = 2'd2;
      beat[74:69] = word;
      for (int i = 0; i < 4; i++) beat[16 * i +: 16] = 16'h0400 + 16'h0111 * ((word + i) % 24);
      send(beat);
    end

    beat = '0;
    beat[79:78] = 2'd1;
    beat[77:70] = 8'd5;
    beat[17:2] = 16'h4000;
    beat[22:18] = 5'd6;
    beat[38:23] = 16'h0100;
    beat[42:39] = 4'b0001;
    send(beat);
    for (int position = 15; position >= 0; position--) begin
      beat = '0;
      beat[15:0] = (position < 6) ? 16'(100 * (6 - position)) : 16'h0000;
      beat[31:16] = 16'hfff0;
      send(beat);
    end

    waited = 0;
    while (decisions == 0 || level_ends == 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > WAIT_LIMIT) fail($sformatf("%0d decisions and %0d level units after the unit", decisions, level_ends));
    end
    repeat (50) @(posedge core_clk);
    if (decisions != 1 || level_ends != 1) fail($sformatf("%0d decisions and %0d level units for one unit", decisions, level_ends));

    $display("FOUR STATE PASS");
    $finish;
  end

endmodule
