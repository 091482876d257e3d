module dq_engine (
  input  logic        core_clk,
  input  logic        ent_clk,
  input  logic        core_rst_n,
  input  logic        ent_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [79:0] in_data,

  output logic        dec_valid,
  output logic [39:0] dec_data,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [71:0] lvl_data,

  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int UNITS = 64;

  logic core_rst;
  logic ent_rst;
  logic core_run;
  logic core_fifo_hold;
  logic core_fifo_clear;
  logic ent_fifo_hold;
  logic ent_fifo_clear;

  logic             coef_valid;
  logic             coef_start;
  logic             coef_end;
  logic [63:0]      coef_data;
  logic             cfg_valid;
  logic [1:0]       cfg_log2w;
  logic [1:0]       cfg_log2h;
  logic             cfg_chroma;
  logic [15:0]      cfg_scale;
  logic [4:0]       cfg_shift;
  logic [15:0]      cfg_dscale;
  logic [8:0]       cfg_base;
  logic [3:0]       cfg_enable;
  logic [3:0][1:0]  cfg_coded_log2w;
  logic [3:0][1:0]  cfg_coded_log2h;
  logic [3:0][1:0]  cfg_last_rule;

  logic             unit_valid;
  logic [7:0]       unit_tag;
  logic [3:0]       unit_mask;
  logic [2:0]       unit_size;
  logic [3:0][23:0] unit_discard;

  logic             store_write;
  logic             store_read;
  logic [2:0]       store_slot;
  logic [5:0]       store_word;
  logic [63:0]      store_write_data;
  logic [63:0]      store_read_data;

  logic             rate_word_valid;
  logic [5:0]       rate_word_addr;
  logic [63:0]      rate_word_data;
  logic             rate_valid;
  logic [5:0]       rate_addr;
  logic [63:0]      rate_data;

  logic [3:0]       trace_start;
  logic [8:0]       trace_base;
  logic [8:0]       trace_words;
  logic [1:0]       trace_state;

  logic [3:0]       cost_valid;
  logic [3:0][23:0] cost_value;
  logic [3:0][2:0]  cost_state;
  logic [2:0]       return_valid;
  logic [2:0][63:0] return_levels;
  logic [2:0]       return_end;
  logic [2:0][9:0]  return_last;

  logic             queue_push;
  logic [1:0]       queue_winner;
  logic [1:0]       queue_state;
  logic             queue_empty;
  logic [2:0]       queue_size;

  logic             head_valid;
  logic [1:0]       head_winner;
  logic [1:0]       head_state;
  logic             head_empty;
  logic [2:0]       head_size;
  logic [8:0]       head_base;
  logic             head_skip;
  logic             trace_done;
  logic [9:0]       trace_last;

  logic             read_valid;
  logic             read_empty;
  logic [9:0]       read_last;
  logic [2:0]       read_size;
  logic [8:0]       read_base;
  logic             read_advance;
  logic             level_release;
  logic [2:0]       level_release_size;

  logic             fifo_push;
  logic [71:0]      fifo_data;
  logic [4:0]       fifo_free;

  logic             lane_rst_n;
  logic             lane_coef_valid;
  logic             lane_coef_start;
  logic             lane_coef_end;
  logic [3:0][15:0] lane_coef_data;
  logic             lane_cfg_valid;
  logic [1:0]       lane_cfg_log2w;
  logic [1:0]       lane_cfg_log2h;
  logic             lane_cfg_chroma;
  logic [15:0]      lane_cfg_scale;
  logic [4:0]       lane_cfg_shift;
  logic [15:0]      lane_cfg_dscale;
  logic [8:0]       lane_cfg_base;
  logic [3:0]       lane_cfg_enable;
  logic [3:0][1:0]  lane_cfg_coded_log2w;
  logic [3:0][1:0]  lane_cfg_coded_log2h;
  logic [3:0][1:0]  lane_cfg_last_rule;
  logic             lane_rate_valid;
  logic [5:0]       lane_rate_addr;
  logic [63:0]      lane_rate_data;
  logic [3:0]       lane_trace_start;
  logic [8:0]       lane_trace_base;
  logic [8:0]       lane_trace_words;
  logic [1:0]       lane_trace_state;
  logic [3:0]       lane_cost_valid;
  logic [3:0][23:0] lane_cost_value;
  logic [3:0][2:0]  lane_cost_state;
  logic [3:0]       lane_trace_valid;
  logic [3:0][63:0] lane_trace_levels;
  logic [3:0]       lane_trace_end;
  logic [3:0][9:0]  lane_trace_last;
  logic [3:0][3:0]  lane_scan_out;

  // chains are stitched in the flow
  assign scan_out = '0;

  dq_reset u_reset (
    .core_clk       (core_clk),
    .ent_clk        (ent_clk),
    .core_rst_n     (core_rst_n),
    .ent_rst_n      (ent_rst_n),
    .core_rst       (core_rst),
    .ent_rst        (ent_rst),
    .core_run       (core_run),
    .core_fifo_hold (core_fifo_hold),
    .core_fifo_clear(core_fifo_clear),
    .ent_fifo_hold  (ent_fifo_hold),
    .ent_fifo_clear (ent_fifo_clear)
  );

  dq_packet #(.UNITS(UNITS)) u_packet (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .core_run          (core_run),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .coef_valid        (coef_valid),
    .coef_start        (coef_start),
    .coef_end          (coef_end),
    .coef_data         (coef_data),
    .cfg_valid         (cfg_valid),
    .cfg_log2w         (cfg_log2w),
    .cfg_log2h         (cfg_log2h),
    .cfg_chroma        (cfg_chroma),
    .cfg_scale         (cfg_scale),
    .cfg_shift         (cfg_shift),
    .cfg_dscale        (cfg_dscale),
    .cfg_base          (cfg_base),
    .cfg_enable        (cfg_enable),
    .cfg_coded_log2w   (cfg_coded_log2w),
    .cfg_coded_log2h   (cfg_coded_log2h),
    .cfg_last_rule     (cfg_last_rule),
    .unit_valid        (unit_valid),
    .unit_tag          (unit_tag),
    .unit_mask         (unit_mask),
    .unit_size         (unit_size),
    .unit_discard      (unit_discard),
    .store_write       (store_write),
    .store_read        (store_read),
    .store_slot        (store_slot),
    .store_word        (store_word),
    .store_write_data  (store_write_data),
    .store_read_data   (store_read_data),
    .rate_word_valid   (rate_word_valid),
    .rate_word_addr    (rate_word_addr),
    .rate_word_data    (rate_word_data),
    .lane_release      (head_skip || trace_done),
    .lane_release_size (head_size),
    .level_release     (level_release),
    .level_release_size(level_release_size)
  );

  dq_context_store u_context_store (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .write     (store_write),
    .read      (store_read),
    .slot      (store_slot),
    .word      (store_word),
    .write_data(store_write_data),
    .read_data (store_read_data)
  );

  dq_rate_build u_rate_build (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .word_valid(rate_word_valid),
    .word_addr (rate_word_addr),
    .word_data (rate_word_data),
    .rate_valid(rate_valid),
    .rate_addr (rate_addr),
    .rate_data (rate_data)
  );

  dq_lane_pipe u_lane_pipe (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .coef_valid          (coef_valid),
    .coef_start          (coef_start),
    .coef_end            (coef_end),
    .coef_data           (coef_data),
    .cfg_valid           (cfg_valid),
    .cfg_log2w           (cfg_log2w),
    .cfg_log2h           (cfg_log2h),
    .cfg_chroma          (cfg_chroma),
    .cfg_scale           (cfg_scale),
    .cfg_shift           (cfg_shift),
    .cfg_dscale          (cfg_dscale),
    .cfg_base            (cfg_base),
    .cfg_enable          (cfg_enable),
    .cfg_coded_log2w     (cfg_coded_log2w),
    .cfg_coded_log2h     (cfg_coded_log2h),
    .cfg_last_rule       (cfg_last_rule),
    .rate_valid          (rate_valid),
    .rate_addr           (rate_addr),
    .rate_data           (rate_data),
    .trace_start         (trace_start),
    .trace_base          (trace_base),
    .trace_words         (trace_words),
    .trace_state         (trace_state),
    .cost_valid          (cost_valid),
    .cost_value          (cost_value),
    .cost_state          (cost_state),
    .return_valid        (return_valid),
    .return_levels       (return_levels),
    .return_end          (return_end),
    .return_last         (return_last),
    .lane_rst_n          (lane_rst_n),
    .lane_coef_valid     (lane_coef_valid),
    .lane_coef_start     (lane_coef_start),
    .lane_coef_end       (lane_coef_end),
    .lane_coef_data      (lane_coef_data),
    .lane_cfg_valid      (lane_cfg_valid),
    .lane_cfg_log2w      (lane_cfg_log2w),
    .lane_cfg_log2h      (lane_cfg_log2h),
    .lane_cfg_chroma     (lane_cfg_chroma),
    .lane_cfg_scale      (lane_cfg_scale),
    .lane_cfg_shift      (lane_cfg_shift),
    .lane_cfg_dscale     (lane_cfg_dscale),
    .lane_cfg_base       (lane_cfg_base),
    .lane_cfg_enable     (lane_cfg_enable),
    .lane_cfg_coded_log2w(lane_cfg_coded_log2w),
    .lane_cfg_coded_log2h(lane_cfg_coded_log2h),
    .lane_cfg_last_rule  (lane_cfg_last_rule),
    .lane_rate_valid     (lane_rate_valid),
    .lane_rate_addr      (lane_rate_addr),
    .lane_rate_data      (lane_rate_data),
    .lane_trace_start    (lane_trace_start),
    .lane_trace_base     (lane_trace_base),
    .lane_trace_words    (lane_trace_words),
    .lane_trace_state    (lane_trace_state),
    .lane_cost_valid     (lane_cost_valid),
    .lane_cost_value     (lane_cost_value),
    .lane_cost_state     (lane_cost_state),
    .lane_trace_valid    (lane_trace_valid),
    .lane_trace_levels   (lane_trace_levels),
    .lane_trace_end      (lane_trace_end),
    .lane_trace_last     (lane_trace_last)
  );

  dq_lane u_lane0 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (lane_scan_out[0]),
    .coef_valid     (lane_coef_valid),
    .coef_data      (lane_coef_data[0]),
    .coef_start     (lane_coef_start),
    .coef_end       (lane_coef_end),
    .cfg_valid      (lane_cfg_valid),
    .cfg_log2w      (lane_cfg_log2w),
    .cfg_log2h      (lane_cfg_log2h),
    .cfg_chroma     (lane_cfg_chroma),
    .cfg_scale      (lane_cfg_scale),
    .cfg_shift      (lane_cfg_shift),
    .cfg_dscale     (lane_cfg_dscale),
    .cfg_enable     (lane_cfg_enable[0]),
    .cfg_coded_log2w(lane_cfg_coded_log2w[0]),
    .cfg_coded_log2h(lane_cfg_coded_log2h[0]),
    .cfg_last_rule  (lane_cfg_last_rule[0]),
    .cfg_base       (lane_cfg_base),
    .rate_valid     (lane_rate_valid),
    .rate_addr      (lane_rate_addr),
    .rate_data      (lane_rate_data),
    .cost_valid     (lane_cost_valid[0]),
    .cost_value     (lane_cost_value[0]),
    .cost_state     (lane_cost_state[0]),
    .trace_start    (lane_trace_start[0]),
    .trace_base     (lane_trace_base),
    .trace_words    (lane_trace_words),
    .trace_state    (lane_trace_state),
    .trace_valid    (lane_trace_valid[0]),
    .trace_levels   (lane_trace_levels[0]),
    .trace_end      (lane_trace_end[0]),
    .trace_last     (lane_trace_last[0])
  );

  dq_lane u_lane1 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (lane_scan_out[1]),
    .coef_valid     (lane_coef_valid),
    .coef_data      (lane_coef_data[1]),
    .coef_start     (lane_coef_start),
    .coef_end       (lane_coef_end),
    .cfg_valid      (lane_cfg_valid),
    .cfg_log2w      (lane_cfg_log2w),
    .cfg_log2h      (lane_cfg_log2h),
    .cfg_chroma     (lane_cfg_chroma),
    .cfg_scale      (lane_cfg_scale),
    .cfg_shift      (lane_cfg_shift),
    .cfg_dscale     (lane_cfg_dscale),
    .cfg_enable     (lane_cfg_enable[1]),
    .cfg_coded_log2w(lane_cfg_coded_log2w[1]),
    .cfg_coded_log2h(lane_cfg_coded_log2h[1]),
    .cfg_last_rule  (lane_cfg_last_rule[1]),
    .cfg_base       (lane_cfg_base),
    .rate_valid     (lane_rate_valid),
    .rate_addr      (lane_rate_addr),
    .rate_data      (lane_rate_data),
    .cost_valid     (lane_cost_valid[1]),
    .cost_value     (lane_cost_value[1]),
    .cost_state     (lane_cost_state[1]),
    .trace_start    (lane_trace_start[1]),
    .trace_base     (lane_trace_base),
    .trace_words    (lane_trace_words),
    .trace_state    (lane_trace_state),
    .trace_valid    (lane_trace_valid[1]),
    .trace_levels   (lane_trace_levels[1]),
    .trace_end      (lane_trace_end[1]),
    .trace_last     (lane_trace_last[1])
  );

  dq_lane u_lane2 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (lane_scan_out[2]),
    .coef_valid     (lane_coef_valid),
    .coef_data      (lane_coef_data[2]),
    .coef_start     (lane_coef_start),
    .coef_end       (lane_coef_end),
    .cfg_valid      (lane_cfg_valid),
    .cfg_log2w      (lane_cfg_log2w),
    .cfg_log2h      (lane_cfg_log2h),
    .cfg_chroma     (lane_cfg_chroma),
    .cfg_scale      (lane_cfg_scale),
    .cfg_shift      (lane_cfg_shift),
    .cfg_dscale     (lane_cfg_dscale),
    .cfg_enable     (lane_cfg_enable[2]),
    .cfg_coded_log2w(lane_cfg_coded_log2w[2]),
    .cfg_coded_log2h(lane_cfg_coded_log2h[2]),
    .cfg_last_rule  (lane_cfg_last_rule[2]),
    .cfg_base       (lane_cfg_base),
    .rate_valid     (lane_rate_valid),
    .rate_addr      (lane_rate_addr),
    .rate_data      (lane_rate_data),
    .cost_valid     (lane_cost_valid[2]),
    .cost_value     (lane_cost_value[2]),
    .cost_state     (lane_cost_state[2]),
    .trace_start    (lane_trace_start[2]),
    .trace_base     (lane_trace_base),
    .trace_words    (lane_trace_words),
    .trace_state    (lane_trace_state),
    .trace_valid    (lane_trace_valid[2]),
    .trace_levels   (lane_trace_levels[2]),
    .trace_end      (lane_trace_end[2]),
    .trace_last     (lane_trace_last[2])
  );

  dq_lane u_lane3 (
    .core_clk       (core_clk),
    .core_rst_n     (lane_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (lane_scan_out[3]),
    .coef_valid     (lane_coef_valid),
    .coef_data      (lane_coef_data[3]),
    .coef_start     (lane_coef_start),
    .coef_end       (lane_coef_end),
    .cfg_valid      (lane_cfg_valid),
    .cfg_log2w      (lane_cfg_log2w),
    .cfg_log2h      (lane_cfg_log2h),
    .cfg_chroma     (lane_cfg_chroma),
    .cfg_scale      (lane_cfg_scale),
    .cfg_shift      (lane_cfg_shift),
    .cfg_dscale     (lane_cfg_dscale),
    .cfg_enable     (lane_cfg_enable[3]),
    .cfg_coded_log2w(lane_cfg_coded_log2w[3]),
    .cfg_coded_log2h(lane_cfg_coded_log2h[3]),
    .cfg_last_rule  (lane_cfg_last_rule[3]),
    .cfg_base       (lane_cfg_base),
    .rate_valid     (lane_rate_valid),
    .rate_addr      (lane_rate_addr),
    .rate_data      (lane_rate_data),
    .cost_valid     (lane_cost_valid[3]),
    .cost_value     (lane_cost_value[3]),
    .cost_state     (lane_cost_state[3]),
    .trace_start    (lane_trace_start[3]),
    .trace_base     (lane_trace_base),
    .trace_words    (lane_trace_words),
    .trace_state    (lane_trace_state),
    .trace_valid    (lane_trace_valid[3]),
    .trace_levels   (lane_trace_levels[3]),
    .trace_end      (lane_trace_end[3]),
    .trace_last     (lane_trace_last[3])
  );

  dq_compare u_compare (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .unit_valid  (unit_valid),
    .unit_tag    (unit_tag),
    .unit_mask   (unit_mask),
    .unit_size   (unit_size),
    .unit_discard(unit_discard),
    .cost_valid  (cost_valid),
    .cost_value  (cost_value),
    .cost_state  (cost_state),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .queue_push  (queue_push),
    .queue_winner(queue_winner),
    .queue_state (queue_state),
    .queue_empty (queue_empty),
    .queue_size  (queue_size),
    .head_valid  (head_valid),
    .head_winner (head_winner),
    .head_state  (head_state),
    .head_empty  (head_empty),
    .head_size   (head_size),
    .head_base   (head_base),
    .head_skip   (head_skip),
    .trace_done  (trace_done),
    .trace_start (trace_start),
    .trace_base  (trace_base),
    .trace_words (trace_words),
    .trace_state (trace_state)
  );

  dq_unit_queue #(.UNITS(UNITS)) u_unit_queue (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .push         (queue_push),
    .push_winner  (queue_winner),
    .push_state   (queue_state),
    .push_empty   (queue_empty),
    .push_size    (queue_size),
    .trace_valid  (head_valid),
    .trace_winner (head_winner),
    .trace_state  (head_state),
    .trace_empty  (head_empty),
    .trace_size   (head_size),
    .trace_base   (head_base),
    .trace_advance(head_skip || trace_done),
    .trace_last   (trace_last),
    .read_valid   (read_valid),
    .read_empty   (read_empty),
    .read_last    (read_last),
    .read_size    (read_size),
    .read_base    (read_base),
    .read_advance (read_advance)
  );

  dq_level_buffer u_level_buffer (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .return_valid      (return_valid),
    .return_levels     (return_levels),
    .return_end        (return_end),
    .return_last       (return_last),
    .trace_base        (head_base),
    .trace_done        (trace_done),
    .trace_last        (trace_last),
    .read_valid        (read_valid),
    .read_empty        (read_empty),
    .read_last         (read_last),
    .read_size         (read_size),
    .read_base         (read_base),
    .read_advance      (read_advance),
    .level_release     (level_release),
    .level_release_size(level_release_size),
    .fifo_hold         (core_fifo_hold),
    .fifo_free         (fifo_free),
    .fifo_push         (fifo_push),
    .fifo_data         (fifo_data)
  );

  dq_level_fifo u_level_fifo (
    .core_clk  (core_clk),
    .core_hold (core_fifo_hold),
    .core_clear(core_fifo_clear),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (fifo_data),
    .free      (fifo_free),
    .ent_clk   (ent_clk),
    .ent_rst   (ent_rst),
    .ent_hold  (ent_fifo_hold),
    .ent_clear (ent_fifo_clear),
    .lvl_valid (lvl_valid),
    .lvl_ready (lvl_ready),
    .lvl_data  (lvl_data)
  );

endmodule
