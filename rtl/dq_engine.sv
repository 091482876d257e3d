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

endmodule
