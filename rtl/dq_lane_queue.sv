module dq_lane_queue (
  input  logic        core_clk,
  input  logic        clk,
  input  logic        rst,

  input  logic        write_next,
  input  logic [8:0]  write_addr,
  input  logic [15:0] coef_word,
  input  logic [15:0] decision,

  input  logic        read_request,
  input  logic [8:0]  read_addr,
  output logic        read_grant,
  output logic        read_valid,
  output logic [63:0] read_survivor,
  output logic [63:0] read_coef
);

  // word assembly, one position per cycle
  logic [63:0] coef_words;
  logic [47:0] decision_history;
  logic [63:0] survivor_words;

  always_ff @(posedge clk) begin
    coef_words <= {coef_words[47:0], coef_word};
    decision_history <= {decision_history[31:0], decision};
  end

  assign survivor_words = {decision_history, decision};

  // a write wins over a traceback read of the same SRAM
  assign read_grant = read_request & ~(write_next & (write_addr[8] == read_addr[8]));

  logic [1:0]      ram_ce;
  logic [1:0]      ram_we;
  logic [1:0][7:0] ram_addr;
  logic            read_select1;
  logic            read_select2;
  logic            read_valid1;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      logic write_here;
      logic read_here;
      write_here = write_next & (write_addr[8] == 1'(k));
      read_here = read_grant & (read_addr[8] == 1'(k));
      ram_ce[k] <= ~rst & (write_here | read_here);
      ram_we[k] <= ~rst & write_here;
      ram_addr[k] <= write_here ? write_addr[7:0] : read_addr[7:0];
    end
    read_select1 <= read_addr[8];
    read_select2 <= read_select1;
    if (rst) begin
      read_valid1 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid1 <= read_grant;
      read_valid <= read_valid1;
    end
  end

  logic [63:0] survivor0;
  logic [63:0] survivor1;
  logic [63:0] coef0;
  logic [63:0] coef1;

  dq_sram u_surv0 (
    .clk  (core_clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(survivor_words),
    .rdata(survivor0)
  );

  dq_sram u_surv1 (
    .clk  (core_clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(survivor_words),
    .rdata(survivor1)
  );

  dq_sram u_coef0 (
    .clk  (core_clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(coef_words),
    .rdata(coef0)
  );

  dq_sram u_coef1 (
    .clk  (core_clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(coef_words),
    .rdata(coef1)
  );

  assign read_survivor = read_select2 ? survivor1 : survivor0;
  assign read_coef = read_select2 ? coef1 : coef0;

endmodule
