module dq_lane #(
  parameter int CANDIDATE_LEVELS = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        coef_valid,
  input  logic [15:0] coef_data,
  input  logic        coef_start,
  input  logic        coef_end,

  input  logic        cfg_valid,
  input  logic [1:0]  cfg_log2w,
  input  logic [1:0]  cfg_log2h,
  input  logic        cfg_chroma,
  input  logic [15:0] cfg_scale,
  input  logic [4:0]  cfg_shift,
  input  logic [15:0] cfg_dscale,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_coded_log2w,
  input  logic [1:0]  cfg_coded_log2h,
  input  logic [1:0]  cfg_last_rule,
  input  logic [8:0]  cfg_base,

  input  logic        rate_valid,
  input  logic [5:0]  rate_addr,
  input  logic [63:0] rate_data,

  output logic        cost_valid,
  output logic [23:0] cost_value,
  output logic [2:0]  cost_state,

  input  logic        trace_start,
  input  logic [8:0]  trace_base,
  input  logic [8:0]  trace_words,
  input  logic [1:0]  trace_state,
  output logic        trace_valid,
  output logic [63:0] trace_levels,
  output logic        trace_end,
  output logic [9:0]  trace_last
);

endmodule
