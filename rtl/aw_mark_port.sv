// Mark port and mark-set ring
module aw_mark_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        lanes_running,
  input  logic        mark_valid,
  input  logic        mark_last,
  input  logic [31:0] mark_data,
  output logic        mark_ready,
  input  logic        fit_read_ahead,
  input  logic        set_freed,
  output logic        mark_write,
  output logic [7:0]  mark_write_address,
  output logic [31:0] mark_write_data,
  input  logic [3:0]  fit_ring,
  output logic [4:0]  fit_count,
  output logic [4:0]  sets_waiting,
  output logic        set_ready
);

  logic        transfer;
  logic        set_end;
  logic [3:0]  write_ring;
  logic [3:0]  word;
  logic [4:0]  waiting_next;
  logic [4:0]  count [16];
  logic [15:0] count_clock;

  assign transfer = mark_valid & mark_ready;
  assign set_end = transfer & (mark_last | (word == 4'd15));
  assign set_ready = (sets_waiting != 5'd0);

  always_comb begin
    waiting_next = sets_waiting;
    if (set_end && !set_freed) begin
      waiting_next = sets_waiting + 5'd1;
    end else if (!set_end && set_freed) begin
      waiting_next = sets_waiting - 5'd1;
    end
  end

  // Take the fit's read sequence from two cycles ahead, because a word
  // accepted now is written on the next cycle and the fit always wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_ready <= 1'b0;
      sets_waiting <= '0;
      write_ring <= '0;
      word <= '0;
    end else begin
      mark_ready <= lanes_running & (waiting_next != 5'd16) & ~fit_read_ahead;
      sets_waiting <= waiting_next;
      if (set_end) begin
        write_ring <= write_ring + 4'd1;
        word <= '0;
      end else if (transfer) begin
        word <= word + 4'd1;
      end
    end
  end

  // write each accepted word on the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_write <= 1'b0;
      mark_write_address <= '0;
    end else begin
      mark_write <= transfer;
      mark_write_address <= {write_ring, word};
    end
  end

  always_ff @(posedge clk) begin
    mark_write_data <= mark_data;
  end

  // keep the mark count of every set in the ring
  for (genvar ring = 0; ring < 16; ring++) begin : g_count
    aw_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (set_end & (write_ring == 4'(ring))),
      .test_enable (test_enable),
      .gated_clk   (count_clock[ring])
    );

    logic [4:0] entry;

    always_ff @(posedge count_clock[ring]) begin
      entry <= {1'b0, word} + 5'd1;
    end

    assign count[ring] = entry;
  end

  assign fit_count = count[fit_ring];

endmodule
