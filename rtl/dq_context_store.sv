module dq_context_store (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        write,
  input  logic        read,
  input  logic [2:0]  slot,
  input  logic [5:0]  word,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] ram_data [2];
  logic        read_bank;

  dq_sram u_ctx0 (
    .clk  (core_clk),
    .ce   ((write || read) && !slot[2]),
    .we   (write),
    .addr ({slot[1:0], word}),
    .wdata(write_data),
    .rdata(ram_data[0])
  );

  dq_sram u_ctx1 (
    .clk  (core_clk),
    .ce   ((write || read) && slot[2]),
    .we   (write),
    .addr ({slot[1:0], word}),
    .wdata(write_data),
    .rdata(ram_data[1])
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_bank <= 1'b0;
    end else if (read) begin
      read_bank <= slot[2];
    end
  end

  assign read_data = ram_data[read_bank];

endmodule
