module dq_level_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_hold,
  input  logic        core_clear,
  input  logic        scan_en,
  input  logic        push,
  input  logic [71:0] push_data,
  output logic [4:0]  free,

  input  logic        ent_clk,
  input  logic        ent_rst,
  input  logic        ent_hold,
  input  logic        ent_clear,
  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [71:0] lvl_data
);

  localparam int ADDR = $clog2(DEPTH);

  localparam logic [71:0] ABORT_BEAT = {2'b00, 1'b1, 1'b0, 2'b11, 1'b1, 1'b0, 64'd0};

  logic [ADDR:0] write_bin;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] read_bin;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] done_bin;
  logic [ADDR:0] done_gray;
  logic [ADDR:0] done_gray_core;
  logic [ADDR:0] write_gray_ent;
  logic [ADDR:0] done_bin_core;
  logic [ADDR:0] write_bin_next;
  logic [ADDR:0] read_bin_next;
  logic [ADDR:0] done_bin_next;
  logic [ADDR:0] used;

  logic [71:0] storage [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  logic write;
  logic empty;
  logic load;
  logic pop;
  logic skip;
  logic held;
  logic present;
  logic discard;
  logic accept;
  logic offer_stored;
  logic in_unit;
  logic in_unit_now;
  logic abort_pending;
  logic abort;

  // write side
  assign write = push && !core_hold;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // The entries have no reset, because a core reset must not change an entry
  // that the entropy side may still be reading before it sees the handshake.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    dq_clock_gate u_entry_gate (
      .clk        (core_clk),
      .enable     (write && (write_bin[ADDR-1:0] == ADDR'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    logic [71:0] data;

    always_ff @(posedge entry_clk[e]) begin
      data <= push_data;
    end

    assign storage[e] = data;
  end

  // An entry is freed when the entropy side has accepted its beat or skipped it,
  // so that an entropy reset can offer again a beat that was on offer.
  for (genvar b = 0; b <= ADDR; b++) begin : g_done_sync
    dq_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync (
      .clk  (core_clk),
      .reset(core_clear),
      .d    (done_gray[b]),
      .q    (done_gray_core[b])
    );
  end

  always_comb begin
    done_bin_core[ADDR] = done_gray_core[ADDR];
    for (int b = ADDR - 1; b >= 0; b--) begin
      done_bin_core[b] = done_bin_core[b+1] ^ done_gray_core[b];
    end
  end

  assign used = write_bin - done_bin_core;
  assign free = 5'(DEPTH) - 5'(used);

  // read side
  // An entropy reset alone keeps the entries and takes the read pointer back to
  // the first beat not accepted. Only the clearing handshake after a core reset
  // empties the FIFO.
  for (genvar b = 0; b <= ADDR; b++) begin : g_write_sync
    dq_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync (
      .clk  (ent_clk),
      .reset(ent_clear),
      .d    (write_gray[b]),
      .q    (write_gray_ent[b])
    );
  end

  assign read_gray = read_bin ^ (read_bin >> 1);
  assign empty = (read_gray == write_gray_ent);
  assign accept = lvl_valid && lvl_ready && offer_stored;
  assign abort = abort_pending && in_unit_now;

  // After an entropy reset the rest of a partly delivered unit is skipped: its
  // beats are those ahead of the next start beat. Each beat is first held in
  // the stream register with lvl_valid low, and is offered if it is a start beat.
  assign present = !ent_hold && held && lvl_data[64];
  assign discard = !ent_hold && held && !lvl_data[64];
  assign load = !ent_hold && !present && ((!lvl_valid && !held) || (lvl_valid && lvl_ready) || discard);
  assign pop = load && !abort && !empty;
  assign read_bin_next = read_bin + 1'b1;
  assign done_bin_next = done_bin + 1'b1;

  always_ff @(posedge ent_clk) begin
    if (ent_clear) begin
      read_bin <= '0;
      done_bin <= '0;
      done_gray <= '0;
    end else if (ent_rst) begin
      // a beat on offer and not accepted is offered again
      read_bin <= accept ? done_bin_next : done_bin;
      if (accept) begin
        done_bin <= done_bin_next;
        done_gray <= done_bin_next ^ (done_bin_next >> 1);
      end
    end else begin
      if (pop) begin
        read_bin <= read_bin_next;
      end
      if (accept || discard) begin
        done_bin <= done_bin_next;
        done_gray <= done_bin_next ^ (done_bin_next >> 1);
      end
    end
  end

  // level stream register
  always_ff @(posedge ent_clk) begin
    if (ent_rst) begin
      lvl_valid <= 1'b0;
      lvl_data <= '0;
    end else if (ent_hold) begin
      if (lvl_ready) begin
        lvl_valid <= 1'b0;
      end
    end else if (present) begin
      lvl_valid <= 1'b1;
    end else if (load) begin
      lvl_valid <= abort || (!empty && !skip);
      if (abort) begin
        lvl_data <= ABORT_BEAT;
      end else if (!empty) begin
        lvl_data <= storage[read_bin[ADDR-1:0]];
      end
    end
  end

  // the stream register holds an entry of the FIFO, not the abort beat; a
  // clear empties the FIFO under a beat on offer
  always_ff @(posedge ent_clk) begin
    if (ent_rst || ent_clear) begin
      offer_stored <= 1'b0;
      held <= 1'b0;
    end else if (load) begin
      offer_stored <= pop;
      held <= pop && skip;
    end else if (present) begin
      held <= 1'b0;
    end else if (ent_hold && lvl_ready) begin
      offer_stored <= 1'b0;
    end
  end

  always_ff @(posedge ent_clk) begin
    if (ent_clear) begin
      skip <= 1'b0;
    end else if (ent_rst) begin
      skip <= 1'b1;
    end else if (present) begin
      skip <= 1'b0;
    end
  end

  // partly delivered unit
  // A core handshake leaves abort_pending set, and the abort beat is sent only
  // if the last beat accepted before it was not an end beat. A beat on offer
  // when the handshake starts stays until it is accepted, so the unit state
  // includes a beat accepted in the same cycle.
  always_comb begin
    in_unit_now = in_unit;
    if (lvl_valid && lvl_ready) begin
      if (lvl_data[65]) begin
        in_unit_now = 1'b0;
      end else if (lvl_data[64]) begin
        in_unit_now = 1'b1;
      end
    end
  end

  always_ff @(posedge ent_clk) begin
    if (ent_rst) begin
      in_unit <= 1'b0;
    end else begin
      in_unit <= in_unit_now;
    end
  end

  always_ff @(posedge ent_clk) begin
    if (ent_rst) begin
      abort_pending <= 1'b0;
    end else if (ent_clear) begin
      abort_pending <= 1'b1;
    end else if (load) begin
      abort_pending <= 1'b0;
    end
  end

endmodule
