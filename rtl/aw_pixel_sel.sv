// Pixel selector
module aw_pixel_sel
  import aw_pkg::*;
(
  input  logic [1:0]       keep_row,
  input  logic [1:0]       keep_word,
  input  logic [LANE_COLUMNS-1:0][3:0] position,
  input  logic [3:0][31:0] read_data,
  output logic [LANE_COLUMNS-1:0][3:0] pixel_00,
  output logic [LANE_COLUMNS-1:0][3:0] pixel_01,
  output logic [LANE_COLUMNS-1:0][3:0] pixel_10,
  output logic [LANE_COLUMNS-1:0][3:0] pixel_11
);

  // bank rows by parity, each 16 pixels with the odd word high, twice over
  // so that the right neighbour of position 15 wraps; its weight is 0
  logic [1:0][127:0] window;

  for (genvar r = 0; r < 2; r++) begin : g_row
    assign window[r] = {2{read_data[2 * r + 1], read_data[2 * r]}};
  end

  // pick the two neighbours of each column in both bank rows, and clear
  // those from masked rows or words
  for (genvar j = 0; j < LANE_COLUMNS; j++) begin : g_column
    logic next_word;

    assign next_word = position[j][3] ^ (&position[j][2:0]);
    assign pixel_00[j] = (keep_row[0] && keep_word[position[j][3]]) ? window[0][4 * position[j] +: 4] : 4'd0;
    assign pixel_01[j] = (keep_row[0] && keep_word[next_word]) ? window[0][4 * position[j] + 4 +: 4] : 4'd0;
    assign pixel_10[j] = (keep_row[1] && keep_word[position[j][3]]) ? window[1][4 * position[j] +: 4] : 4'd0;
    assign pixel_11[j] = (keep_row[1] && keep_word[next_word]) ? window[1][4 * position[j] + 4 +: 4] : 4'd0;
  end

endmodule
