// Displacement evaluators
module aw_fwd_diff
  import aw_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 next_valid,
  input  logic [1:0][66:0]     next_value,
  input  logic [1:0][55:0]     next_first_difference,
  input  logic [1:0][45:0]     next_second_difference,
  input  logic [1:0][48:0]     next_value_step,
  input  logic [1:0][34:0]     next_third_difference,
  input  logic [1:0][37:0]     next_first_step,
  input  logic                 consume,
  output logic                 next_take,
  output logic [LANE_COLUMNS-1:0][8:0] dx,
  output logic [LANE_COLUMNS-1:0][8:0] dy
);

  logic       state_valid;
  logic [5:0] state_group;
  logic       first_valid;
  logic       out_valid;
  logic       stage_enable;
  logic       state_advance;
  logic       state_last;

  // move the whole pipeline when its output is free or taken
  assign stage_enable = !out_valid || consume;
  assign state_last = (state_group == 6'd63);
  assign next_take = next_valid && (!state_valid || (stage_enable && state_last));
  assign state_advance = stage_enable && state_valid && !state_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
      state_group <= '0;
      first_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (stage_enable) begin
        first_valid <= state_valid;
        out_valid <= first_valid;
      end
      if (next_take) begin
        state_valid <= 1'b1;
        state_group <= '0;
      end else if (state_advance) begin
        state_group <= state_group + 6'd1;
      end else if (stage_enable && state_valid) begin
        state_valid <= 1'b0;
      end
    end
  end

  // Check that a group is ready whenever production takes one. The check is
  // armed only once the reset has been seen, since the state that it reads
  // starts unknown at power-up. The arming flop feeds nothing else, so
  // synthesis drops it.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && rst_n && consume) begin
      assert (out_valid);
    end
  end

  aw_fwd_axis u_axis_x (
    .clk                    (clk),
    .test_enable            (test_enable),
    .state_load             (next_take),
    .state_advance          (state_advance),
    .stage_enable           (stage_enable),
    .next_value             (next_value[0]),
    .next_first_difference  (next_first_difference[0]),
    .next_second_difference (next_second_difference[0]),
    .next_value_step        (next_value_step[0]),
    .next_third_difference  (next_third_difference[0]),
    .next_first_step        (next_first_step[0]),
    .displacement           (dx)
  );

  aw_fwd_axis u_axis_y (
    .clk                    (clk),
    .test_enable            (test_enable),
    .state_load             (next_take),
    .state_advance          (state_advance),
    .stage_enable           (stage_enable),
    .next_value             (next_value[1]),
    .next_first_difference  (next_first_difference[1]),
    .next_second_difference (next_second_difference[1]),
    .next_value_step        (next_value_step[1]),
    .next_third_difference  (next_third_difference[1]),
    .next_first_step        (next_first_step[1]),
    .displacement           (dy)
  );

endmodule
