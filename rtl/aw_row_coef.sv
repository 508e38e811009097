// Row-coefficient unit
module aw_row_coef
  import aw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [1:0]       lane_index,
  input  logic             coef_valid,
  input  logic [3:0]       coef_index,
  input  logic [63:0]      coef_data,
  input  logic             next_take,
  output logic             next_valid,
  output logic [1:0][66:0] next_value,
  output logic [1:0][55:0] next_first_difference,
  output logic [1:0][45:0] next_second_difference,
  output logic [1:0][48:0] next_value_step,
  output logic [1:0][34:0] next_third_difference,
  output logic [1:0][37:0] next_first_step,
  output logic [11:0]      pending_last,
  output logic [11:0]      active_last
);

  localparam logic [5:0] FIELD_STEP = 6'd0;
  localparam logic [5:0] ROW_STEP = 6'd11;
  localparam logic [5:0] LAST_STEP = 6'd36;

  logic [TERMS:0]        received;
  logic [TERMS:0]        pending_clk;
  logic [TERMS-1:0][63:0] pending_coef;
  logic [12:0]           pending_rows;
  logic [1:0][9:0][31:0] axis_coef;
  logic                  pending_complete;
  logic                  field_needed;
  logic                  running;
  logic [5:0]            step;
  logic [11:0]           row;
  logic                  activate;
  logic                  row_done;
  logic [24:0]           select_a;
  logic [17:0]           select_b;
  logic [5:0]            select_c;
  logic                  add_valid;
  logic [15:0]           load;

  // pending set, words 0 to 10 by index, loaded from the bus
  for (genvar i = 0; i <= TERMS; i++) begin : g_pending
    aw_clock_gate u_gate (
      .clk         (clk),
      .enable      (coef_valid && coef_index == 4'(i)),
      .test_enable (test_enable),
      .gated_clk   (pending_clk[i])
    );

    if (i == SETTINGS_INDEX) begin : g_settings
      always_ff @(posedge pending_clk[i]) begin
        pending_rows <= coef_data[12:0];
      end
    end else begin : g_terms
      logic [63:0] word;

      always_ff @(posedge pending_clk[i]) begin
        word <= coef_data;
      end

      assign pending_coef[i] = word;
    end
  end

  for (genvar i = 0; i < TERMS; i++) begin : g_split
    assign axis_coef[0][i] = pending_coef[i][31:0];
    assign axis_coef[1][i] = pending_coef[i][63:32];
  end

  assign pending_complete = &received;
  assign pending_last = 12'(pending_rows - 13'd1);

  // take the pending set as the active set at the start of a field
  assign activate = field_needed && !running && !next_valid && pending_complete;
  assign row_done = next_valid && next_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else begin
      for (int i = 0; i <= TERMS; i++) begin
        if (coef_valid && coef_index == 4'(i)) begin
          received[i] <= 1'b1;
        end else if (activate) begin
          received[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_needed <= 1'b1;
      running <= 1'b0;
      next_valid <= 1'b0;
      step <= FIELD_STEP;
      row <= '0;
      active_last <= '0;
    end else if (activate) begin
      field_needed <= 1'b0;
      running <= 1'b1;
      step <= FIELD_STEP;
      row <= '0;
      active_last <= pending_last;
    end else if (running) begin
      step <= step + 6'd1;
      if (step == LAST_STEP) begin
        running <= 1'b0;
        next_valid <= 1'b1;
      end
    end else if (row_done) begin
      next_valid <= 1'b0;
      if (row == active_last) begin
        field_needed <= 1'b1;
      end else begin
        row <= row + 12'd1;
        running <= 1'b1;
        step <= ROW_STEP;
      end
    end
  end

  // both axes run the same program
  aw_row_step u_row_step (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_index (lane_index),
    .step_valid (running),
    .step       (step),
    .select_a   (select_a),
    .select_b   (select_b),
    .select_c   (select_c),
    .add_valid  (add_valid),
    .load       (load)
  );

  for (genvar a = 0; a < 2; a++) begin : g_axis
    aw_row_axis u_axis (
      .clk                    (clk),
      .test_enable            (test_enable),
      .select_a               (select_a),
      .select_b               (select_b),
      .select_c               (select_c),
      .add_valid              (add_valid),
      .load                   (load),
      .coef                   (axis_coef[a]),
      .next_value             (next_value[a]),
      .next_first_difference  (next_first_difference[a]),
      .next_second_difference (next_second_difference[a]),
      .next_value_step        (next_value_step[a]),
      .next_third_difference  (next_third_difference[a]),
      .next_first_step        (next_first_step[a])
    );
  end

endmodule
