// Lane ingress and egress stations
module aw_feedthrough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        w_rin_valid,
  input  logic        w_rin_sof,
  input  logic [63:0] w_rin_data,
  input  logic        w_wout_valid,
  input  logic        w_wout_sof,
  input  logic [63:0] w_wout_data,
  input  logic        own_valid,
  input  logic        own_sof,
  input  logic [63:0] own_data,
  output logic        e_rin_valid,
  output logic        e_rin_sof,
  output logic [63:0] e_rin_data,
  output logic        e_wout_valid,
  output logic        e_wout_sof,
  output logic [63:0] e_wout_data
);

  logic rin_clk;
  logic wout_clk;
  logic wout_load;

  // ingress station
  aw_clock_gate u_rin_gate (
    .clk         (clk),
    .enable      (w_rin_valid),
    .test_enable (test_enable),
    .gated_clk   (rin_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_rin_valid <= 1'b0;
      e_rin_sof <= 1'b0;
    end else begin
      e_rin_valid <= w_rin_valid;
      e_rin_sof <= w_rin_valid & w_rin_sof;
    end
  end

  always_ff @(posedge rin_clk) begin
    e_rin_data <= w_rin_data;
  end

  // egress station with insertion of the lane's own beats
  assign wout_load = w_wout_valid | own_valid;

  aw_clock_gate u_wout_gate (
    .clk         (clk),
    .enable      (wout_load),
    .test_enable (test_enable),
    .gated_clk   (wout_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_wout_valid <= 1'b0;
      e_wout_sof <= 1'b0;
    end else begin
      e_wout_valid <= wout_load;
      e_wout_sof <= own_valid ? own_sof : (w_wout_valid & w_wout_sof);
    end
  end

  always_ff @(posedge wout_clk) begin
    e_wout_data <= own_valid ? own_data : w_wout_data;
  end

  // Check that no two lanes drive one egress beat. The check is armed only
  // once the reset has been seen, since the state that it reads starts
  // unknown at power-up. The arming flop feeds nothing else, so synthesis
  // drops it.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_armed && rst_n && own_valid) begin
      assert (!w_wout_valid);
    end
  end

endmodule
