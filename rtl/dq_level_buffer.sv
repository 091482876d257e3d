module dq_level_buffer (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             scan_en,

  input  logic [2:0]       return_valid,
  input  logic [2:0][63:0] return_levels,
  input  logic [2:0]       return_end,
  input  logic [2:0][9:0]  return_last,

  input  logic [8:0]       trace_base,
  output logic             trace_done,
  output logic [9:0]       trace_last,

  input  logic             read_valid,
  input  logic             read_empty,
  input  logic [9:0]       read_last,
  input  logic [2:0]       read_size,
  input  logic [8:0]       read_base,
  output logic             read_advance,
  output logic             level_release,
  output logic [2:0]       level_release_size,

  input  logic             fifo_hold,
  input  logic [4:0]       fifo_free,
  output logic             fifo_push,
  output logic [71:0]      fifo_data
);

  logic        gated_clk;

  logic        write_valid;
  logic        write_end;
  logic [63:0] write_levels;
  logic [9:0]  write_last;
  logic [7:0]  write_count;
  logic [8:0]  write_addr;

  logic        active;
  logic        unit_first;
  logic        unit_empty;
  logic [1:0]  unit_count;
  logic [2:0]  unit_size;
  logic [7:0]  read_word;
  logic [8:0]  read_addr;
  logic        conflict;
  logic        issue;
  logic        issue_end;

  logic        pending;
  logic        pending_start;
  logic        pending_end;
  logic        pending_empty;
  logic [1:0]  pending_count;
  logic        pending_bank;

  logic [63:0] ram_data [2];

  logic        selected_end;
  logic [63:0] selected_levels;
  logic [9:0]  selected_last;

  dq_clock_gate u_gate (
    .clk        (core_clk),
    .enable     (core_rst || (return_valid != 3'd0)),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // traceback return, one bus active at a time
  always_comb begin
    selected_end = return_end[2];
    selected_levels = return_levels[2];
    selected_last = return_last[2];
    for (int b = 1; b >= 0; b--) begin
      if (return_valid[b]) begin
        selected_end = return_end[b];
        selected_levels = return_levels[b];
        selected_last = return_last[b];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      write_end <= 1'b0;
      write_levels <= '0;
      write_last <= '0;
    end else begin
      write_end <= selected_end;
      write_levels <= selected_levels;
      write_last <= selected_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      write_count <= '0;
    end else begin
      write_valid <= (return_valid != 3'd0);
      if (trace_done) begin
        write_count <= '0;
      end else if (write_valid) begin
        write_count <= write_count + 1'b1;
      end
    end
  end

  assign write_addr = trace_base + {1'b0, write_count};
  assign trace_done = write_valid && write_end;
  assign trace_last = write_last;

  // readout from the last position's word down to word 0
  assign read_addr = read_base + {1'b0, read_word};
  assign conflict = write_valid && (write_addr[8] == read_addr[8]) && !unit_empty;
  assign issue = active && !fifo_hold && !conflict && (fifo_free > {4'd0, pending});
  assign issue_end = unit_empty || (read_word == 8'd0);
  // A unit's level words and queue entry are freed when its last beat goes
  // into the level FIFO, which keeps it whole through an entropy reset.
  assign read_advance = issue && issue_end;
  assign level_release = read_advance;
  assign level_release_size = unit_size;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active <= 1'b0;
      unit_first <= 1'b0;
      unit_empty <= 1'b0;
      unit_count <= '0;
      unit_size <= '0;
      read_word <= '0;
    end else if (!active) begin
      if (read_valid && !fifo_hold) begin
        active <= 1'b1;
        unit_first <= 1'b1;
        unit_empty <= read_empty;
        unit_count <= read_empty ? 2'd0 : read_last[1:0];
        unit_size <= read_size;
        read_word <= read_last[9:2];
      end
    end else if (read_advance) begin
      active <= 1'b0;
    end else if (issue) begin
      unit_first <= 1'b0;
      read_word <= read_word - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending <= 1'b0;
      pending_start <= 1'b0;
      pending_end <= 1'b0;
      pending_empty <= 1'b0;
      pending_count <= '0;
      pending_bank <= 1'b0;
    end else begin
      pending <= issue;
      if (issue) begin
        pending_start <= unit_first;
        pending_end <= issue_end;
        pending_empty <= unit_empty;
        pending_count <= unit_first ? unit_count : 2'd3;
        pending_bank <= read_addr[8];
      end
    end
  end

  // level queue, writes first
  dq_sram u_lvl0 (
    .clk  (core_clk),
    .ce   ((write_valid && !write_addr[8]) || (issue && !unit_empty && !read_addr[8])),
    .we   (write_valid && !write_addr[8]),
    .addr (write_valid && !write_addr[8] ? write_addr[7:0] : read_addr[7:0]),
    .wdata(write_levels),
    .rdata(ram_data[0])
  );

  dq_sram u_lvl1 (
    .clk  (core_clk),
    .ce   ((write_valid && write_addr[8]) || (issue && !unit_empty && read_addr[8])),
    .we   (write_valid && write_addr[8]),
    .addr (write_valid && write_addr[8] ? write_addr[7:0] : read_addr[7:0]),
    .wdata(write_levels),
    .rdata(ram_data[1])
  );

  assign fifo_push = pending && !fifo_hold;
  assign fifo_data = {2'b00, 1'b0, pending_empty, pending_count, pending_end, pending_start,
                      pending_empty ? 64'd0 : ram_data[pending_bank]};

endmodule
