// Window address and fraction generation
module aw_window
  import aw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [1:0]       lane_index,
  input  logic             consume,
  input  logic [5:0]       group,
  input  logic [LANE_COLUMNS-1:0][8:0] dx,
  input  logic [LANE_COLUMNS-1:0][8:0] dy,
  input  logic [4:0]       row_slot,
  input  logic [11:0]      row_index,
  input  logic [11:0]      row_last,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  output logic             select_valid,
  output logic [1:0]       keep_row,
  output logic [1:0]       keep_word,
  output logic [LANE_COLUMNS-1:0][3:0] position,
  output logic [LANE_COLUMNS-1:0][3:0] fraction_x,
  output logic [LANE_COLUMNS-1:0][4:0] weight_odd
);

  localparam int STAGES = 3;
  localparam int FIELD_BITS = 4 + LANE_COLUMNS * 13;

  logic signed [4:0]  row_offset;
  logic signed [9:0]  row_base;
  logic signed [13:0] column_base;
  logic signed [6:0]  word_low;
  logic signed [6:0]  word_limited;
  logic [7:0]         column_offset;
  logic [5:0]         word_first;
  logic [4:0]         word_second_pair;
  logic signed [13:0] row_first;
  logic               keep_first_row;
  logic               keep_second_row;
  logic               second_row_weight;
  logic               keep_first_word;
  logic               keep_second_word;
  logic signed [6:0]  slot_sum;
  logic [4:0]         slot_first;
  logic [3:0]         slot_second_pair;
  logic [LANE_COLUMNS-1:0][3:0] column_position;
  logic [LANE_COLUMNS-1:0][3:0] column_fraction_x;
  logic [LANE_COLUMNS-1:0][4:0] column_fraction_y;
  logic [LANE_COLUMNS-1:0][3:0] bank_position;
  logic [LANE_COLUMNS-1:0][4:0] bank_weight;
  logic [1:0]         keep_bank_row;
  logic [1:0]         keep_bank_word;

  // row base and vertical fractions
  assign row_offset = 5'(signed'(dy[0]) >>> 4);
  assign row_base = 10'(row_offset) <<< 4;

  for (genvar j = 0; j < LANE_COLUMNS; j++) begin : g_vertical
    logic signed [9:0] offset_y;

    assign offset_y = 10'(signed'(dy[j])) - row_base;
    assign column_fraction_y[j] = (offset_y < 0) ? 5'd0 : (offset_y > 16) ? 5'd16 : offset_y[4:0];
  end

  // word base, limited to 32k + 32 to stay in the stored words, and
  // horizontal positions
  assign column_base = 14'(16 * LANE_COLUMNS) * signed'({8'd0, group}) + 14'(signed'(dx[0]));
  assign word_low = 7'(column_base >>> 7);
  assign word_limited = (word_low > 7'sd32) ? 7'sd32 : word_low;
  assign word_first = 6'(word_limited + 7'sd2);
  assign column_offset = 8'(column_base - (14'(word_limited) <<< 7));
  assign word_second_pair = word_first[5:1] + {4'd0, word_first[0]};

  for (genvar j = 0; j < LANE_COLUMNS; j++) begin : g_horizontal
    logic signed [10:0] offset_x;

    assign offset_x = signed'({3'b000, column_offset}) + 11'(16 * j) + 11'(signed'(dx[j])) - 11'(signed'(dx[0]));
    always_comb begin
      if (offset_x < 0) begin
        column_position[j] = 4'd0;
        column_fraction_x[j] = 4'd0;
      end else if (offset_x > 240) begin
        column_position[j] = 4'd15;
        column_fraction_x[j] = 4'd0;
      end else begin
        column_position[j] = offset_x[7:4];
        column_fraction_x[j] = offset_x[3:0];
      end
    end
  end

  // mask rows outside the field, and a second row of weight 0
  assign row_first = signed'({2'b00, row_index}) + 14'(row_offset);
  assign keep_first_row = (row_first >= 0) && (row_first <= signed'({2'b00, row_last}));
  assign keep_second_row = (row_first >= -1) && (row_first < signed'({2'b00, row_last}));
  assign second_row_weight = |column_fraction_y;

  // mask columns outside the field
  assign keep_first_word = !((lane_index == 2'd0 && word_first < 6'd2) || (lane_index == 2'd3 && word_first >= 6'd34));
  assign keep_second_word = !((lane_index == 2'd0 && word_first == 6'd0) || (lane_index == 2'd3 && word_first >= 6'd33));

  // slots of the two rows
  assign slot_sum = signed'({2'b00, row_slot}) + 7'(row_offset);
  always_comb begin
    if (slot_sum < 0) begin
      slot_first = 5'(slot_sum + 7'sd28);
    end else if (slot_sum >= 28) begin
      slot_first = 5'(slot_sum - 7'sd28);
    end else begin
      slot_first = 5'(slot_sum);
    end
  end
  assign slot_second_pair = (slot_first == 5'd27) ? 4'd0 : slot_first[4:1] + {3'd0, slot_first[0]};

  // bank requests, index 2 * row parity + word parity
  for (genvar p = 0; p < 2; p++) begin : g_row_parity
    for (genvar q = 0; q < 2; q++) begin : g_word_parity
      logic [3:0] slot_pair;
      logic [4:0] word_pair;
      logic       keep_row_part;
      logic       keep_word_part;

      // address 18 (s >> 1) + (w >> 1)
      assign slot_pair = (slot_first[0] == p[0]) ? slot_first[4:1] : slot_second_pair;
      assign word_pair = (word_first[0] == q[0]) ? word_first[5:1] : word_second_pair;
      assign keep_row_part = (slot_first[0] == p[0]) ? keep_first_row : (keep_second_row && second_row_weight);
      assign keep_word_part = (word_first[0] == q[0]) ? keep_first_word : keep_second_word;
      assign read_address[2 * p + q] = ({4'd0, slot_pair} << 4) + ({4'd0, slot_pair} << 1) + {3'd0, word_pair};
      assign read_enable[2 * p + q] = consume && keep_row_part && keep_word_part;
    end
  end

  // give positions, weights and masks in bank order, so that selection
  // needs no reordering of the read data
  for (genvar j = 0; j < LANE_COLUMNS; j++) begin : g_bank_order
    assign bank_position[j] = {column_position[j][3] ^ word_first[0], column_position[j][2:0]};
    assign bank_weight[j] = slot_first[0] ? 5'd16 - column_fraction_y[j] : column_fraction_y[j];
  end

  assign keep_bank_row = slot_first[0] ? {keep_first_row, keep_second_row && second_row_weight}
                                       : {keep_second_row && second_row_weight, keep_first_row};
  assign keep_bank_word = word_first[0] ? {keep_first_word, keep_second_word} : {keep_second_word, keep_first_word};

  // delay the selection fields to meet the read data
  logic [STAGES-1:0]                 stage_valid;
  logic [STAGES-1:0][FIELD_BITS-1:0] stage_field;
  logic [STAGES-1:0]                 stage_enable;
  logic [STAGES-1:0][FIELD_BITS-1:0] stage_source;
  logic [FIELD_BITS-1:0]             new_field;

  assign new_field = {keep_bank_row, keep_bank_word, bank_position, column_fraction_x, bank_weight};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], consume};
    end
  end

  assign stage_enable = {stage_valid[STAGES-2:0], consume};
  assign stage_source = {stage_field[STAGES-2:0], new_field};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic                  stage_clk;
    logic [FIELD_BITS-1:0] field;

    aw_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      field <= stage_source[s];
    end

    assign stage_field[s] = field;
  end

  assign select_valid = stage_valid[STAGES-1];
  assign {keep_row, keep_word, position, fraction_x, weight_odd} = stage_field[STAGES-1];

endmodule
