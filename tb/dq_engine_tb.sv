module dq_engine_tb;

  localparam int LATENCY_LIMIT = 20;
  localparam real UNIT_CYCLES_LIMIT = 260.0;
  localparam real CTU_CYCLES_LIMIT = 6536.0;
  localparam int CTU_COEFFICIENTS = 6144;
  localparam int RESET_CYCLES = 8;
  localparam int START_RESET_CYCLES = 16;
  localparam int ENT_QUIET_CYCLES = 4;

  // the FIFO handshake ends 18 or 19 entropy cycles after an entropy reset pin rises
  localparam int HANDSHAKE_SWEEP = 20;

  // in_ready stays low for the three synchronizer edges after the core reset pin rises and then
  // at least four more cycles
  localparam int CORE_QUIET_CYCLES = 7;
  localparam int STALL_LIMIT = 5000;
  localparam int DRAIN_CYCLES = 200;
  localparam int CYCLE_LIMIT = 2000000;
  localparam real DRIVE_DELAY = 0.1;
  localparam logic [71:0] ABORT_BEAT = 72'h2e_0000_0000_0000_0000;

  // the closed-port checks start at the fifth edge of a reset, because a registered port
  // behind a three-stage synchronizer can still move in the first four
  localparam int SYNC_EDGES = 4;

  // an entropy reset may drop only units decided before it ended, with this margin in core
  // cycles for the FIFO handshake
  localparam int SKIP_MARGIN_CYCLES = 16;

  // waits of the tests that check the level stream beat by beat
  localparam int OFFER_WAIT_CYCLES = 200;
  localparam int RESULT_WAIT_CYCLES = 2000;
  localparam int QUIET_AFTER_CYCLES = 100;
  localparam int MISS_PRINT_LIMIT = 12;

  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e3779b9 + 32'h7f4a7c15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function bit percent(int chance);
      return (next() % 100) < chance;
    endfunction

    function int below(int limit);
      return (limit <= 1) ? 0 : int'(next() % limit);
    endfunction
  endclass

  class Stream;
    string name;
    logic [79:0] beats[$];
    logic [39:0] decisions[$];
    logic [71:0] levels[$];
    int level_first[$];
    int level_length[$];
    int config_line[$];
    int last_line[$];
    int size[$];
    int tag[$];
    string group[$];
    int accept_cycle[$];
    realtime decision_time[$];

    function int units();
      return config_line.size();
    endfunction

    function void clear_marks();
      foreach (accept_cycle[i]) accept_cycle[i] = -1;
      foreach (decision_time[i]) decision_time[i] = -1.0;
    endfunction

    function bit level_unit_equal(int unit, logic [71:0] seen[$]);
      if (seen.size() != level_length[unit]) return 0;
      foreach (seen[i]) begin
        if (seen[i] !== levels[level_first[unit] + i]) return 0;
      end
      return 1;
    endfunction
  endclass

  logic        core_clk = 1'b0;
  logic        ent_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ent_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [79:0] in_data = '0;
  logic        dec_valid;
  logic [39:0] dec_data;
  logic        lvl_valid;
  logic        lvl_ready = 1'b0;
  logic [71:0] lvl_data;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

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

  real core_period = 1.25;
  real ent_period = 1.666;
  string test_name = "workload";
  string case_folder = "tests/cases";
  int seed = 1;
  int reset_count = 12;

  Random core_random;
  Random ent_random;
  Random run_random;

  int core_cycle = 0;
  int last_progress = 0;

  // input driver
  Stream send_stream;
  int send_index = 0;
  int gap_percent = 0;

  // core reset sequencer
  bit core_reset_request = 0;
  bit core_in_reset = 1;
  int core_reset_edges = 0;
  bit core_started = 0;
  int core_reset_length = START_RESET_CYCLES;
  int core_quiet = 0;
  Stream core_reset_next;

  // decision checker
  Stream decision_stream;
  int decision_next = 0;
  bit latency_watch = 0;
  int latency_max = 0;

  // entropy reset sequencer
  bit ent_reset_request = 0;
  bit ent_in_reset = 1;
  int ent_reset_edges = 0;
  bit ent_started = 0;
  int ent_reset_length = START_RESET_CYCLES;
  int ent_quiet = 0;
  int ready_percent = 100;

  // level checker
  Stream level_stream;
  Stream level_next;
  int level_positions[$] = '{0};
  int level_starts = 0;
  logic [71:0] unit_beats[$];
  bit unit_open = 0;
  bit abort_allowed = 0;
  bit old_traffic_closed = 0;
  bit skip_allowed = 0;
  realtime skip_deadline = 0.0;
  int dropped_resets = 0;
  bit level_held = 0;
  logic [71:0] level_held_data;
  int abort_beats = 0;

  // beat-by-beat level checker and scripted lvl_ready
  bit scripted = 0;
  int ready_credit = -1;
  Stream strict_stream;
  int strict_unit = 0;
  int strict_beat = 0;
  int strict_dropped[$];
  int strict_lost[$];
  int strict_extra = 0;
  logic [39:0] decisions_seen[$];
  int misses = 0;
  int test_misses = 0;
  string missed_tests[$];

  task automatic fail(string message);
    $display("BENCH FAIL: %s (%s, core cycle %0d, %0.3f ns)", message, test_name, core_cycle, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // case files

  function automatic string strip(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) first++;
    while (last >= first && (text[last] == "\n" || text[last] == "\r" || text[last] == " " || text[last] == "\t")) last--;
    return (last < first) ? "" : text.substr(first, last);
  endfunction

  task automatic read_lines(string path, ref string lines[$]);
    int file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      line = strip(line);
      if (line.len() > 0) lines.push_back(line);
    end
    $fclose(file);
    if (lines.size() == 0) fail($sformatf("%s is empty", path));
  endtask

  task automatic read_hex(string path, int digits, ref logic [79:0] values[$]);
    string lines[$];
    logic [79:0] value;
    values.delete();
    read_lines(path, lines);
    foreach (lines[i]) begin
      if (lines[i].len() != digits || $sscanf(lines[i], "%h", value) != 1) begin
        fail($sformatf("%s line %0d is not %0d hex digits: '%s'", path, i + 1, digits, lines[i]));
      end
      values.push_back(value);
    end
  endtask

  function automatic int config_size(logic [79:0] beat);
    return (4 << beat[65:64]) * (4 << beat[1:0]);
  endfunction

  function automatic bit lines_match(Stream stream, int numbers[$][2], int base);
    foreach (numbers[i]) begin
      int first = numbers[i][0] - base;
      int last = numbers[i][1] - base;
      if (first < 0 || last >= stream.beats.size()) return 0;
      if (stream.beats[first][79:78] != 2'd1) return 0;
      if (last - first != stream.size[i]) return 0;
    end
    return 1;
  endfunction

  task automatic load_stream(string name, output Stream stream);
    string prefix = {case_folder, "/", name};
    logic [79:0] values[$];
    string lines[$];
    int numbers[$][2];
    int base;
    int first;

    stream = new;
    stream.name = name;

    read_hex({prefix, ".in.hex"}, 20, values);
    foreach (values[i]) stream.beats.push_back(values[i]);
    read_hex({prefix, ".dec.hex"}, 10, values);
    foreach (values[i]) stream.decisions.push_back(values[i][39:0]);
    read_hex({prefix, ".lvl.hex"}, 18, values);
    foreach (values[i]) stream.levels.push_back(values[i][71:0]);

    read_lines({prefix, ".units.txt"}, lines);
    foreach (lines[i]) begin
      int index, first, last, size, tag, count;
      string group = "";
      count = $sscanf(lines[i], "%d %d %d %d %d %s", index, first, last, size, tag, group);
      if (count != 6) begin
        group = "";
        count = $sscanf(lines[i], "%d %d %d %d %d", index, first, last, size, tag);
      end
      if (count < 5 || index != i) fail($sformatf("%s.units.txt line %0d cannot be read: '%s'", prefix, i + 1, lines[i]));
      numbers.push_back('{first, last});
      stream.size.push_back(size);
      stream.tag.push_back(tag);
      stream.group.push_back(group);
    end

    // accept line numbers counted from 0 or from 1, whichever fits every unit
    if (lines_match(stream, numbers, 0)) base = 0;
    else if (lines_match(stream, numbers, 1)) base = 1;
    else fail($sformatf("%s.units.txt does not match the configuration beats of %s.in.hex", prefix, name));
    foreach (numbers[i]) begin
      stream.config_line.push_back(numbers[i][0] - base);
      stream.last_line.push_back(numbers[i][1] - base);
    end

    foreach (stream.config_line[i]) begin
      logic [79:0] beat = stream.beats[stream.config_line[i]];
      if (config_size(beat) != stream.size[i] || beat[77:70] != stream.tag[i][7:0]) begin
        fail($sformatf("%s unit %0d: size or tag in units.txt differs from its configuration beat", name, i));
      end
    end

    first = -1;
    foreach (stream.levels[i]) begin
      logic [71:0] beat = stream.levels[i];
      if (beat[64] != (first < 0)) fail($sformatf("%s.lvl.hex line %0d breaks the start and end marks", prefix, i + 1));
      if (beat[64]) first = i;
      if (beat[65]) begin
        stream.level_first.push_back(first);
        stream.level_length.push_back(i - first + 1);
        first = -1;
      end
    end
    if (first >= 0) fail($sformatf("%s.lvl.hex ends inside a level unit", prefix));

    if (stream.decisions.size() != stream.units() || stream.level_first.size() != stream.units()) begin
      fail($sformatf("%s has %0d units, %0d decisions and %0d level units", name, stream.units(),
                     stream.decisions.size(), stream.level_first.size()));
    end
    foreach (stream.decisions[i]) begin
      if (stream.decisions[i][39:32] != stream.tag[i][7:0]) fail($sformatf("%s decision %0d has another tag than its unit", name, i));
    end

    foreach (stream.beats[i]) stream.accept_cycle.push_back(-1);
    foreach (stream.decisions[i]) stream.decision_time.push_back(-1.0);
    $display("loaded %s: %0d beats, %0d units, %0d level beats", name, stream.beats.size(), stream.units(), stream.levels.size());
  endtask

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // odd start offset so that entropy edges drift across the core edges
  initial begin
    void'($value$plusargs("ent_period_ns=%f", ent_period));
    #(0.317);
    forever begin
      #(ent_period / 2.0);
      ent_clk = ~ent_clk;
    end
  end

  // core domain

  task automatic check_decision();
    Stream stream = decision_stream;
    int unit = decision_next;
    int accepted;
    int latency;

    last_progress = core_cycle;
    // this null guard, like those in watch_latency, core_drive and level_beat, is an if
    // of its own: Verilator may turn a && or || whose right side looks cheap into a
    // bitwise operator and so dereference the null handle, which stopped the workload
    // run of one coverage build of the bench
    if (stream == null) fail($sformatf("unexpected decision %h", dec_data));
    else if (unit >= stream.units()) fail($sformatf("unexpected decision %h", dec_data));
    if (dec_data !== stream.decisions[unit]) begin
      fail($sformatf("%s decision %0d (tag %0d): got %h, expected %h", stream.name, unit, stream.tag[unit],
                     dec_data, stream.decisions[unit]));
    end
    accepted = stream.accept_cycle[stream.last_line[unit]];
    if (accepted < 0) fail($sformatf("%s decision %0d came before its last coefficient beat was accepted", stream.name, unit));
    latency = core_cycle - accepted;
    if (latency > LATENCY_LIMIT) fail($sformatf("%s decision %0d took %0d cycles", stream.name, unit, latency));
    if (latency > latency_max) latency_max = latency;
    stream.decision_time[unit] = $realtime;
    decision_next++;
  endtask

  task automatic watch_latency();
    Stream stream = decision_stream;
    int accepted;
    if (!latency_watch || stream == null) return;
    if (decision_next >= stream.units()) return;
    accepted = stream.accept_cycle[stream.last_line[decision_next]];
    if (accepted >= 0 && core_cycle - accepted > LATENCY_LIMIT) begin
      fail($sformatf("%s decision %0d missing %0d cycles after its last coefficient beat", stream.name, decision_next, LATENCY_LIMIT));
    end
  endtask

  task automatic scripted_decision();
    Stream stream = strict_stream;
    int unit = decisions_seen.size();
    int latency;

    last_progress = core_cycle;
    decisions_seen.push_back(dec_data);
    if (stream == null) begin
      miss($sformatf("decision %h between tests", dec_data));
    end else if (unit < stream.units()) begin
      latency = core_cycle - stream.accept_cycle[stream.last_line[unit]];
      if (stream.accept_cycle[stream.last_line[unit]] < 0) miss($sformatf("decision %0d came before its last beat", unit));
      else if (latency > LATENCY_LIMIT) miss($sformatf("decision %0d took %0d cycles", unit, latency));
      else if (latency > latency_max) latency_max = latency;
    end
  endtask

  task automatic core_sample(output bit accepted);
    bit closed;

    if (core_in_reset) core_reset_edges++;
    closed = (core_in_reset && core_reset_edges > SYNC_EDGES) || core_quiet > 0;
    if (core_quiet > 0) core_quiet--;
    if (closed && in_ready) fail($sformatf("in_ready is high during a core reset or within %0d cycles after it", CORE_QUIET_CYCLES));
    if (closed && dec_valid) fail("dec_valid is high during a core reset");

    accepted = in_valid && in_ready;
    if (accepted) begin
      send_stream.accept_cycle[send_index] = core_cycle;
      send_index++;
      last_progress = core_cycle;
    end

    // outputs from before the first reset has reached the registers are power-up values
    if (dec_valid && (core_started || core_reset_edges > SYNC_EDGES)) begin
      if (scripted) begin
        scripted_decision();
      end else begin
        check_decision();
      end
    end
    watch_latency();

    if (core_cycle - last_progress > STALL_LIMIT) fail($sformatf("watchdog: nothing moved for %0d core cycles", STALL_LIMIT));
    if (core_cycle > CYCLE_LIMIT) fail("watchdog: run too long");
  endtask

  task automatic core_drive(bit accepted);
    bit switched = 0;
    bit send_ready;

    if (core_reset_request) begin
      core_reset_request = 0;
      core_rst_n = 1'b0;
      core_in_reset = 1;
      core_reset_edges = 0;
      core_reset_length = RESET_CYCLES;
    end else if (core_in_reset) begin
      if (core_reset_edges == SYNC_EDGES && core_reset_next != null) begin
        send_stream = core_reset_next;
        send_index = 0;
        switched = 1;
      end
      if (core_reset_edges >= core_reset_length) begin
        core_rst_n = 1'b1;
        core_in_reset = 0;
        core_started = 1;
        core_quiet = CORE_QUIET_CYCLES;
        if (core_reset_next != null) begin
          decision_stream = core_reset_next;
          decision_next = 0;
        end
        core_reset_next = null;
        latency_watch = 1;
      end
    end

    // offer the first beat of the new traffic while the reset is still on
    if (switched) begin
      in_valid = 1'b1;
      in_data = send_stream.beats[0];
    end else if (!in_valid || accepted) begin
      send_ready = 0;
      if (send_stream != null) send_ready = send_index < send_stream.beats.size();
      if (send_ready && !core_random.percent(gap_percent)) begin
        in_valid = 1'b1;
        in_data = send_stream.beats[send_index];
      end else begin
        in_valid = 1'b0;
        in_data = {core_random.next(), core_random.next(), core_random.next()};
      end
    end
  endtask

  always begin
    bit accepted;
    @(posedge core_clk);
    core_cycle++;
    core_sample(accepted);
    #(DRIVE_DELAY);
    core_drive(accepted);
  end

  // entropy domain

  task automatic report_unit_mismatch(Stream stream, int unit);
    int first = stream.level_first[unit];
    foreach (unit_beats[i]) begin
      if (i >= stream.level_length[unit]) begin
        fail($sformatf("%s level unit %0d (tag %0d) has %0d beats, expected %0d", stream.name, unit, stream.tag[unit],
                       unit_beats.size(), stream.level_length[unit]));
      end
      if (unit_beats[i] !== stream.levels[first + i]) begin
        fail($sformatf("%s level unit %0d (tag %0d) beat %0d: got %h, expected %h", stream.name, unit, stream.tag[unit], i,
                       unit_beats[i], stream.levels[first + i]));
      end
    end
    fail($sformatf("%s level unit %0d (tag %0d) has %0d beats, expected %0d", stream.name, unit, stream.tag[unit],
                   unit_beats.size(), stream.level_length[unit]));
  endtask

  // identical units (empty ones above all) can hide which units an entropy reset dropped, so
  // every position that fits the delivered units is kept until later units decide
  task automatic finish_unit();
    Stream stream = level_stream;
    int fitting[$];

    if (stream == null) fail($sformatf("unexpected level unit starting %h", unit_beats[0]));
    foreach (level_positions[i]) begin
      for (int unit = level_positions[i]; unit < stream.units(); unit++) begin
        realtime decided = stream.decision_time[unit];
        if (stream.level_unit_equal(unit, unit_beats) && !(unit + 1 inside {fitting})) fitting.push_back(unit + 1);
        if (!skip_allowed || decided < 0.0 || decided > skip_deadline) break;
      end
    end

    if (fitting.size() == 0) begin
      if (level_positions[0] >= stream.units()) fail($sformatf("unexpected level unit starting %h", unit_beats[0]));
      report_unit_mismatch(stream, level_positions[0]);
    end
    if (skip_allowed && fitting[0] > level_positions[0] + 1) begin
      $display("%s: the entropy reset dropped level units from %0d", stream.name, level_positions[0]);
      dropped_resets++;
    end
    level_positions = fitting;
    skip_allowed = 0;
  endtask

  task automatic level_beat(logic [71:0] beat);
    last_progress = core_cycle;
    if (beat[71:70] != 2'b00) fail($sformatf("level beat %h has reserved bits set", beat));

    if (beat[69]) begin
      if (beat !== ABORT_BEAT) fail($sformatf("abort beat %h, expected %h", beat, ABORT_BEAT));
      if (!abort_allowed) fail("abort beat without a core reset");
      if (!unit_open) fail("abort beat while no level unit is open");
      unit_open = 0;
      unit_beats.delete();
      abort_beats++;
      old_traffic_closed = 1;
      return;
    end

    if (beat[64]) begin
      if (unit_open) begin
        fail($sformatf("%s level unit %0d was cut without its end beat", level_stream.name, level_positions[0]));
      end
      if (level_next != null) begin
        if (old_traffic_closed || level_next.accept_cycle[0] >= 0) begin
          level_stream = level_next;
          level_next = null;
          level_positions = '{0};
          abort_allowed = 0;
          old_traffic_closed = 0;
          skip_allowed = 0;
        end
      end
      unit_open = 1;
      unit_beats.delete();
      if (level_next == null) level_starts++;
    end else if (!unit_open) begin
      fail($sformatf("level beat %h outside a level unit", beat));
    end

    unit_beats.push_back(beat);
    if (beat[65]) begin
      unit_open = 0;
      finish_unit();
    end
  endtask

  task automatic ent_sample();
    bit closed;
    if (ent_in_reset) ent_reset_edges++;
    closed = (ent_in_reset && ent_reset_edges > SYNC_EDGES) || ent_quiet > 0;
    if (ent_quiet > 0) ent_quiet--;
    if (closed && lvl_valid) fail($sformatf("lvl_valid is high during an entropy reset or within %0d cycles after it", ENT_QUIET_CYCLES));
    if (level_held && !ent_in_reset && (!lvl_valid || lvl_data !== level_held_data)) begin
      fail($sformatf("level beat %h was withdrawn or changed before it was accepted", level_held_data));
    end
    level_held = lvl_valid && !lvl_ready;
    level_held_data = lvl_data;
    if (lvl_valid && lvl_ready && (ent_started || ent_reset_edges > SYNC_EDGES)) begin
      if (scripted) begin
        if (ready_credit > 0) ready_credit--;
        strict_level_beat(lvl_data);
      end else begin
        level_beat(lvl_data);
      end
    end
  endtask

  task automatic ent_drive();
    if (ent_reset_request) begin
      ent_reset_request = 0;
      ent_rst_n = 1'b0;
      ent_in_reset = 1;
      ent_reset_edges = 0;
      ent_reset_length = RESET_CYCLES;
    end else if (ent_in_reset) begin
      // the entropy coder is reset too and forgets a unit it was receiving
      if (ent_reset_edges == SYNC_EDGES && level_stream != null) begin
        unit_open = 0;
        unit_beats.delete();
        skip_allowed = 1;
        skip_deadline = $realtime + 1.0e9;
      end
      if (ent_reset_edges >= ent_reset_length) begin
        ent_rst_n = 1'b1;
        ent_in_reset = 0;
        ent_started = 1;
        ent_quiet = ENT_QUIET_CYCLES;
        if (skip_allowed) skip_deadline = $realtime + SKIP_MARGIN_CYCLES * core_period;
      end
    end
    if (scripted) lvl_ready = !ent_in_reset && ready_credit != 0;
    else lvl_ready = (ent_in_reset || ent_quiet > 0) ? 1'b1 : ent_random.percent(ready_percent);
  endtask

  always begin
    @(posedge ent_clk);
    ent_sample();
    #(DRIVE_DELAY);
    ent_drive();
  end

  // beat-by-beat level checker

  task automatic miss(string message);
    misses++;
    test_misses++;
    if (misses <= MISS_PRINT_LIMIT) $display("MISS %s: %s (core cycle %0d)", test_name, message, core_cycle);
  endtask

  function automatic string unit_name(Stream stream, int unit);
    return $sformatf("level unit %0d (tag %0d)", unit, stream.tag[unit]);
  endfunction

  // which beats of the test a level beat equals, so that a lost or repeated beat is named
  function automatic string describe_beat(Stream stream, logic [71:0] beat);
    string found = "";
    foreach (stream.level_first[unit]) begin
      for (int i = 0; i < stream.level_length[unit]; i++) begin
        if (stream.levels[stream.level_first[unit] + i] === beat) begin
          found = {found, (found == "") ? "" : ", ", $sformatf("beat %0d of %s", i, unit_name(stream, unit))};
          if (unit inside {strict_dropped}) found = {found, ", which the entropy reset dropped"};
          else if (unit < strict_unit || (unit == strict_unit && i < strict_beat)) found = {found, ", already delivered"};
        end
      end
    end
    return (found == "") ? "no beat of this test" : found;
  endfunction

  task automatic strict_level_beat(logic [71:0] beat);
    Stream stream = strict_stream;
    logic [71:0] expected;
    last_progress = core_cycle;

    if (stream == null) begin
      miss($sformatf("level beat %h between tests", beat));
      return;
    end
    if (strict_unit >= stream.units()) begin
      strict_extra++;
      miss($sformatf("level beat %h after the last level unit, %s", beat, describe_beat(stream, beat)));
      return;
    end

    expected = stream.levels[stream.level_first[strict_unit] + strict_beat];
    if (beat === expected) begin
      strict_beat++;
      if (strict_beat == stream.level_length[strict_unit]) begin
        strict_unit++;
        strict_beat = 0;
      end
      return;
    end

    miss($sformatf("expected beat %0d of %s, %h, got %h, %s", strict_beat, unit_name(stream, strict_unit), expected,
                   beat, describe_beat(stream, beat)));

    // pick up again at a later unit's start beat and count the units passed over as lost
    if (beat[64]) begin
      for (int unit = strict_unit + 1; unit < stream.units(); unit++) begin
        if (stream.levels[stream.level_first[unit]] === beat) begin
          for (int lost = strict_unit; lost < unit; lost++) strict_lost.push_back(lost);
          strict_unit = unit;
          strict_beat = 1;
          if (strict_beat == stream.level_length[unit]) begin
            strict_unit++;
            strict_beat = 0;
          end
          break;
        end
      end
    end
  endtask

  // an entropy reset drops the level unit whose start beat was accepted without its end beat
  task automatic strict_entropy_reset();
    if (strict_beat > 0) begin
      $display("%s: %s was open at the entropy reset, %0d of %0d beats accepted", test_name,
               unit_name(strict_stream, strict_unit), strict_beat, strict_stream.level_length[strict_unit]);
      strict_dropped.push_back(strict_unit);
      strict_unit++;
      strict_beat = 0;
    end
  endtask

  task automatic begin_scripted(string name, output Stream stream, input int credit);
    load_stream(name, stream);
    stream.clear_marks();
    scripted = 1;
    ready_credit = credit;
    strict_stream = stream;
    strict_unit = 0;
    strict_beat = 0;
    strict_dropped.delete();
    strict_lost.delete();
    strict_extra = 0;
    decisions_seen.delete();
    decision_stream = null;
    level_stream = null;
    level_next = null;
    latency_watch = 0;
    send_stream = stream;
    send_index = 0;
  endtask

  function automatic bit waited_out(int start, int limit);
    return core_cycle - start > limit;
  endfunction

  task automatic wait_decisions(Stream stream);
    int start = core_cycle;
    while (decisions_seen.size() < stream.units() && !waited_out(start, RESULT_WAIT_CYCLES)) core_step();
    if (decisions_seen.size() < stream.units()) begin
      miss($sformatf("%0d of %0d decisions came within %0d cycles", decisions_seen.size(), stream.units(),
                     RESULT_WAIT_CYCLES));
    end
  endtask

  task automatic check_decisions(Stream stream);
    foreach (decisions_seen[i]) begin
      if (i >= stream.units()) begin
        miss($sformatf("decision %h after the last unit", decisions_seen[i]));
      end else if (decisions_seen[i] !== stream.decisions[i]) begin
        miss($sformatf("decision %0d (tag %0d): got %h, expected %h", i, stream.tag[i], decisions_seen[i],
                       stream.decisions[i]));
      end
    end
  endtask

  // every level unit but the dropped ones must come, and nothing after them
  task automatic finish_levels(Stream stream, int dropped[$]);
    int start = core_cycle;
    int delivered;
    while (strict_unit < stream.units() && !waited_out(start, RESULT_WAIT_CYCLES)) core_step();
    repeat (QUIET_AFTER_CYCLES) core_step();

    if (strict_unit < stream.units()) begin
      miss($sformatf("%s never came%s", unit_name(stream, strict_unit),
                     (strict_beat > 0) ? $sformatf(" whole, %0d of %0d beats", strict_beat,
                                                   stream.level_length[strict_unit]) : ""));
    end
    foreach (strict_lost[i]) miss($sformatf("%s was lost", unit_name(stream, strict_lost[i])));
    if (!same_units(strict_dropped, dropped)) begin
      string seen = "";
      string planned = "";
      foreach (strict_dropped[i]) seen = {seen, $sformatf(" %0d", strict_dropped[i])};
      foreach (dropped[i]) planned = {planned, $sformatf(" %0d", dropped[i])};
      miss($sformatf("units open at the entropy reset:%s, expected:%s", (seen == "") ? " none" : seen,
                     (planned == "") ? " none" : planned));
    end
    delivered = strict_unit - strict_dropped.size() - strict_lost.size();
    $display("%s: %0d of %0d level units delivered whole, %0d dropped, %0d lost, %0d extra beats", test_name,
             delivered, stream.units(), strict_dropped.size(), strict_lost.size(), strict_extra);
  endtask

  task automatic reset_between_tests();
    scripted = 1;
    ready_credit = 0;
    strict_stream = null;
    send_stream = null;
    core_reset_request = 1;
    ent_reset_request = 1;
    wait_out_of_reset();
  endtask

  task automatic entropy_reset_now(Stream stream);
    strict_entropy_reset();
    ready_credit = -1;
    ent_reset_request = 1;
    wait_out_of_reset();
  endtask

  task automatic wait_offer(Stream stream, int unit, int beat);
    int start = core_cycle;
    logic [71:0] expected = stream.levels[stream.level_first[unit] + beat];
    while (!lvl_valid && !waited_out(start, RESULT_WAIT_CYCLES)) core_step();
    if (!lvl_valid) miss($sformatf("beat %0d of %s was never offered", beat, unit_name(stream, unit)));
    else if (lvl_data !== expected) miss($sformatf("offered %h, expected beat %0d of %s", lvl_data, beat, unit_name(stream, unit)));
  endtask

  // run control

  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE_DELAY / 2.0);
  endtask

  task automatic start_stream(Stream stream);
    stream.clear_marks();
    decision_stream = stream;
    decision_next = 0;
    level_stream = stream;
    level_next = null;
    level_positions = '{0};
    level_starts = 0;
    skip_allowed = 0;
    send_stream = stream;
    send_index = 0;
  endtask

  function automatic bit stream_done(Stream stream);
    return send_stream == stream && send_index >= stream.beats.size()
        && decision_stream == stream && decision_next >= stream.units()
        && level_stream == stream && level_next == null && (stream.units() inside {level_positions}) && !unit_open;
  endfunction

  task automatic finish_stream(Stream stream);
    while (!stream_done(stream)) core_step();
    $display("%s done at core cycle %0d", stream.name, core_cycle);
  endtask

  task automatic wait_out_of_reset();
    while (core_in_reset || ent_in_reset || core_quiet > 0 || ent_quiet > 0 || core_reset_request || ent_reset_request) begin
      core_step();
    end
  endtask

  task automatic wait_level_starts(int count);
    while (level_starts < count) core_step();
  endtask

  task automatic request_core_reset(Stream next, bit both);
    next.clear_marks();
    latency_watch = 0;
    core_reset_next = next;
    level_next = next;
    abort_allowed = 1;
    old_traffic_closed = 0;
    level_starts = 0;
    core_reset_request = 1;
    if (both) ent_reset_request = 1;
  endtask

  task automatic set_traffic(int gaps, int ready);
    gap_percent = gaps;
    ready_percent = ready;
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("ready=%d", ready_percent));
  endtask

  task automatic drain();
    repeat (DRAIN_CYCLES) core_step();
  endtask

  function automatic int accept_of(Stream stream, int line);
    return stream.accept_cycle[line];
  endfunction

  // runs

  task automatic run_plain(string name);
    Stream stream;
    load_stream(name, stream);
    start_stream(stream);
    finish_stream(stream);
    drain();
  endtask

  task automatic run_workload();
    Stream stream;
    int units;
    real unit_cycles;

    load_stream("workload", stream);
    start_stream(stream);
    finish_stream(stream);
    drain();

    units = stream.units();
    unit_cycles = real'(accept_of(stream, stream.config_line[units - 1]) - accept_of(stream, stream.config_line[0])) / (units - 1);
    $display("FIGURE unit_cycles %0.2f", unit_cycles);
    $display("FIGURE decision_latency %0d", latency_max);
    if (unit_cycles > UNIT_CYCLES_LIMIT) fail($sformatf("%0.2f cycles per unit, limit %0.0f", unit_cycles, UNIT_CYCLES_LIMIT));
  endtask

  task automatic run_mixed();
    Stream stream;
    string groups[$];
    int first_unit[$];
    int last_unit[$];

    load_stream("mixed", stream);
    start_stream(stream);
    finish_stream(stream);
    drain();

    foreach (stream.group[i]) begin
      if (stream.group[i] == "") fail($sformatf("mixed unit %0d has no tree-unit mark", i));
      if (groups.size() == 0 || groups[$] != stream.group[i]) begin
        groups.push_back(stream.group[i]);
        first_unit.push_back(i);
        last_unit.push_back(i);
      end else begin
        last_unit[$] = i;
      end
    end

    foreach (groups[g]) begin
      int start = accept_of(stream, stream.config_line[first_unit[g]]);
      int stop;
      int coefficients = 0;
      real cycles;
      for (int unit = first_unit[g]; unit <= last_unit[g]; unit++) coefficients += stream.size[unit];
      if (g + 1 < groups.size()) stop = accept_of(stream, stream.config_line[first_unit[g + 1]]);
      else stop = accept_of(stream, stream.last_line[last_unit[g]]);
      $display("tree unit %s: units %0d to %0d, %0d coefficients, %0d cycles", groups[g], first_unit[g], last_unit[g],
               coefficients, stop - start);

      // the plain 4x4 stream is scaled to the coefficients of one tree unit
      if (groups[g] == "c") begin
        cycles = real'(stop - start) * CTU_COEFFICIENTS / coefficients;
        $display("FIGURE stream_ctu_cycles %0.1f", cycles);
      end else begin
        cycles = stop - start;
        $display("FIGURE ctu_cycles %0d", stop - start);
      end
      if (cycles > CTU_CYCLES_LIMIT) fail($sformatf("tree unit %s takes %0.1f cycles, limit %0.0f", groups[g], cycles, CTU_CYCLES_LIMIT));
    end
  endtask

  task automatic run_backpressure();
    set_traffic(30, 50);
    run_plain("backpressure");
  endtask

  task automatic run_reset_core(bit both);
    Stream first_traffic;
    Stream restarts[2];
    Stream next;
    string name = both ? "reset_both" : "reset_core";
    string kind = both ? "core and entropy" : "core";

    // two copies of the second stream, so that a restart never shares its marks with the traffic it cuts
    load_stream({name, "_a"}, first_traffic);
    load_stream({name, "_b"}, restarts[0]);
    load_stream({name, "_b"}, restarts[1]);
    set_traffic(0, 80);

    // each reset cuts the traffic restarted by the one before, and the last restart runs to its end
    start_stream(first_traffic);
    for (int k = 0; k < reset_count; k++) begin
      int target = 1 + run_random.below(4);
      wait_level_starts(target);
      repeat (k) core_step();
      $display("%s reset %0d: %0d cycles after level unit %0d started", kind, k, k, target - 1);
      next = restarts[k % 2];
      request_core_reset(next, both);
      wait_out_of_reset();
    end
    finish_stream(next);
    drain();
    $display("abort beats %0d", abort_beats);
  endtask

  task automatic wait_ent_reset_end();
    while (ent_in_reset || ent_reset_request) @(posedge ent_clk);
  endtask

  // After the single resets, each reset is followed by a second one that starts one entropy
  // cycle later than in the pair before, so that the pairs meet every cycle of the FIFO handshake.
  task automatic run_reset_ent();
    Stream streams[2];
    int total = reset_count + HANDSHAKE_SWEEP;
    int done = 0;

    load_stream("reset_ent_a", streams[0]);
    load_stream("reset_ent_b", streams[1]);
    set_traffic(0, 80);

    for (int pass = 0; done < total; pass++) begin
      Stream stream = streams[pass % 2];
      int target = 2 + run_random.below(3);
      start_stream(stream);
      while (done < total && target <= stream.units() - 8) begin
        bit paired = done >= reset_count;
        wait_level_starts(target);
        repeat (done) @(posedge ent_clk);
        $display("entropy reset %0d: %0d entropy cycles after a level unit of %s started", done, done, stream.name);
        ent_reset_request = 1;
        if (paired) begin
          wait_ent_reset_end();
          repeat (done - reset_count) @(posedge ent_clk);
          $display("entropy reset %0d again, %0d entropy cycles after it ended", done, done - reset_count);
          ent_reset_request = 1;
        end
        wait_out_of_reset();
        done++;
        target = level_starts + (paired ? 2 : 5) + run_random.below(4);
      end
      finish_stream(stream);
      if (pass > 2 * total) fail("the entropy reset runs find no room for their resets");
    end
    drain();
    $display("entropy resets that dropped level units: %0d", dropped_resets);
  endtask

  function automatic bit same_units(int first[$], int second[$]);
    if (first.size() != second.size()) return 0;
    foreach (first[i]) if (first[i] != second[i]) return 0;
    return 1;
  endfunction

  // eight one-beat level units wait behind a beat on offer when the entropy reset comes
  task automatic run_entropy_offered();
    Stream stream;
    int none[$];

    begin_scripted("entropy_offered", stream, 0);
    wait_decisions(stream);
    wait_offer(stream, 0, 0);
    repeat (OFFER_WAIT_CYCLES) core_step();
    entropy_reset_now(stream);
    finish_levels(stream, none);
    check_decisions(stream);
  endtask

  // unit 0 is partly delivered when the entropy reset comes, and unit 1 lies in the level FIFO
  // behind it, wholly or in part
  task automatic run_entropy_partial();
    string names[2] = '{"entropy_partial_fifo", "entropy_partial_readout"};
    int accepted[2] = '{1, 3};
    int first_only[$] = '{0};

    foreach (names[k]) begin
      Stream stream;
      int start;
      if (k > 0) reset_between_tests();
      begin_scripted(names[k], stream, accepted[k]);
      wait_decisions(stream);
      start = core_cycle;
      while (ready_credit > 0 && !waited_out(start, RESULT_WAIT_CYCLES)) core_step();
      repeat (OFFER_WAIT_CYCLES) core_step();
      if (strict_unit != 0 || strict_beat != accepted[k]) begin
        miss($sformatf("%s: %0d beats of unit 0 accepted before the entropy reset, planned %0d", names[k],
                       strict_beat, accepted[k]));
      end
      $display("%s: entropy reset with %0d of %0d beats of %s accepted", names[k], strict_beat,
               stream.level_length[0], unit_name(stream, 0));
      entropy_reset_now(stream);
      finish_levels(stream, first_only);
      check_decisions(stream);
    end
  endtask

  // the last position's level flags must read context 0 of their groups, so the contexts of the
  // diagonal offset leave the second cost as it was (offset) or context 0 moves it (zero)
  task automatic run_last_flags(string name);
    Stream stream;
    int none[$];
    bit equal;

    begin_scripted(name, stream, -1);
    wait_decisions(stream);
    finish_levels(stream, none);
    check_decisions(stream);
    if (decisions_seen.size() == 2) begin
      equal = decisions_seen[0][23:0] == decisions_seen[1][23:0];
      $display("%s: costs %0d and %0d", name, decisions_seen[0][23:0], decisions_seen[1][23:0]);
      if (name == "last_flags_offset" && !equal) begin
        miss($sformatf("costs %0d and %0d differ, though only contexts that the last position does not read changed",
                       decisions_seen[0][23:0], decisions_seen[1][23:0]));
      end
      if (name == "last_flags_zero" && equal) begin
        miss($sformatf("costs are both %0d, though the contexts that the last position reads changed",
                       decisions_seen[0][23:0]));
      end
    end
  endtask

  task automatic end_scripted();
    if (scripted) begin
      if (test_misses > 0) missed_tests.push_back(test_name);
      $display("%s: %s", test_name, (test_misses > 0) ? $sformatf("%0d checks missed", test_misses) : "every check passed");
    end
    test_misses = 0;
    scripted = 0;
    ready_credit = -1;
    strict_stream = null;
  endtask

  // a run can name several tests, separated by commas, with both resets between them
  function automatic void split_tests(string text, ref string names[$]);
    int first = 0;
    names.delete();
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (i > first) names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  initial begin
    string run_tests;
    string tests[$];

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("resets=%d", reset_count));
    core_random = new(seed);
    ent_random = new(seed + 1000);
    run_random = new(seed + 2000);
    if (reset_count < 1) fail("+resets must be at least 1");

    core_rst_n = 1'b0;
    ent_rst_n = 1'b0;
    wait_out_of_reset();
    latency_watch = 1;
    set_traffic(0, 100);

    run_tests = test_name;
    split_tests(run_tests, tests);
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) reset_between_tests();
      case (test_name)
        "workload": run_workload();
        "mixed": run_mixed();
        "shapes", "masks", "slots", "extremes", "small_levels", "review": run_plain(test_name);
        "backpressure": run_backpressure();
        "reset_core": run_reset_core(0);
        "reset_both": run_reset_core(1);
        "reset_ent": run_reset_ent();
        "entropy_offered": run_entropy_offered();
        "entropy_partial": run_entropy_partial();
        "last_flags_offset", "last_flags_zero": run_last_flags(test_name);
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      end_scripted();
    end
    test_name = run_tests;
    if (missed_tests.size() > 0) begin
      string names = "";
      foreach (missed_tests[i]) names = {names, (i > 0) ? ", " : "", missed_tests[i]};
      fail($sformatf("%0d checks missed in %s", misses, names));
    end

    $display("%s: latency at most %0d cycles, %0d core cycles", test_name, latency_max, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
