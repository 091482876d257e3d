module dq_lane_scan (
  input  logic       clk,
  input  logic       stage5_clk,
  input  logic       rst,

  input  logic       coef_valid,
  input  logic       coef_first,
  input  logic       coef_last,

  input  logic [1:0] cfg_log2w,
  input  logic [1:0] cfg_log2h,
  input  logic [1:0] cfg_coded_log2w,
  input  logic [1:0] cfg_coded_log2h,
  input  logic [1:0] cfg_last_rule,
  input  logic       cfg_chroma,
  input  logic [8:0] cfg_base,

  output logic [5:1] stage_valid,
  output logic       consume,
  output logic       unit_start1,
  output logic       unit_start2,
  output logic       unit_start3,
  output logic       first5,

  output logic [3:0] group_x2,
  output logic [3:0] group_y2,
  output logic       chroma2,

  output logic       chroma3,
  output logic [4:0] diagonal3,

  output logic       flag_entry4,
  output logic       coded4,
  output logic       flag_subblock4,
  output logic       local0_4,
  output logic [1:0] lx4,
  output logic [1:0] ly4,
  output logic [2:0] sx4,
  output logic [2:0] sy4,

  output logic       last5,
  output logic       coded5,
  output logic       start_ok5,
  output logic       local15_5,
  output logic       local0_5,
  output logic       tap_next5,
  output logic [1:0] lx5,
  output logic [1:0] ly5,
  output logic [2:0] sx5,
  output logic [2:0] sy5,
  output logic       word_end5,
  output logic [8:0] word_addr5
);

  // {y, x} of each local scan index
  function automatic logic [3:0] local_position(input logic [3:0] index);
    case (index)
      4'd0:  return {2'd0, 2'd0};
      4'd1:  return {2'd1, 2'd0};
      4'd2:  return {2'd0, 2'd1};
      4'd3:  return {2'd2, 2'd0};
      4'd4:  return {2'd1, 2'd1};
      4'd5:  return {2'd0, 2'd2};
      4'd6:  return {2'd3, 2'd0};
      4'd7:  return {2'd2, 2'd1};
      4'd8:  return {2'd1, 2'd2};
      4'd9:  return {2'd0, 2'd3};
      4'd10: return {2'd3, 2'd1};
      4'd11: return {2'd2, 2'd2};
      4'd12: return {2'd1, 2'd3};
      4'd13: return {2'd3, 2'd2};
      4'd14: return {2'd2, 2'd3};
      default: return {2'd3, 2'd3};
    endcase
  endfunction

  function automatic logic [3:0] last_group(input logic [4:0] coordinate);
    if (coordinate < 5'd4) return coordinate[3:0];
    if (coordinate < 5'd6) return 4'd4;
    if (coordinate < 5'd8) return 4'd5;
    if (coordinate < 5'd12) return 4'd6;
    if (coordinate < 5'd16) return 4'd7;
    if (coordinate < 5'd24) return 4'd8;
    return 4'd9;
  endfunction

  // sequencer, one coefficient ahead
  logic [2:0] width_max;
  logic [2:0] height_max;
  logic [2:0] seq_sx;
  logic [2:0] seq_sy;
  logic [3:0] seq_local;
  logic [9:0] seq_index;

  logic [2:0] unit_width_max;
  logic [2:0] unit_height_max;
  logic [2:0] cur_sx;
  logic [2:0] cur_sy;
  logic [3:0] cur_local;
  logic [9:0] cur_index;
  logic [2:0] step_sx;
  logic [2:0] step_sy;
  logic [3:0] step_diagonal;

  assign unit_width_max = 3'((4'd1 << cfg_log2w) - 4'd1);
  assign unit_height_max = 3'((4'd1 << cfg_log2h) - 4'd1);

  always_comb begin
    if (coef_first) begin
      cur_sx = unit_width_max;
      cur_sy = unit_height_max;
      cur_local = 4'd15;
      cur_index = 10'((11'd16 << ({1'b0, cfg_log2w} + {1'b0, cfg_log2h})) - 11'd1);
    end else begin
      cur_sx = seq_sx;
      cur_sy = seq_sy;
      cur_local = seq_local;
      cur_index = seq_index;
    end

    step_diagonal = {1'b0, cur_sx} + {1'b0, cur_sy} - 4'd1;
    if (cur_sx != 3'd0 && cur_sy != height_max) begin
      step_sx = cur_sx - 3'd1;
      step_sy = cur_sy + 3'd1;
    end else if (step_diagonal > {1'b0, width_max}) begin
      step_sx = width_max;
      step_sy = 3'(step_diagonal - {1'b0, step_sx});
    end else begin
      step_sx = step_diagonal[2:0];
      step_sy = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      if (coef_first) begin
        width_max <= unit_width_max;
        height_max <= unit_height_max;
      end
      seq_index <= cur_index - 10'd1;
      seq_local <= cur_local - 4'd1;
      if (cur_local == 4'd0) begin
        seq_sx <= step_sx;
        seq_sy <= step_sy;
      end else begin
        seq_sx <= cur_sx;
        seq_sy <= cur_sy;
      end
    end
  end

  // stage 1
  logic [4:1] stage_first;
  logic [2:0] sx1;
  logic [2:0] sy1;
  logic [3:0] local1;
  logic [9:0] index1;
  logic       last1;
  logic       chroma1;
  logic [1:0] coded_log2w;
  logic [1:0] coded_log2h;
  logic [1:0] last_rule;
  logic [8:0] unit_base;

  always_ff @(posedge clk) begin
    sx1 <= cur_sx;
    sy1 <= cur_sy;
    local1 <= cur_local;
    index1 <= cur_index;
    last1 <= coef_last;
    chroma1 <= cfg_chroma;
    if (coef_valid && coef_first) begin
      coded_log2w <= cfg_coded_log2w;
      coded_log2h <= cfg_coded_log2h;
      last_rule <= cfg_last_rule;
    end
  end

  // Stage 5 waits for the next position of its unit, and stages 1 to 4 move every cycle. A wait
  // always leaves stage 4 empty, so no earlier stage is held and the rate reads and the last
  // position keep their fixed distance from the port.
  assign consume = stage_valid[5] & (last5 | stage_valid[4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4] | (stage_valid[5] & ~consume), stage_valid[3:1], coef_valid};
    end
    stage_first <= {stage_first[3:1], coef_first};
  end

  assign unit_start1 = stage_valid[1] & stage_first[1];
  assign unit_start2 = stage_valid[2] & stage_first[2];
  assign unit_start3 = stage_valid[3] & stage_first[3];

  // stage 2
  logic [1:0] lx1;
  logic [1:0] ly1;
  logic [4:0] x1;
  logic [4:0] y1;
  logic [5:0] diagonal1;
  logic       coded1;
  logic       rule_ok1;

  assign {ly1, lx1} = local_position(local1);
  assign x1 = {sx1, lx1};
  assign y1 = {sy1, ly1};
  assign diagonal1 = {1'b0, x1} + {1'b0, y1};
  assign coded1 = ((sx1 >> coded_log2w) == 3'd0) && ((sy1 >> coded_log2h) == 3'd0);

  always_comb begin
    case (last_rule)
      2'd0:    rule_ok1 = 1'b1;
      2'd1:    rule_ok1 = index1 != 10'd0;
      2'd2:    rule_ok1 = index1 != 10'd0 && index1 <= 10'd15;
      default: rule_ok1 = index1 != 10'd0 && index1 <= 10'd7;
    endcase
  end

  logic       last2;
  logic       coded2;
  logic       start_ok2;
  logic       flag_subblock2;
  logic       local15_2;
  logic       local0_2;
  logic       tap_next2;
  logic [1:0] lx2;
  logic [1:0] ly2;
  logic [2:0] sx2;
  logic [2:0] sy2;
  logic       word_end2;
  logic [7:0] word2;
  logic [4:0] diagonal2;

  always_ff @(posedge clk) begin
    group_x2 <= last_group(x1);
    group_y2 <= last_group(y1);
    chroma2 <= chroma1;
    diagonal2 <= {diagonal1 < 6'd10, diagonal1 < 6'd5, diagonal1 < 6'd3, diagonal1 < 6'd2, diagonal1 == 6'd0};
    last2 <= last1;
    coded2 <= coded1;
    start_ok2 <= coded1 & rule_ok1;
    flag_subblock2 <= coded1 & (sx1 != 3'd0 || sy1 != 3'd0);
    local15_2 <= local1 == 4'd15;
    local0_2 <= local1 == 4'd0;
    tap_next2 <= local1 == 4'd15 || local1 == 4'd1;
    lx2 <= lx1;
    ly2 <= ly1;
    sx2 <= sx1;
    sy2 <= sy1;
    word_end2 <= index1[1:0] == 2'd0;
    word2 <= index1[9:2];
  end

  // stage 3
  logic       last3;
  logic       coded3;
  logic       start_ok3;
  logic       flag_subblock3;
  logic       local15_3;
  logic       local0_3;
  logic       tap_next3;
  logic [1:0] lx3;
  logic [1:0] ly3;
  logic [2:0] sx3;
  logic [2:0] sy3;
  logic       word_end3;
  logic [7:0] word3;

  always_ff @(posedge clk) begin
    chroma3 <= chroma2;
    diagonal3 <= diagonal2;
    last3 <= last2;
    coded3 <= coded2;
    start_ok3 <= start_ok2;
    flag_subblock3 <= flag_subblock2;
    local15_3 <= local15_2;
    local0_3 <= local0_2;
    tap_next3 <= tap_next2;
    lx3 <= lx2;
    ly3 <= ly2;
    sx3 <= sx2;
    sy3 <= sy2;
    word_end3 <= word_end2;
    word3 <= word2;
  end

  // stage 4
  logic       last4;
  logic       start_ok4;
  logic       local15_4;
  logic       tap_next4;
  logic       word_end4;
  logic [7:0] word4;

  always_ff @(posedge clk) begin
    last4 <= last3;
    coded4 <= coded3;
    start_ok4 <= start_ok3;
    flag_subblock4 <= flag_subblock3;
    local15_4 <= local15_3;
    local0_4 <= local0_3;
    tap_next4 <= tap_next3;
    flag_entry4 <= local15_3 & flag_subblock3;
    lx4 <= lx3;
    ly4 <= ly3;
    sx4 <= sx3;
    sy4 <= sy3;
    word_end4 <= word_end3;
    word4 <= word3;
    if (unit_start3) begin
      unit_base <= cfg_base;
    end
  end

  // stage 5
  always_ff @(posedge stage5_clk) begin
    first5 <= stage_first[4];
    last5 <= last4;
    coded5 <= coded4;
    start_ok5 <= start_ok4;
    local15_5 <= local15_4;
    local0_5 <= local0_4;
    tap_next5 <= tap_next4;
    lx5 <= lx4;
    ly5 <= ly4;
    sx5 <= sx4;
    sy5 <= sy4;
    word_end5 <= word_end4;
    word_addr5 <= unit_base + {1'b0, word4};
  end

endmodule
