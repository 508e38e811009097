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
  logic [WIDTH-1:0]        value_wide;
  logic [WIDTH-1:0]        first_wide;
  logic [WIDTH-1:0]        second_wide;
  logic [WIDTH-1:0]        third_wide;
  logic [WIDTH-1:0]        value_step_wide;
  logic [WIDTH-1:0]        first_step_wide;
  logic [2*WIDTH-1:0]      value_next;
  logic [2*WIDTH-1:0]      first_next;
  logic [2*WIDTH-1:0]      column_2_partial;
  logic [2*WIDTH-1:0]      slope_2_partial;
  logic [2*WIDTH-1:0]      column_3_first;
  logic [2*WIDTH-1:0]      column_3_partial;
  // The low bits of the column sums only carry into the whole pixels, so
  // lint sees them unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0]        column_1;
  logic [WIDTH-1:0]        column_2;
  logic [WIDTH-1:0]        column_3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][24:0]        column_whole;
  logic                    state_clk;
  logic                    constant_clk;
  logic                    stage_clk;

  // floor(E / 2^42) clamped to 12 pixels either way
  function automatic logic [8:0] clamp_displacement(input logic signed [24:0] whole);
    if (whole > 25'sd192) begin
      return 9'd192;
    end else if (whole < -25'sd192) begin
      return 9'h140;
    end else begin
      return whole[8:0];
    end
  endfunction

  // reduce three words to a carry word (high half) and a sum word (low half)
  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b, input logic [WIDTH-1:0] c);
    logic [WIDTH-2:0] carry;

    carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  assign value_wide = value;
  assign first_wide = WIDTH'(first_difference);
  assign second_wide = WIDTH'(second_difference);
  assign third_wide = WIDTH'(third_difference);
  assign value_step_wide = WIDTH'(value_step);
  assign first_step_wide = WIDTH'(first_step);

  // step state, four columns an advance
  aw_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load | state_advance),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  assign value_next = compress(value_wide, first_wide << 2, value_step_wide);
  assign first_next = compress(first_wide, second_wide << 2, first_step_wide);

  always_ff @(posedge state_clk) begin
    if (state_load) begin
      value <= signed'(next_value);
      first_difference <= signed'(next_first_difference);
      second_difference <= signed'(next_second_difference);
      value_step <= signed'(next_value_step);
    end else begin
      value <= signed'(value_next[WIDTH-1:0] + value_next[2*WIDTH-1:WIDTH]);
      first_difference <= signed'(56'(first_next[WIDTH-1:0] + first_next[2*WIDTH-1:WIDTH]));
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

  // columns 1 to 3 in carry-save form, each with one carry-propagate add
  assign column_1 = value_wide + first_wide;
  assign column_2_partial = compress(value_wide, first_wide << 1, second_wide);
  assign column_2 = column_2_partial[WIDTH-1:0] + column_2_partial[2*WIDTH-1:WIDTH];
  assign slope_2_partial = compress(first_wide, second_wide << 1, third_wide);
  assign column_3_first = compress(column_2_partial[WIDTH-1:0], column_2_partial[2*WIDTH-1:WIDTH], slope_2_partial[WIDTH-1:0]);
  assign column_3_partial = compress(column_3_first[WIDTH-1:0], column_3_first[2*WIDTH-1:WIDTH], slope_2_partial[2*WIDTH-1:WIDTH]);
  assign column_3 = column_3_partial[WIDTH-1:0] + column_3_partial[2*WIDTH-1:WIDTH];

  aw_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  // keep the whole pixels of the four columns, then clamp them
  always_ff @(posedge stage_clk) begin
    column_whole[0] <= value_wide[WIDTH-1:42];
    column_whole[1] <= column_1[WIDTH-1:42];
    column_whole[2] <= column_2[WIDTH-1:42];
    column_whole[3] <= column_3[WIDTH-1:42];
  end

  always_ff @(posedge stage_clk) begin
    displacement[0] <= clamp_displacement(signed'(column_whole[0]));
    displacement[1] <= clamp_displacement(signed'(column_whole[1]));
    displacement[2] <= clamp_displacement(signed'(column_whole[2]));
    displacement[3] <= clamp_displacement(signed'(column_whole[3]));
  end

endmodule
