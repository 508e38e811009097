// Warped-out port register
module aw_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_wout_valid,
  input  logic        lane_wout_sof,
  input  logic [63:0] lane_wout_data,
  output logic        wout_valid,
  output logic        wout_sof,
  output logic [63:0] wout_data
);

  // register lane 3's egress bus once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wout_valid <= 1'b0;
      wout_sof <= 1'b0;
    end else begin
      wout_valid <= lane_wout_valid;
      wout_sof <= lane_wout_valid & lane_wout_sof;
    end
  end

  always_ff @(posedge clk) begin
    wout_data <= lane_wout_data;
  end

endmodule
