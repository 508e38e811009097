// Scan shift testbench
`timescale 1ns / 1ps

module scan_tb;

  parameter int CHAINS = 2;
  localparam real PERIOD_NS = 40.0;
  localparam int REPORTED = 5;
  localparam int SIGNATURE = 32;
  localparam int ALTERNATING = 256;
  localparam int PROGRESS = 1000;

  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest = 0;
  int shifts = 0;
  int failed = 0;

  scan_dut u_dut (
    .clock     (clock),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // scramble a chain's bit, so that no two chains carry the same stream
  function automatic logic scrambled(int chain, int shift);
    int unsigned mix;
    mix = shift * 32'h9E37_79B1 + (chain + 1) * 32'h85EB_CA77;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // Load 0 into every flop of the chain, then send the chain's own signature and a burst of 0011,
  // and flush them out with zeros. Only the burst toggles, which keeps the run short.
  function automatic logic pattern(int chain, int shift);
    int offset;
    offset = shift - length[chain];
    if (offset < 0) begin
      return 1'b0;
    end
    if (offset < SIGNATURE) begin
      return scrambled(chain, shift);
    end
    if (offset < SIGNATURE + ALTERNATING) begin
      return 1'(((offset - SIGNATURE) >> 1) & 1);
    end
    return 1'b0;
  endfunction

  // read the chains that the netlist gives
  task automatic read_chains();
    string path;
    int file;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d %d", length[chain], inverted[chain]);
      if (count != 2 || length[chain] < 1) begin
        $display("SCAN FAIL: %s has no length for chain %0d", path, chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
  endtask

  initial begin : shift_chains
    int mode;
    logic expected;

    read_chains();
    if ($value$plusargs("test_mode=%d", mode)) begin
      test_mode = 1'(mode);
    end
    shifts = 2 * longest + SIGNATURE + ALTERNATING;
    $display("Shifting %0d chains %0d times in test_mode=%0d, scan_en=1, rst_n=1", CHAINS, shifts, test_mode);

    // Drive and sample on the falling edge, half a cycle away from the shift.
    for (int shift = 0; shift <= shifts; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          expected = pattern(chain, shift - length[chain]) ^ 1'(inverted[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED) begin
              $display("MISMATCH chain %0d, shift %0d: scan_out %b, expected %b (bit %0d of its stream)",
                       chain, shift, scan_out[chain], expected, shift - length[chain]);
            end
          end
        end
        if (shift < shifts) begin
          scan_in[chain] = pattern(chain, shift);
        end
      end
      if (shift % PROGRESS == 0 && shift > 0) begin
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          failed += mismatches[chain];
        end
        $display("Shift %0d of %0d, %0d mismatches", shift, shifts, failed);
        $fflush();
      end
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain],
               mismatches[chain]);
      failed += mismatches[chain];
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d mismatches", failed);
    end
    $finish;
  end

endmodule
