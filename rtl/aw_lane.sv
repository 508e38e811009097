// Lane partition
module aw_lane
  import aw_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_index,
  input  logic        coef_valid,
  input  logic [3:0]  coef_index,
  input  logic [63:0] coef_data,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic        w_rin_valid,
  input  logic        w_rin_sof,
  input  logic [63:0] w_rin_data,
  input  logic        w_wout_valid,
  input  logic        w_wout_sof,
  input  logic [63:0] w_wout_data,
  output logic        e_rin_valid,
  output logic        e_rin_sof,
  output logic [63:0] e_rin_data,
  output logic        e_wout_valid,
  output logic        e_wout_sof,
  output logic [63:0] e_wout_data
);

  logic                       lane_rst_n;
  logic                       test_enable;
  logic                       next_valid;
  logic                       next_take;
  logic [1:0][66:0]           next_value;
  logic [1:0][55:0]           next_first_difference;
  logic [1:0][45:0]           next_second_difference;
  logic [1:0][48:0]           next_value_step;
  logic [1:0][34:0]           next_third_difference;
  logic [1:0][37:0]           next_first_step;
  logic [11:0]                pending_last;
  logic [11:0]                active_last;
  logic [1:0]                 write_enable;
  logic [7:0]                 write_address;
  logic                       consume;
  logic [5:0]                 group;
  logic [4:0]                 row_slot;
  logic [11:0]                row_index;
  logic [11:0]                row_last;
  logic                       own_valid;
  logic                       own_sof;
  logic [63:0]                own_data;
  logic [LANE_COLUMNS-1:0][8:0] dx;
  logic [LANE_COLUMNS-1:0][8:0] dy;
  logic [3:0]                 read_enable;
  logic [3:0][7:0]            read_address;
  logic [3:0][31:0]           read_data;
  logic                       select_valid;
  logic [1:0]                 keep_row;
  logic [1:0]                 keep_word;
  logic [LANE_COLUMNS-1:0][3:0] position;
  logic [LANE_COLUMNS-1:0][3:0] fraction_x;
  logic [LANE_COLUMNS-1:0][4:0] weight_odd;
  logic [LANE_COLUMNS-1:0][3:0] pixel_00;
  logic [LANE_COLUMNS-1:0][3:0] pixel_01;
  logic [LANE_COLUMNS-1:0][3:0] pixel_10;
  logic [LANE_COLUMNS-1:0][3:0] pixel_11;
  logic                       dose_valid;
  logic [LANE_COLUMNS-1:0][3:0] dose;

  // chains are stitched after placement, so scan_in has no load here
  assign scan_out = '0;
  assign test_enable = scan_en | test_mode;

  aw_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lane_rst_n)
  );

  aw_feedthrough u_feedthrough (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .test_enable  (test_enable),
    .w_rin_valid  (w_rin_valid),
    .w_rin_sof    (w_rin_sof),
    .w_rin_data   (w_rin_data),
    .w_wout_valid (w_wout_valid),
    .w_wout_sof   (w_wout_sof),
    .w_wout_data  (w_wout_data),
    .own_valid    (own_valid),
    .own_sof      (own_sof),
    .own_data     (own_data),
    .e_rin_valid  (e_rin_valid),
    .e_rin_sof    (e_rin_sof),
    .e_rin_data   (e_rin_data),
    .e_wout_valid (e_wout_valid),
    .e_wout_sof   (e_wout_sof),
    .e_wout_data  (e_wout_data)
  );

  aw_lane_seq u_lane_seq (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .lane_index    (lane_index),
    .station_valid (e_rin_valid),
    .pending_last  (pending_last),
    .active_last   (active_last),
    .write_enable  (write_enable),
    .write_address (write_address),
    .consume       (consume),
    .group         (group),
    .row_slot      (row_slot),
    .row_index     (row_index),
    .row_last      (row_last),
    .own_valid     (own_valid),
    .own_sof       (own_sof)
  );

  aw_row_coef u_row_coef (
    .clk                    (clk),
    .rst_n                  (lane_rst_n),
    .test_enable            (test_enable),
    .lane_index             (lane_index),
    .coef_valid             (coef_valid),
    .coef_index             (coef_index),
    .coef_data              (coef_data),
    .next_take              (next_take),
    .next_valid             (next_valid),
    .next_value             (next_value),
    .next_first_difference  (next_first_difference),
    .next_second_difference (next_second_difference),
    .next_value_step        (next_value_step),
    .next_third_difference  (next_third_difference),
    .next_first_step        (next_first_step),
    .pending_last           (pending_last),
    .active_last            (active_last)
  );

  aw_fwd_diff u_fwd_diff (
    .clk                    (clk),
    .rst_n                  (lane_rst_n),
    .test_enable            (test_enable),
    .next_valid             (next_valid),
    .next_value             (next_value),
    .next_first_difference  (next_first_difference),
    .next_second_difference (next_second_difference),
    .next_value_step        (next_value_step),
    .next_third_difference  (next_third_difference),
    .next_first_step        (next_first_step),
    .consume                (consume),
    .next_take              (next_take),
    .dx                     (dx),
    .dy                     (dy)
  );

  aw_window u_window (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .test_enable  (test_enable),
    .lane_index   (lane_index),
    .consume      (consume),
    .group        (group),
    .dx           (dx),
    .dy           (dy),
    .row_slot     (row_slot),
    .row_index    (row_index),
    .row_last     (row_last),
    .read_enable  (read_enable),
    .read_address (read_address),
    .select_valid (select_valid),
    .keep_row     (keep_row),
    .keep_word    (keep_word),
    .position     (position),
    .fraction_x   (fraction_x),
    .weight_odd   (weight_odd)
  );

  aw_line_buf u_line_buf (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (e_rin_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  aw_pixel_sel u_pixel_sel (
    .keep_row   (keep_row),
    .keep_word  (keep_word),
    .position   (position),
    .read_data  (read_data),
    .pixel_00   (pixel_00),
    .pixel_01   (pixel_01),
    .pixel_10   (pixel_10),
    .pixel_11   (pixel_11)
  );

  aw_bilinear u_bilinear (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .test_enable  (test_enable),
    .select_valid (select_valid),
    .pixel_00     (pixel_00),
    .pixel_01     (pixel_01),
    .pixel_10     (pixel_10),
    .pixel_11     (pixel_11),
    .fraction_x   (fraction_x),
    .weight_odd   (weight_odd),
    .dose_valid   (dose_valid),
    .dose         (dose)
  );

  aw_row_out u_row_out (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_enable (test_enable),
    .dose_valid  (dose_valid),
    .dose        (dose),
    .beat_read   (own_valid),
    .beat_data   (own_data)
  );

endmodule
