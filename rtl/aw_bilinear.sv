// Bilinear interpolator
module aw_bilinear
  import aw_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            select_valid,
  input  logic [LANE_COLUMNS-1:0][3:0] pixel_00,
  input  logic [LANE_COLUMNS-1:0][3:0] pixel_01,
  input  logic [LANE_COLUMNS-1:0][3:0] pixel_10,
  input  logic [LANE_COLUMNS-1:0][3:0] pixel_11,
  input  logic [LANE_COLUMNS-1:0][3:0] fraction_x,
  input  logic [LANE_COLUMNS-1:0][4:0] weight_odd,
  output logic            dose_valid,
  output logic [LANE_COLUMNS-1:0][3:0] dose
);

  logic            row_clk;
  logic [LANE_COLUMNS-1:0][7:0] row_top;
  logic [LANE_COLUMNS-1:0][7:0] row_bottom;
  logic [LANE_COLUMNS-1:0][4:0] row_weight_even;
  logic [LANE_COLUMNS-1:0][4:0] row_weight_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dose_valid <= 1'b0;
    end else begin
      dose_valid <= select_valid;
    end
  end

  aw_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  for (genvar j = 0; j < LANE_COLUMNS; j++) begin : g_column
    logic signed [4:0]  slope_top;
    logic signed [4:0]  slope_bottom;
    logic [7:0]         blend_top;
    logic [7:0]         blend_bottom;
    logic [11:0]        blend_y;

    // interpolate along each bank row, 16 p0 + fx (p1 - p0)
    assign slope_top = signed'({1'b0, pixel_01[j]}) - signed'({1'b0, pixel_00[j]});
    assign slope_bottom = signed'({1'b0, pixel_11[j]}) - signed'({1'b0, pixel_10[j]});
    assign blend_top = 8'(signed'({2'b00, pixel_00[j], 4'b0000}) + signed'({1'b0, fraction_x[j]}) * slope_top);
    assign blend_bottom = 8'(signed'({2'b00, pixel_10[j], 4'b0000}) + signed'({1'b0, fraction_x[j]}) * slope_bottom);

    always_ff @(posedge row_clk) begin
      row_top[j] <= blend_top;
      row_bottom[j] <= blend_bottom;
      row_weight_even[j] <= 5'd16 - weight_odd[j];
      row_weight_odd[j] <= weight_odd[j];
    end

    // interpolate between the even and odd rows as a sum of two products,
    // which keeps a subtraction off the path, and round
    assign blend_y = 12'(row_weight_even[j]) * 12'(row_top[j]) + 12'(row_weight_odd[j]) * 12'(row_bottom[j]);
    assign dose[j] = 4'((blend_y + 12'd128) >> 8);
  end

endmodule
