// Forward-difference evaluator for one axis
module aw_fwd_axis
  import aw_pkg::*;
(
  input  logic             clk,
  input  logic             test_enable,
  input  logic             state_load,
  input  logic             state_advance,
  input  logic             stage_enable,
  input  logic [66:0]      next_value,
  input  logic [55:0]      next_first_difference,
  input  logic [45:0]      next_second_difference,
  input  logic [48:0]      next_value_step,
  input  logic [34:0]      next_third_difference,
  input  logic [37:0]      next_first_step,
  output logic [LANE_COLUMNS-1:0][8:0] displacement
);

  localparam int WIDTH = 67;

  // exact widths over a row, 67 bits for the value and fewer for the differences
  logic signed [WIDTH-1:0] value;
  logic signed [55:0]      first_difference;
  logic signed [45:0]      second_difference;
  logic signed [48:0]      value_step;
  logic signed [34:0]      third_difference;
  logic signed [37:0]      first_step;
  logic signed [WIDTH-1:0] first_wide;
  logic signed [WIDTH-1:0] second_wide;
  logic signed [WIDTH-1:0] column_1;
  logic signed [WIDTH-1:0] column_2;
  logic signed [WIDTH-1:0] column_3;
  logic signed [55:0]      slope_2;
  logic signed [WIDTH-1:0] column_2_q;
  logic signed [55:0]      slope_2_q;
  logic [2:0][8:0]         early;
  logic                    state_clk;
  logic                    constant_clk;
  logic                    stage_clk;

  // floor(E / 2^42) clamped to 12 pixels either way. The low bits of the
  // sum only carry into the top ones, so lint sees them unused.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] clamp_displacement(input logic signed [WIDTH-1:0] sum);
    logic signed [24:0] whole;

    whole = sum[WIDTH-1:42];
    if (whole > 25'sd192) begin
      return 9'd192;
    end else if (whole < -25'sd192) begin
      return 9'h140;
    end else begin
      return whole[8:0];
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // step state, four columns an advance
  aw_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load | state_advance),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (state_load) begin
      value <= signed'(next_value);
      first_difference <= signed'(next_first_difference);
      second_difference <= signed'(next_second_difference);
      value_step <= signed'(next_value_step);
    end else begin
      value <= value + (WIDTH'(first_difference) <<< 2) + WIDTH'(value_step);
      first_difference <= first_difference + (56'(second_difference) <<< 2) + 56'(first_step);
      second_difference <= second_difference + (46'(third_difference) <<< 2);
      value_step <= value_step + (49'(first_step) <<< 2);
    end
  end

  aw_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (test_enable),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk) begin
    third_difference <= signed'(next_third_difference);
    first_step <= signed'(next_first_step);
  end

  // columns 0 to 2 and two partial sums of column 3
  assign first_wide = WIDTH'(first_difference);
  assign second_wide = WIDTH'(second_difference);
  assign column_1 = value + first_wide;
  assign column_2 = value + (first_wide <<< 1) + second_wide;
  assign slope_2 = first_difference + (56'(second_difference) <<< 1) + 56'(third_difference);

  aw_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    early[0] <= clamp_displacement(value);
    early[1] <= clamp_displacement(column_1);
    early[2] <= clamp_displacement(column_2);
    column_2_q <= column_2;
    slope_2_q <= slope_2;
  end

  // column 3 from column 2
  assign column_3 = column_2_q + WIDTH'(slope_2_q);

  always_ff @(posedge stage_clk) begin
    displacement[0] <= early[0];
    displacement[1] <= early[1];
    displacement[2] <= early[2];
    displacement[3] <= clamp_displacement(column_3);
  end

endmodule
