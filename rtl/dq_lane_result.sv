module dq_lane_result (
  input  logic            clk,
  input  logic            rst,

  input  logic            unit_last,
  input  logic [3:0]      state_valid,
  input  logic [3:0][23:0] state_cost,
  input  logic [23:0]     zero_cost,

  output logic            active,
  output logic            cost_valid,
  output logic [23:0]     cost_value,
  output logic [2:0]      cost_state
);

  // the end state is the first of equal costs in the order all-zero, 0, 1, 2, 3
  logic        done;
  logic        valid1;
  logic        valid2;
  logic [23:0] first_cost1;
  logic [2:0]  first_state1;
  logic        second_valid1;
  logic [23:0] second_cost1;
  logic [2:0]  second_state1;
  logic        third_valid1;
  logic [23:0] third_cost1;
  logic [23:0] first_cost2;
  logic [2:0]  first_state2;
  logic        third_valid2;
  logic [23:0] third_cost2;

  assign active = done | valid1 | valid2 | cost_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      cost_valid <= 1'b0;
    end else begin
      done <= unit_last;
      valid1 <= done;
      valid2 <= valid1;
      cost_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (state_valid[0] && state_cost[0] < zero_cost) begin
      first_cost1 <= state_cost[0];
      first_state1 <= 3'd0;
    end else begin
      first_cost1 <= zero_cost;
      first_state1 <= 3'd4;
    end
    if (state_valid[2] && (!state_valid[1] || state_cost[2] < state_cost[1])) begin
      second_cost1 <= state_cost[2];
      second_state1 <= 3'd2;
    end else begin
      second_cost1 <= state_cost[1];
      second_state1 <= 3'd1;
    end
    second_valid1 <= state_valid[1] | state_valid[2];
    third_valid1 <= state_valid[3];
    third_cost1 <= state_cost[3];

    if (second_valid1 && second_cost1 < first_cost1) begin
      first_cost2 <= second_cost1;
      first_state2 <= second_state1;
    end else begin
      first_cost2 <= first_cost1;
      first_state2 <= first_state1;
    end
    third_valid2 <= third_valid1;
    third_cost2 <= third_cost1;

    if (third_valid2 && third_cost2 < first_cost2) begin
      cost_value <= third_cost2;
      cost_state <= 3'd3;
    end else begin
      cost_value <= first_cost2;
      cost_state <= first_state2;
    end
  end

endmodule
