module dq_unit_queue #(
  parameter int UNITS = 64
) (
  input  logic       core_clk,
  input  logic       core_rst,

  input  logic       push,
  input  logic [1:0] push_winner,
  input  logic [1:0] push_state,
  input  logic       push_empty,
  input  logic [2:0] push_size,

  output logic       trace_valid,
  output logic [1:0] trace_winner,
  output logic [1:0] trace_state,
  output logic       trace_empty,
  output logic [2:0] trace_size,
  output logic [8:0] trace_base,
  input  logic       trace_advance,
  input  logic [9:0] trace_last,

  output logic       read_valid,
  output logic       read_empty,
  output logic [9:0] read_last,
  output logic [2:0] read_size,
  output logic [8:0] read_base,
  input  logic       read_advance
);

  localparam int PTR = $clog2(UNITS);

  logic [PTR:0] write_ptr;
  logic [PTR:0] trace_ptr;
  logic [PTR:0] read_ptr;

  // The info field holds the winner and end state until traceback ends, and
  // the last position after it.
  logic [2:0] size_field  [UNITS];
  logic       empty_field [UNITS];
  logic [9:0] info_field  [UNITS];

  logic [3:0] trace_info;

  // entries
  always_ff @(posedge core_clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (core_rst) begin
        size_field[u] <= '0;
        empty_field[u] <= 1'b0;
        info_field[u] <= '0;
      end else if (push && (write_ptr[PTR-1:0] == PTR'(u))) begin
        size_field[u] <= push_size;
        empty_field[u] <= push_empty;
        info_field[u] <= {6'd0, push_winner, push_state};
      end else if (trace_advance && (trace_ptr[PTR-1:0] == PTR'(u))) begin
        info_field[u] <= trace_last;
      end
    end
  end

  // pointers and bases
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_ptr <= '0;
      trace_ptr <= '0;
      read_ptr <= '0;
      trace_base <= '0;
      read_base <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (trace_advance) begin
        trace_ptr <= trace_ptr + 1'b1;
        trace_base <= trace_base + (9'd4 << trace_size);
      end
      if (read_advance) begin
        read_ptr <= read_ptr + 1'b1;
        read_base <= read_base + (9'd4 << read_size);
      end
    end
  end

  // heads
  assign trace_valid = (trace_ptr != write_ptr);
  assign trace_info = info_field[trace_ptr[PTR-1:0]][3:0];
  assign trace_winner = trace_info[3:2];
  assign trace_state = trace_info[1:0];
  assign trace_empty = empty_field[trace_ptr[PTR-1:0]];
  assign trace_size = size_field[trace_ptr[PTR-1:0]];

  assign read_valid = (read_ptr != trace_ptr);
  assign read_empty = empty_field[read_ptr[PTR-1:0]];
  assign read_last = info_field[read_ptr[PTR-1:0]];
  assign read_size = size_field[read_ptr[PTR-1:0]];

endmodule
