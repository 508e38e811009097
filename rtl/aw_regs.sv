// Registers and core half of the APB bridge
module aw_regs
  import aw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        request,
  input  logic [12:2] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_strobe,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [31:0] response_read_data,
  output logic        response_error,
  output logic        mark_request,
  output logic        weight_request,
  output logic        coef_request,
  input  logic        mark_grant,
  input  logic        weight_grant,
  input  logic        coef_grant,
  output logic        memory_write,
  output logic [8:0]  memory_address,
  output logic [63:0] memory_write_data,
  output logic [63:0] memory_write_mask,
  input  logic [31:0] mark_read_q,
  input  logic [31:0] weight_read_q,
  input  logic [63:0] coef_read_q,
  input  logic [4:0]  sets_waiting,
  input  logic [4:0]  next_slot,
  input  logic        fit_busy,
  input  logic        field_waiting,
  input  logic [31:0] slot_fit,
  input  logic [31:0] slot_settings,
  input  logic [31:0] field_count,
  input  logic        sof_error,
  output logic        settings_write,
  output logic [4:0]  settings_slot,
  output logic [TERMS-1:0][3:0] scale_shift_x,
  output logic [TERMS-1:0][3:0] scale_shift_y
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    READ_ISSUED,
    READ_LOADED,
    ANSWER
  } bridge_state_t;

  bridge_state_t bridge_state;
  logic          request_seen;
  logic          is_register;
  logic          is_mark;
  logic          is_weight;
  logic          is_coef;
  logic [7:0]    register_index;
  logic          is_scale;
  logic [3:0]    scale_index;
  logic          register_listed;
  logic          register_read_only;
  logic [31:0]   register_value;
  logic [31:0]   strobe_mask;
  logic [8:0]    coef_word;
  logic          coef_high;
  logic          settings_word;
  logic          settings_locked;
  logic          rows_word;
  logic          rows_partial;
  logic [12:0]   rows;
  logic          rows_allowed;
  logic          memory_request;
  logic          grant;
  logic          answer_now;
  logic          answer_error;
  logic [31:0]   answer_data;
  logic          answer_clock;
  logic          error_rows;
  logic          error_sof;
  logic          clear_error;
  logic          rows_refused;
  logic          scale_write;

  aw_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // decode the held request
  assign is_register = (request_address[12:10] == 3'b000);
  assign is_mark = (request_address[12:10] == 3'b001);
  assign is_weight = (request_address[12:10] == 3'b010);
  assign is_coef = request_address[12];
  assign register_index = request_address[9:2];
  assign is_scale = is_register & (register_index[7:4] == 4'd1) & (register_index[3:0] < 4'(TERMS));
  assign scale_index = register_index[3:0];
  assign register_listed = (is_register & (register_index <= 8'd5)) | is_scale;
  assign register_read_only = ~is_scale & (register_index[2:0] != 3'd2);
  assign coef_word = request_address[11:3];
  assign coef_high = request_address[2];

  // lock words 10 to 15 of a slot whose settings are valid
  assign settings_word = is_coef & (coef_word[3:0] >= 4'(SETTINGS_INDEX));
  assign settings_locked = settings_word & request_write & slot_settings[coef_word[8:4]];
  assign rows_word = is_coef & ~coef_high & (coef_word[3:0] == 4'(SETTINGS_INDEX));
  assign rows_partial = rows_word & request_write & (request_strobe != 4'b1111);
  assign rows = request_write_data[12:0];
  assign rows_allowed = (rows >= 13'(MIN_ROWS)) & (rows <= 13'(MAX_ROWS));

  // register read values
  always_comb begin
    if (is_scale) begin
      register_value = {12'd0, scale_shift_y[scale_index], 12'd0, scale_shift_x[scale_index]};
    end else begin
      case (register_index[2:0])
        3'd0: register_value = 32'h4157_0001;
        3'd1: register_value = {14'd0, field_waiting, fit_busy, 3'd0, next_slot, 3'd0, sets_waiting};
        3'd2: register_value = {30'd0, error_sof, error_rows};
        3'd3: register_value = slot_fit;
        3'd4: register_value = slot_settings;
        default: register_value = field_count;
      endcase
    end
  end

  // present the memory access until it is granted
  assign memory_request = (bridge_state == WAIT) & request_seen;
  assign mark_request = memory_request & is_mark;
  assign weight_request = memory_request & is_weight;
  assign coef_request = memory_request & is_coef;
  assign grant = mark_grant | weight_grant | coef_grant;
  assign memory_write = request_write;
  assign memory_address = is_coef ? coef_word : {1'b0, request_address[9:2]};
  assign memory_write_data = {request_write_data, request_write_data};

  for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_strobe
    assign strobe_mask[8 * byte_index +: 8] = {8{request_strobe[byte_index]}};
  end

  assign memory_write_mask = (is_coef & coef_high) ? {strobe_mask, 32'd0} : {32'd0, strobe_mask};

  // Answer only while req is seen high, so that a request abandoned by an
  // APB reset is never acknowledged to the next one.
  always_comb begin
    answer_now = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    case (bridge_state)
      IDLE: begin
        if (request_seen) begin
          if (register_listed && request_write && register_read_only) begin
            answer_now = 1'b1;
            answer_error = 1'b1;
          end else if (register_listed) begin
            answer_now = 1'b1;
            answer_data = register_value;
          end else if (!(is_mark || is_weight || is_coef) || settings_locked || rows_partial) begin
            answer_now = 1'b1;
            answer_error = 1'b1;
          end
        end
      end
      WAIT: begin
        answer_now = grant & request_write;
      end
      READ_LOADED: begin
        answer_now = request_seen;
        if (is_mark) begin
          answer_data = mark_read_q;
        end else if (is_weight) begin
          answer_data = weight_read_q;
        end else if (coef_high) begin
          answer_data = coef_read_q[63:32];
        end else begin
          answer_data = coef_read_q[31:0];
        end
      end
      default: begin
        answer_now = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      if (answer_now) begin
        acknowledge <= 1'b1;
      end
      case (bridge_state)
        IDLE: begin
          if (answer_now) begin
            bridge_state <= ANSWER;
          end else if (request_seen) begin
            bridge_state <= WAIT;
          end
        end
        WAIT: begin
          if (!request_seen) begin
            bridge_state <= IDLE;
          end else if (grant && request_write) begin
            bridge_state <= ANSWER;
          end else if (grant) begin
            bridge_state <= READ_ISSUED;
          end
        end
        READ_ISSUED: begin
          if (!request_seen) begin
            bridge_state <= IDLE;
          end else begin
            bridge_state <= READ_LOADED;
          end
        end
        READ_LOADED: begin
          if (!request_seen) begin
            bridge_state <= IDLE;
          end else begin
            bridge_state <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            bridge_state <= IDLE;
          end
        end
        default: begin
          bridge_state <= IDLE;
        end
      endcase
    end
  end

  aw_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_now),
    .test_enable (test_enable),
    .gated_clk   (answer_clock)
  );

  // Keep the answer through a core reset, because the APB half can still
  // take it while the acknowledge passes its synchronizer.
  always_ff @(posedge answer_clock) begin
    response_read_data <= answer_data;
    response_error <= answer_error;
  end

  // check a row count when its write is granted
  assign settings_write = coef_grant & request_write & rows_word & rows_allowed;
  assign settings_slot = coef_word[8:4];
  assign rows_refused = coef_grant & request_write & rows_word & ~rows_allowed;

  // set error flags, clear them by writing ones
  assign clear_error = (bridge_state == IDLE) & request_seen & register_listed & request_write & (register_index == 8'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_rows <= 1'b0;
      error_sof <= 1'b0;
    end else begin
      if (rows_refused) begin
        error_rows <= 1'b1;
      end else if (clear_error && request_write_data[0]) begin
        error_rows <= 1'b0;
      end
      if (sof_error) begin
        error_sof <= 1'b1;
      end else if (clear_error && request_write_data[1]) begin
        error_sof <= 1'b0;
      end
    end
  end

  // write the fit's scale shifts, one gated register a coefficient
  assign scale_write = (bridge_state == IDLE) & request_seen & is_scale & request_write;

  for (genvar term = 0; term < TERMS; term++) begin : g_scale
    logic       scale_clock;
    logic [3:0] shift_x;
    logic [3:0] shift_y;

    // Open the gate in reset as well. A reset that is low from power-up has
    // no falling edge in simulation, which would leave the shifts unreset.
    aw_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      ((scale_write & (scale_index == 4'(term))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (scale_clock)
    );

    always_ff @(posedge scale_clock or negedge rst_n) begin
      if (!rst_n) begin
        shift_x <= '0;
        shift_y <= '0;
      end else begin
        shift_x <= request_write_data[3:0];
        shift_y <= request_write_data[19:16];
      end
    end

    assign scale_shift_x[term] = shift_x;
    assign scale_shift_y[term] = shift_y;
  end

endmodule
