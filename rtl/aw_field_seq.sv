// Field sequencer and coefficient broadcast
module aw_field_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        fit_done,
  input  logic [4:0]  fit_slot,
  input  logic        settings_write,
  input  logic [4:0]  settings_slot,
  input  logic        field_admit,
  input  logic        in_field,
  output logic        next_prepared,
  output logic [12:0] next_rows,
  output logic        coef_read_request,
  output logic [8:0]  coef_read_address,
  input  logic        coef_read_grant,
  input  logic [63:0] coef_read_q,
  output logic        coef_valid,
  output logic [3:0]  coef_index,
  output logic [63:0] coef_data,
  output logic [31:0] slot_fit,
  output logic [31:0] slot_settings,
  output logic [31:0] field_count,
  output logic [4:0]  next_slot,
  output logic        field_waiting
);

  typedef enum logic [1:0] {
    SLOT_WAIT,
    ROWS_ISSUED,
    ROWS_LOADED,
    PREPARED
  } prepare_state_t;

  prepare_state_t prepare_state;
  logic           slot_ready;
  logic           rows_request;
  logic           broadcasting;
  logic [4:0]     broadcast_slot;
  logic [3:0]     broadcast_index;
  logic           broadcast_issue;
  logic           broadcast_end;
  logic           issued_valid;
  logic [3:0]     issued_index;
  logic           returned_valid;
  logic [3:0]     returned_index;
  logic           slot_change;
  logic           slot_clock;
  logic           count_clock;
  logic           data_clock;

  assign next_slot = field_count[4:0];
  assign slot_ready = slot_fit[next_slot] & slot_settings[next_slot];
  assign next_prepared = (prepare_state == PREPARED);
  assign field_waiting = ~in_field & ~slot_ready;

  // read word 10 of the next slot once its set is complete, after any broadcast
  assign rows_request = (prepare_state == SLOT_WAIT) & slot_ready & ~broadcasting;
  assign coef_read_request = broadcasting | rows_request;
  assign coef_read_address = broadcasting ? {broadcast_slot, broadcast_index} : {next_slot, 4'd10};
  assign broadcast_issue = broadcasting & coef_read_grant;
  assign broadcast_end = broadcast_issue & (broadcast_index == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_state <= SLOT_WAIT;
      next_rows <= '0;
    end else begin
      case (prepare_state)
        SLOT_WAIT: begin
          if (rows_request && coef_read_grant) begin
            prepare_state <= ROWS_ISSUED;
          end
        end
        ROWS_ISSUED: begin
          prepare_state <= ROWS_LOADED;
        end
        ROWS_LOADED: begin
          next_rows <= coef_read_q[12:0];
          prepare_state <= PREPARED;
        end
        PREPARED: begin
          if (field_admit) begin
            prepare_state <= SLOT_WAIT;
          end
        end
        default: begin
          prepare_state <= SLOT_WAIT;
        end
      endcase
    end
  end

  // step through words 0 to 15 of the admitted slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcasting <= 1'b0;
      broadcast_slot <= '0;
      broadcast_index <= '0;
      issued_valid <= 1'b0;
      issued_index <= '0;
      returned_valid <= 1'b0;
      returned_index <= '0;
      coef_valid <= 1'b0;
      coef_index <= '0;
    end else begin
      if (field_admit) begin
        broadcasting <= 1'b1;
        broadcast_slot <= next_slot;
        broadcast_index <= '0;
      end else if (broadcast_issue) begin
        broadcast_index <= broadcast_index + 4'd1;
        if (broadcast_end) begin
          broadcasting <= 1'b0;
        end
      end

      // follow each read through the memory and its read register
      issued_valid <= broadcast_issue;
      issued_index <= broadcast_index;
      returned_valid <= issued_valid;
      returned_index <= issued_index;
      coef_valid <= returned_valid;
      coef_index <= returned_index;
    end
  end

  // load the broadcast data only for valid words
  aw_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (returned_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    coef_data <= coef_read_q;
  end

  // Set and clear the slot marks. The gate is also open in reset, because a
  // reset that is low from power-up has no falling edge in simulation, and
  // the marks would keep their start value.
  assign slot_change = fit_done | settings_write | broadcast_end | ~rst_n;

  aw_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_change),
    .test_enable (test_enable),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      slot_fit <= '0;
      slot_settings <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (broadcast_end && broadcast_slot == slot[4:0]) begin
          slot_fit[slot] <= 1'b0;
          slot_settings[slot] <= 1'b0;
        end
        if (fit_done && fit_slot == slot[4:0]) begin
          slot_fit[slot] <= 1'b1;
        end
        if (settings_write && settings_slot == slot[4:0]) begin
          slot_settings[slot] <= 1'b1;
        end
      end
    end
  end

  // count admitted fields, gate open in reset as above
  aw_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (field_admit | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= '0;
    end else begin
      field_count <= field_count + 32'd1;
    end
  end

endmodule
