// Fit engine
module aw_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        set_ready,
  input  logic [4:0]  fit_count,
  output logic [3:0]  fit_ring,
  input  logic [31:0] slot_fit,
  output logic        read_ahead,
  output logic        set_freed,
  output logic        mark_read,
  output logic [7:0]  mark_read_address,
  output logic        weight_read,
  output logic [7:0]  weight_read_address,
  input  logic [31:0] mark_read_q,
  input  logic [31:0] weight_read_q,
  input  logic [9:0][3:0] scale_shift_x,
  input  logic [9:0][3:0] scale_shift_y,
  output logic        coef_write,
  output logic [8:0]  coef_write_address,
  output logic [63:0] coef_write_data,
  output logic        fit_done,
  output logic [4:0]  fit_slot,
  output logic        busy
);

  logic        start;
  logic [4:0]  mark_count;
  logic        lead_active;
  logic [3:0]  lead_term;
  logic [3:0]  lead_step;
  logic        middle_active;
  logic [3:0]  middle_term;
  logic [3:0]  middle_step;
  logic        read_active;
  logic [3:0]  read_term;
  logic [3:0]  read_mark;
  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_used;
  logic        data_valid;
  logic        data_first;
  logic        data_last;
  logic        data_used;
  logic [15:0] offset_x;
  logic [15:0] offset_y;
  logic        shift_load;
  logic        shift_clock;
  logic [3:0]  shift_x;
  logic [3:0]  shift_y;
  logic        result_valid_x;
  logic        result_valid_y;
  logic [31:0] result_x;
  logic [31:0] result_y;
  logic        result_clock;
  logic        write_pending;
  logic [3:0]  write_term;

  assign fit_ring = fit_slot[3:0];
  assign start = ~busy & set_ready & ~slot_fit[fit_slot];

  // Run the read sequence two cycles ahead of the reads themselves, so the
  // mark port's registered mark_ready is low from the cycle before the first
  // read, whose write would meet it, through the last read.
  assign read_ahead = lead_active | middle_active;

  // step through ten terms of 16 marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      mark_count <= '0;
      lead_active <= 1'b0;
      lead_term <= '0;
      lead_step <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        mark_count <= fit_count;
        lead_active <= 1'b1;
        lead_term <= '0;
        lead_step <= '0;
      end else if (lead_active) begin
        lead_step <= lead_step + 4'd1;
        if (lead_step == 4'd15) begin
          lead_term <= lead_term + 4'd1;
          if (lead_term == 4'd9) begin
            lead_active <= 1'b0;
          end
        end
      end
      if (fit_done) begin
        busy <= 1'b0;
      end
    end
  end

  // delay the sequence to the read cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_active <= 1'b0;
      middle_term <= '0;
      middle_step <= '0;
      read_active <= 1'b0;
      read_term <= '0;
      read_mark <= '0;
    end else begin
      middle_active <= lead_active;
      middle_term <= lead_term;
      middle_step <= lead_step;
      read_active <= middle_active;
      read_term <= middle_term;
      read_mark <= middle_step;
    end
  end

  // read mark m of the set and weight 16i+m
  assign mark_read = read_active;
  assign mark_read_address = {fit_ring, read_mark};
  assign weight_read = read_active;
  assign weight_read_address = {read_term, read_mark};
  assign set_freed = mark_read & (read_term == 4'd9) & (read_mark == 4'd15);

  // follow each term through the memory and its read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_used <= 1'b0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_used <= 1'b0;
    end else begin
      fetch_valid <= mark_read;
      fetch_first <= (read_mark == 4'd0);
      fetch_last <= (read_mark == 4'd15);
      fetch_used <= ({1'b0, read_mark} < mark_count);
      data_valid <= fetch_valid;
      data_first <= fetch_first;
      data_last <= fetch_last;
      data_used <= fetch_used;
    end
  end

  // Take the term's shifts from SCALE_i as its last mark is read, seven
  // cycles before its sum leaves the MACs, and hold them until the next
  // term's last read. A SCALE write during a fit therefore applies from the
  // next term whose shifts have not been taken.
  assign shift_load = read_active & (read_mark == 4'd15);

  aw_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_load),
    .test_enable (test_enable),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift_x <= scale_shift_x[read_term];
    shift_y <= scale_shift_y[read_term];
  end

  // zero the marks beyond the set's count
  assign offset_x = data_used ? mark_read_q[15:0] : 16'd0;
  assign offset_y = data_used ? mark_read_q[31:16] : 16'd0;

  aw_mac u_mac_x (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (data_valid),
    .in_first     (data_first),
    .in_last      (data_last),
    .weight       (weight_read_q[15:0]),
    .offset       (offset_x),
    .shift        (shift_x),
    .result_valid (result_valid_x),
    .result       (result_x)
  );

  aw_mac u_mac_y (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (data_valid),
    .in_first     (data_first),
    .in_last      (data_last),
    .weight       (weight_read_q[31:16]),
    .offset       (offset_y),
    .shift        (shift_y),
    .result_valid (result_valid_y),
    .result       (result_y)
  );

  // hold each finished coefficient pair for its write
  aw_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_valid_x),
    .test_enable (test_enable),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    coef_write_data <= {result_y, result_x};
  end

  // write word 16s+i, then mark the slot's fit valid
  assign coef_write = write_pending;
  assign coef_write_address = {fit_slot, write_term};
  assign fit_done = write_pending & (write_term == 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_term <= '0;
      fit_slot <= '0;
    end else begin
      write_pending <= result_valid_x & result_valid_y;
      if (write_pending) begin
        write_term <= write_term + 4'd1;
        if (write_term == 4'd9) begin
          write_term <= '0;
          fit_slot <= fit_slot + 5'd1;
        end
      end
    end
  end

endmodule
