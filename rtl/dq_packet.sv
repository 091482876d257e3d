module dq_packet #(
  parameter int UNITS = 64
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             core_run,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [79:0]      in_data,

  output logic             coef_valid,
  output logic             coef_start,
  output logic             coef_end,
  output logic [63:0]      coef_data,

  output logic             cfg_valid,
  output logic [1:0]       cfg_log2w,
  output logic [1:0]       cfg_log2h,
  output logic             cfg_chroma,
  output logic [15:0]      cfg_scale,
  output logic [4:0]       cfg_shift,
  output logic [15:0]      cfg_dscale,
  output logic [8:0]       cfg_base,
  output logic [3:0]       cfg_enable,
  output logic [3:0][1:0]  cfg_coded_log2w,
  output logic [3:0][1:0]  cfg_coded_log2h,
  output logic [3:0][1:0]  cfg_last_rule,

  output logic             unit_valid,
  output logic [7:0]       unit_tag,
  output logic [3:0]       unit_mask,
  output logic [2:0]       unit_size,
  output logic [3:0][23:0] unit_discard,

  output logic             store_write,
  output logic             store_read,
  output logic [2:0]       store_slot,
  output logic [5:0]       store_word,
  output logic [63:0]      store_write_data,
  input  logic [63:0]      store_read_data,

  output logic             rate_word_valid,
  output logic [5:0]       rate_word_addr,
  output logic [63:0]      rate_word_data,

  input  logic             lane_release,
  input  logic [2:0]       lane_release_size,
  input  logic             level_release,
  input  logic [2:0]       level_release_size
);

  localparam int UNIT_BITS = $clog2(UNITS + 1);
  localparam logic [5:0] TABLE_LAST = 6'd51;

  // input register, two entries so that in_ready can come from a flop
  logic [1:0]      count;
  logic [79:0]     entry [2];
  logic            accept;
  logic            pop;
  logic [1:0]      count_next;
  logic [1:0]      count_kept;

  logic [79:0]     head;
  logic [1:0]      head_type;
  logic            in_unit;
  logic            is_coef;
  logic            is_config;
  logic            is_snapshot;

  // unit state
  logic [10:0]     unit_left;
  logic            first_coef;
  logic [3:0]      beat_index;
  logic [7:0]      held_tag;
  logic [3:0]      held_mask;
  logic [2:0]      held_size;
  logic [95:0]     discard_bits;

  // rate table state
  logic            table_whole;
  logic [2:0]      table_slot;
  logic            run_active;
  logic [2:0]      run_slot;
  logic [5:0]      run_next;
  logic            rebuilding;
  logic [2:0]      rebuild_slot;
  logic [5:0]      rebuild_word;
  logic            rebuild_data_valid;
  logic [5:0]      rebuild_data_addr;
  logic [2:0]      since_coef;
  logic [1:0]      since_rate;

  // credits
  logic [8:0]      alloc_ptr;
  logic [9:0]      lane_free;
  logic [9:0]      level_free;
  logic [UNIT_BITS-1:0] unit_free;

  logic [2:0]      config_slot;
  logic [2:0]      config_size;
  logic [9:0]      config_words;
  logic            need_rebuild;
  logic            credit_ok;
  logic            rebuild_start;
  logic            admit;

  logic [2:0]      snap_slot;
  logic [5:0]      snap_word;
  logic            snap_table;
  logic            snap_continues;

  logic            snap_valid;
  logic            snap_rate;
  logic [2:0]      snap_slot_q;
  logic [5:0]      snap_word_q;
  logic [63:0]     snap_data_q;

  logic            go;

  // header decode
  assign head = entry[0];
  assign head_type = head[79:78];
  assign in_unit = (unit_left != 11'd0);
  assign is_coef = in_unit;
  assign is_config = !in_unit && (head_type == 2'd1);
  assign is_snapshot = !in_unit && (head_type == 2'd2);

  assign config_slot = head[69:67];
  assign config_size = {1'b0, head[65:64]} + {1'b0, head[1:0]};
  assign config_words = 10'd4 << config_size;
  assign need_rebuild = !table_whole || (table_slot != config_slot);
  assign credit_ok = (lane_free >= config_words) && (level_free >= config_words) && (unit_free != '0);

  assign snap_slot = head[77:75];
  assign snap_word = head[74:69];
  assign snap_table = (snap_word <= TABLE_LAST);
  assign snap_continues = run_active && (snap_slot == run_slot) && (snap_word == run_next);

  // A rate write must reach the lanes at least 8 cycles after the last
  // coefficient, and a coefficient must follow the last rate write. The rate
  // path runs two stages longer than the coefficient path, hence 6 and 3. A
  // rebuild starts at 5 because its first read comes one cycle later.
  always_comb begin
    go = 1'b1;
    if (is_coef) begin
      go = (since_rate == 2'd3);
    end else if (is_config) begin
      go = !need_rebuild && !rebuilding && credit_ok;
    end else if (is_snapshot) begin
      go = !snap_table || (since_coef >= 3'd6);
    end
  end

  assign pop = (count != 2'd0) && go;
  assign admit = pop && is_config;
  assign rebuild_start = (count != 2'd0) && is_config && need_rebuild && !rebuilding && (since_coef >= 3'd5);

  // input register
  assign accept = in_valid && in_ready;
  assign count_kept = count - 2'(pop);
  assign count_next = count_kept + 2'(accept);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count <= '0;
      entry[0] <= '0;
      entry[1] <= '0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= core_run && (count_next != 2'd2);
      if (pop) begin
        entry[0] <= entry[1];
      end
      if (accept) begin
        entry[count_kept[0]] <= in_data;
      end
    end
  end

  // unit sequencing and discarded energy
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      unit_left <= '0;
      first_coef <= 1'b0;
      beat_index <= '0;
      held_tag <= '0;
      held_mask <= '0;
      held_size <= '0;
      discard_bits <= '0;
    end else if (pop) begin
      if (is_config) begin
        unit_left <= 11'd16 << config_size;
        first_coef <= 1'b1;
        beat_index <= '0;
        held_tag <= head[77:70];
        held_mask <= head[42:39];
        held_size <= config_size;
      end else if (is_coef) begin
        unit_left <= unit_left - 1'b1;
        first_coef <= 1'b0;
        if (!beat_index[3]) begin
          beat_index <= beat_index + 1'b1;
          // a select per part, because a computed part-select base of this width
          // was read differently by synthesis and by simulation
          for (int part = 0; part < 8; part++) begin
            if (beat_index[2:0] == 3'(part)) begin
              discard_bits[12*part +: 12] <= head[75:64];
            end
          end
        end
      end
    end
  end

  // dispatch register
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      coef_valid <= 1'b0;
      coef_start <= 1'b0;
      coef_end <= 1'b0;
      coef_data <= '0;
      cfg_valid <= 1'b0;
      cfg_log2w <= '0;
      cfg_log2h <= '0;
      cfg_chroma <= 1'b0;
      cfg_scale <= '0;
      cfg_shift <= '0;
      cfg_dscale <= '0;
      cfg_base <= '0;
      cfg_enable <= '0;
      cfg_coded_log2w <= '0;
      cfg_coded_log2h <= '0;
      cfg_last_rule <= '0;
      unit_valid <= 1'b0;
      unit_tag <= '0;
      unit_mask <= '0;
      unit_size <= '0;
    end else begin
      coef_valid <= pop && is_coef;
      cfg_valid <= admit;
      unit_valid <= pop && is_coef && (unit_left == 11'd1);
      if (pop && is_coef) begin
        coef_start <= first_coef;
        coef_end <= (unit_left == 11'd1);
        coef_data <= head[63:0];
        unit_tag <= held_tag;
        unit_mask <= held_mask;
        unit_size <= held_size;
      end
      if (admit) begin
        cfg_log2w <= head[65:64];
        cfg_log2h <= head[1:0];
        cfg_chroma <= head[66];
        cfg_scale <= head[17:2];
        cfg_shift <= head[22:18];
        cfg_dscale <= head[38:23];
        cfg_base <= alloc_ptr;
        cfg_enable <= head[42:39];
        for (int i = 0; i < 4; i++) begin
          cfg_last_rule[i] <= head[46+4*i -: 2];
          case (head[44+4*i -: 2])
            2'd0: begin
              cfg_coded_log2w[i] <= head[65:64];
              cfg_coded_log2h[i] <= head[1:0];
            end
            2'd1: begin
              cfg_coded_log2w[i] <= (head[65:64] > 2'd2) ? 2'd2 : head[65:64];
              cfg_coded_log2h[i] <= (head[1:0] > 2'd2) ? 2'd2 : head[1:0];
            end
            2'd2: begin
              cfg_coded_log2w[i] <= 2'd0;
              cfg_coded_log2h[i] <= 2'd0;
            end
            default: begin
              cfg_coded_log2w[i] <= (head[65:64] > 2'd1) ? 2'd1 : head[65:64];
              cfg_coded_log2h[i] <= (head[1:0] > 2'd1) ? 2'd1 : head[1:0];
            end
          endcase
        end
      end
    end
  end

  // snapshot beats
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snap_valid <= 1'b0;
      snap_rate <= 1'b0;
      snap_slot_q <= '0;
      snap_word_q <= '0;
      snap_data_q <= '0;
    end else begin
      snap_valid <= pop && is_snapshot;
      snap_rate <= pop && is_snapshot && snap_table;
      if (pop && is_snapshot) begin
        snap_slot_q <= snap_slot;
        snap_word_q <= snap_word;
        snap_data_q <= head[63:0];
      end
    end
  end

  // rate table state
  // The lanes hold a whole table only after words 0 to 51 of one slot came in
  // order with no beat of another slot between them, or after a rebuild.
  // Words 52 to 63 of the same slot may come in between.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      table_whole <= 1'b0;
      table_slot <= '0;
      run_active <= 1'b0;
      run_slot <= '0;
      run_next <= '0;
    end else if (rebuild_start) begin
      run_active <= 1'b0;
    end else if (rebuilding && (rebuild_word == TABLE_LAST)) begin
      table_whole <= 1'b1;
      table_slot <= rebuild_slot;
    end else if (pop && is_snapshot) begin
      if (snap_word == 6'd0) begin
        run_active <= 1'b1;
        run_slot <= snap_slot;
        run_next <= 6'd1;
        table_whole <= 1'b0;
      end else if (snap_continues && (snap_word == TABLE_LAST)) begin
        run_active <= 1'b0;
        table_whole <= 1'b1;
        table_slot <= snap_slot;
      end else if (snap_continues) begin
        run_next <= run_next + 1'b1;
      end else if (snap_table) begin
        run_active <= 1'b0;
        table_whole <= 1'b0;
      end else if (snap_slot != run_slot) begin
        run_active <= 1'b0;
      end
    end
  end

  // rebuild from the context store
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      rebuilding <= 1'b0;
      rebuild_slot <= '0;
      rebuild_word <= '0;
      rebuild_data_valid <= 1'b0;
      rebuild_data_addr <= '0;
    end else begin
      rebuild_data_valid <= rebuilding;
      rebuild_data_addr <= rebuild_word;
      if (rebuild_start) begin
        rebuilding <= 1'b1;
        rebuild_slot <= config_slot;
        rebuild_word <= '0;
      end else if (rebuilding) begin
        rebuild_word <= rebuild_word + 1'b1;
        if (rebuild_word == TABLE_LAST) begin
          rebuilding <= 1'b0;
        end
      end
    end
  end

  // rate guards
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      since_coef <= 3'd7;
      since_rate <= 2'd3;
    end else begin
      if (pop && is_coef) begin
        since_coef <= 3'd1;
      end else if (since_coef != 3'd7) begin
        since_coef <= since_coef + 1'b1;
      end
      if ((pop && is_snapshot && snap_table) || rebuilding) begin
        since_rate <= 2'd1;
      end else if (since_rate != 2'd3) begin
        since_rate <= since_rate + 1'b1;
      end
    end
  end

  // context store and rate builder inputs
  assign store_write = snap_valid;
  assign store_read = rebuilding;
  assign store_slot = rebuilding ? rebuild_slot : snap_slot_q;
  assign store_word = rebuilding ? rebuild_word : snap_word_q;
  assign store_write_data = snap_data_q;

  assign rate_word_valid = snap_rate || rebuild_data_valid;
  assign rate_word_addr = rebuild_data_valid ? rebuild_data_addr : snap_word_q;
  assign rate_word_data = rebuild_data_valid ? store_read_data : snap_data_q;

  assign unit_discard = discard_bits;

  // word and unit credits
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      alloc_ptr <= '0;
      lane_free <= 10'd512;
      level_free <= 10'd512;
      unit_free <= UNIT_BITS'(UNITS);
    end else begin
      if (admit) begin
        alloc_ptr <= alloc_ptr + config_words[8:0];
      end
      lane_free <= lane_free - (admit ? config_words : 10'd0) + (lane_release ? (10'd4 << lane_release_size) : 10'd0);
      level_free <= level_free - (admit ? config_words : 10'd0) + (level_release ? (10'd4 << level_release_size) : 10'd0);
      unit_free <= unit_free - UNIT_BITS'(admit) + UNIT_BITS'(level_release);
    end
  end

endmodule
