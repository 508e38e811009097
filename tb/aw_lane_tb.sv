// Lane port checks in core reset
`timescale 1ns / 1ps

module aw_lane_tb;

  aw_tb u_bench ();

  // valid and start-of-field outputs of the four lanes
  logic [3:0] rin_valid;
  logic [3:0] rin_sof;
  logic [3:0] wout_valid;
  logic [3:0] wout_sof;

  assign rin_valid = {u_bench.dut.u_lane3.e_rin_valid, u_bench.dut.u_lane2.e_rin_valid,
                      u_bench.dut.u_lane1.e_rin_valid, u_bench.dut.u_lane0.e_rin_valid};
  assign rin_sof = {u_bench.dut.u_lane3.e_rin_sof, u_bench.dut.u_lane2.e_rin_sof,
                    u_bench.dut.u_lane1.e_rin_sof, u_bench.dut.u_lane0.e_rin_sof};
  assign wout_valid = {u_bench.dut.u_lane3.e_wout_valid, u_bench.dut.u_lane2.e_wout_valid,
                       u_bench.dut.u_lane1.e_wout_valid, u_bench.dut.u_lane0.e_wout_valid};
  assign wout_sof = {u_bench.dut.u_lane3.e_wout_sof, u_bench.dut.u_lane2.e_wout_sof,
                     u_bench.dut.u_lane1.e_wout_sof, u_bench.dut.u_lane0.e_wout_sof};

  bit armed = 1'b0;
  int resets = 0;
  int checks = 0;
  logic [3:0] sof_before;
  logic [3:0] sof_at_reset = '0;

  // The lane's reset asserts asynchronously through the top's synchronizer and the lane's own,
  // so every lane port register is clear a moment after rst_n falls, and stays clear.
  task automatic check_clear(string when);
    checks++;
    if ((rin_valid | rin_sof | wout_valid | wout_sof) !== 4'b0000) begin
      u_bench.abort($sformatf("lane outputs %s: e_rin_valid %b e_rin_sof %b e_wout_valid %b e_wout_sof %b", when,
                              rin_valid, rin_sof, wout_valid, wout_sof));
    end
  endtask

  // arm at the first release of the core reset
  always @(posedge u_bench.rst_n) begin
    if (!armed) begin
      armed = 1'b1;
      $display("[%0d] lane port checks armed", u_bench.core_cycle);
    end
  end

  // start-of-field marks held in the middle of each cycle
  always @(posedge u_bench.clk) begin
    #0.1;
    sof_before = wout_sof;
    if (armed && !u_bench.rst_n) begin
      check_clear("in core reset");
    end
  end

  always @(negedge u_bench.rst_n) begin
    if (armed) begin
      resets++;
      sof_at_reset |= sof_before;
      $display("[%0d] core reset falls with e_wout_sof %b", u_bench.core_cycle, sof_before);
      #0.1;
      check_clear("as rst_n falls");
    end
  end

  // the reset of +reset_at=first_beat must meet a start-of-field mark in some lane
  final begin
    $display("[%0d] lane port checks: %0d core resets, %0d checks, e_wout_sof %b met by a reset", u_bench.core_cycle,
             resets, checks, sof_at_reset);
    if ($test$plusargs("reset_at=first_beat") && sof_at_reset == 4'b0000 && u_bench.error_count == 0) begin
      $error("no core reset fell while a lane held e_wout_sof");
    end
  end

endmodule
