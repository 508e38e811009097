// APB slave, apb_clk half of the bridge
module aw_apb_if (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [12:2] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic       request_rst_n;
  logic       acknowledge_seen;
  logic [2:0] settle_count;
  logic       settled;
  logic       setup;
  logic       misaligned;
  logic       pending;
  logic       active;
  logic       releasing;
  logic       start;
  logic       refuse;
  logic       complete;
  logic       abort;
  logic       hold_clock;
  logic       read_clock;

  aw_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // After a reset, wait for the synchronizer to fill and then for two
  // cycles of a low acknowledge, so that an acknowledge of a request from
  // before the reset can never complete a new access.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      settle_count <= '0;
      settled <= 1'b0;
    end else if (!settled) begin
      if (acknowledge_seen) begin
        settle_count <= '0;
      end else begin
        settle_count <= settle_count + 3'd1;
      end
      if (settle_count == 3'd3 && !acknowledge_seen) begin
        settled <= 1'b1;
      end
    end
  end

  // Decide a transfer one edge after its setup phase, when the copy of
  // the core reset has had that edge to release.
  assign setup = apb_psel & ~apb_penable;
  assign misaligned = (apb_paddr[1:0] != 2'd0);
  assign refuse = pending & (~core_rst_n | misaligned);
  assign start = pending & ~refuse & ~releasing & settled;
  assign complete = active & core_rst_n & acknowledge_seen;
  assign abort = active & ~core_rst_n;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
      active <= 1'b0;
      releasing <= 1'b0;
      apb_pready <= 1'b1;
      apb_pslverr <= 1'b1;
    end else begin
      if (setup) begin
        pending <= 1'b1;
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
      end

      if (refuse) begin
        pending <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
        active <= 1'b1;
      end

      // finish after the core has answered or gone into reset
      if (abort) begin
        active <= 1'b0;
        releasing <= 1'b1;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (complete) begin
        active <= 1'b0;
        releasing <= 1'b1;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
      end else if (releasing && !acknowledge_seen) begin
        releasing <= 1'b0;
      end
    end
  end

  // Clear req at once with the core reset, so that a core that leaves a
  // short reset before this half has seen it never serves the old request.
  assign request_rst_n = apb_rst_n & core_rst_n;

  always_ff @(posedge apb_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // Hold the request in registers without reset, loaded only when req
  // rises, so an APB reset can't change what the core half is serving.
  aw_clock_gate u_hold_gate (
    .clk         (apb_clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    request_address <= apb_paddr[12:2];
    request_write_data <= apb_pwdata;
    request_strobe <= apb_pstrb;
    request_write <= apb_pwrite;
  end

  // take the read data while the core holds it under acknowledge
  aw_clock_gate u_read_gate (
    .clk         (apb_clk),
    .enable      (complete),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= response_read_data;
    end
  end

endmodule
