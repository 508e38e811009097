// Warper internal checks
`timescale 1ns / 1ps

package aw_inner_pkg;

  // copies of the bench's core clock and reset
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  // The checks start once the first reset has acted. The read-data check waits three cycles
  // after every core reset, because the reset cuts reads in flight.
  bit armed = 1'b0;
  int settle = 0;
  int cycle = 0;
  int failures = 0;

  // bank writes due, by lane, row parity and edge, and reads seen, by lane, bank and cycle
  bit write_due [4][2][4];
  bit bank_read [4][4][2];

  // totals for the progress lines
  int gated_edges = 0;
  int writes_seen = 0;
  int reads_seen = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 10) begin
      $display("[%0d] MISMATCH %s", cycle, message);
    end
  endfunction

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return i;
      end
    end
    return -1;
  endfunction

  // the digit that follows a part of an instance path, or -1
  function automatic int digit_after(string text, string part);
    int at;
    at = find(text, part);
    if (at < 0 || at + part.len() >= text.len()) begin
      return -1;
    end
    return (text[at + part.len()] >= "0" && text[at + part.len()] <= "9") ? int'(text[at + part.len()] - "0") : -1;
  endfunction

endpackage

// Clock gates
module aw_gate_check (
  input logic gated_clk,
  input logic enable
);

  import aw_inner_pkg::*;

  string where;
  bit apb_side;
  bit stream_side;
  int lane;
  int bank;

  // place of this gate
  initial begin
    where = $sformatf("%m");
    apb_side = find(where, "u_apb_if") >= 0;
    lane = digit_after(where, "u_lane");
    stream_side = lane >= 0 && (find(where, "u_feedthrough") >= 0 || find(where, "u_line_buf") >= 0 ||
                                find(where, "u_row_out") >= 0);
    bank = (lane >= 0 && find(where, "u_data_gate") >= 0) ? digit_after(where, "g_bank[") : -1;
  end

  // Read the bench's clock itself rather than its copy, which can lag by a delta cycle. The
  // evaluators' stage registers may load in reset, so only the stream's registers are held.
  always @(posedge gated_clk) begin
    if (armed) begin
      gated_edges++;
      if (!(apb_side ? aw_inner_tb.u_bench.apb_clk : aw_inner_tb.u_bench.clk)) begin
        fail($sformatf("%s: gated clock rose away from the rising edge of its clock", where));
      end
      if (stream_side && !core_rst_n) begin
        fail($sformatf("%s: gated clock rose while rst_n was low", where));
      end
    end
  end

  // Check a read-data register, clocked after each read of its bank and at no other edge. Only
  // those gates keep this process, since a timed process in every gate slows the run threefold.
  initial begin
    #0.5;
    while (bank >= 0) begin
      @(negedge core_clk);
      #2.0;
      if (armed && settle == 0 && enable !== bank_read[lane][bank][(cycle + 1) % 2]) begin
        fail($sformatf("%s: read-data register enable %b with bank read %b one edge earlier", where, enable,
                       bank_read[lane][bank][(cycle + 1) % 2]));
      end
    end
  end

endmodule

// Memory ports
module aw_port_check (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  import aw_inner_pkg::*;

  always @(posedge clk) begin
    if (armed && enable === 1'b1 && write === 1'b1 && read === 1'b1) begin
      fail($sformatf("%m: read and write at one edge"));
    end
  end

endmodule

// Line-buffer banks
module aw_bank_check (
  input logic write_enable,
  input logic write_select,
  input logic read_enable,
  input logic read_select
);

  import aw_inner_pkg::*;

  string where;
  int lane;
  int row_parity;
  int bank;
  bit write;

  initial begin
    where = $sformatf("%m");
    lane = digit_after(where, "u_lane");
    row_parity = digit_after(where, "u_bank_");
    bank = 2 * row_parity + digit_after(where, $sformatf("u_bank_%0d_", row_parity));
  end

  // write due at the next edge, and the read for the read-data check
  always @(negedge core_clk) begin
    #2.0;
    if (armed && lane >= 0 && bank >= 0) begin
      write = (write_enable === 1'b1) && (write_select === 1'b1);
      writes_seen += write;
      if (write != (core_rst_n && write_due[lane][row_parity][(cycle + 1) % 4])) begin
        fail($sformatf("%s: write %b at the next edge, expected %b", where, write,
                       core_rst_n && write_due[lane][row_parity][(cycle + 1) % 4]));
      end
      bank_read[lane][bank][cycle % 2] = (read_enable === 1'b1) && (read_select === 1'b1);
      reads_seen += bank_read[lane][bank][cycle % 2];
    end
  end

endmodule

module aw_inner_tb;

  import aw_inner_pkg::*;

  localparam int ROW_BEATS = 64;

  // From an accepted beat to its bank write: the raster-in port register, then the ingress
  // stations of lanes 0 to k, whose last one drives the write.
  localparam int WRITE_DELAY = 2;

  aw_tb u_bench ();

  // Bind the checkers to the kit's cells and memories, whose instance names are the same in the
  // RTL and in the flat netlist that the mutant runs simulate.
  bind sg13g2_slgcp_1 aw_gate_check u_gate_check (
    .gated_clk (GCLK),
    .enable    (GATE)
  );

  bind RM_IHPSG13_1P_256x32_c2_bm_bist aw_port_check u_port_check (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .read   (A_REN)
  );

  bind RM_IHPSG13_1P_512x64_c2_bm_bist aw_port_check u_port_check (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .read   (A_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist aw_port_check u_port_a_check (
    .clk    (A_CLK),
    .enable (A_MEN),
    .write  (A_WEN),
    .read   (A_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist aw_port_check u_port_b_check (
    .clk    (B_CLK),
    .enable (B_MEN),
    .write  (B_WEN),
    .read   (B_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist aw_bank_check u_bank_check (
    .write_enable (A_MEN),
    .write_select (A_WEN),
    .read_enable  (B_MEN),
    .read_select  (B_REN)
  );

  // clocks and reset
  always @(u_bench.clk) begin
    core_clk = u_bench.clk;
  end

  always @(u_bench.rst_n) begin
    core_rst_n = u_bench.rst_n;
  end

  // The bench also pulses rst_n between two edges, so a reset is taken from its fall.
  bit reset_fell = 1'b0;

  always @(negedge u_bench.rst_n) begin
    reset_fell = 1'b1;
  end

  always @(posedge u_bench.clk) begin
    cycle++;
  end

  // accepted beats by edge, as their row parity and beat in the row
  int accepted_count = 0;
  int accepted_row [8];
  int accepted_beat [8];
  bit accepted [8];
  int local_beat;
  bit told = 1'b0;

  always @(negedge u_bench.clk) begin
    #1.0;

    // arm at the first release of the core reset
    if (!armed && u_bench.rst_n) begin
      armed = 1'b1;
      $display("[%0d] internal checks armed", cycle);
    end

    // forget beats in flight at a core reset
    if (!u_bench.rst_n || reset_fell) begin
      reset_fell = 1'b0;
      settle = 3;
      accepted_count = 0;
      for (int i = 0; i < 8; i++) begin
        accepted[i] = 1'b0;
      end
      for (int i = 0; i < 32; i++) begin
        write_due[i / 8][(i / 4) % 2][i % 4] = 1'b0;
      end
    end else if (settle > 0) begin
      settle--;
    end

    // the beat that the next edge accepts
    accepted[(cycle + 1) % 8] = u_bench.rst_n && u_bench.rin_valid && u_bench.rin_ready;
    accepted_row[(cycle + 1) % 8] = (accepted_count / ROW_BEATS) % 2;
    accepted_beat[(cycle + 1) % 8] = accepted_count % ROW_BEATS;
    accepted_count += accepted[(cycle + 1) % 8];

    // writes due two edges on: lane k keeps beats 16k - 1 to 16k + 16 of every row
    for (int lane = 0; lane < 4; lane++) begin
      write_due[lane][0][(cycle + 2) % 4] = 1'b0;
      write_due[lane][1][(cycle + 2) % 4] = 1'b0;
      if (accepted[(cycle + 2 - WRITE_DELAY - lane + 8) % 8]) begin
        local_beat = accepted_beat[(cycle + 2 - WRITE_DELAY - lane + 8) % 8] + 1 - 16 * lane;
        if (local_beat >= 0 && local_beat <= 17) begin
          write_due[lane][accepted_row[(cycle + 2 - WRITE_DELAY - lane + 8) % 8]][(cycle + 2) % 4] = 1'b1;
        end
      end
    end

    // hand the first failure to the bench, which ends the run
    if (failures != 0 && !told) begin
      told = 1'b1;
      u_bench.abort($sformatf("%0d internal check failures", failures));
    end
  end

  final begin
    $display("[%0d] internal checks: %0d gated clock edges, %0d bank writes, %0d bank reads, %0d failures", cycle,
             gated_edges, writes_seen, reads_seen, failures);
  end

  // progress
  always @(posedge u_bench.clk) begin
    if (armed && cycle % 20000 == 0) begin
      $display("[%0d] internal checks: %0d gated clock edges, %0d bank writes, %0d bank reads", cycle, gated_edges,
               writes_seen, reads_seen);
    end
  end

endmodule
