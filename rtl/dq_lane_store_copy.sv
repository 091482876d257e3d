module dq_lane_store_copy #(
  parameter int LENGTH = 4,
  parameter int FROM_A = 1,
  parameter int FROM_B = 2,
  parameter int VALUES = 16,
  parameter int BITS = 4
) (
  input  logic [LENGTH-1:0]           win,
  input  logic [LENGTH-1:0][BITS-1:0] entry_value,
  input  logic [VALUES-1:0]           write,
  input  logic [VALUES-1:0][BITS-1:0] from_a,
  input  logic [VALUES-1:0][BITS-1:0] from_b,
  output logic [VALUES-1:0][BITS-1:0] copy
);

  logic            pick_a;
  logic            pick_b;
  logic [BITS-1:0] value;

  assign pick_a = |(win & LENGTH'(FROM_A));
  assign pick_b = |(win & LENGTH'(FROM_B));

  always_comb begin
    value = '0;
    for (int e = 0; e < LENGTH; e++) begin
      value |= {BITS{win[e]}} & entry_value[e];
    end
  end

  always_comb begin
    for (int i = 0; i < VALUES; i++) begin
      copy[i] = write[i] ? value : ({BITS{pick_a}} & from_a[i]) | ({BITS{pick_b}} & from_b[i]);
    end
  end

endmodule
