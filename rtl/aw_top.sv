// Madura-AW top level
module aw_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rin_valid,
  input  logic        rin_sof,
  input  logic [63:0] rin_data,
  output logic        rin_ready,
  output logic        wout_valid,
  output logic        wout_sof,
  output logic [63:0] wout_data,
  input  logic        mark_valid,
  input  logic        mark_last,
  input  logic [31:0] mark_data,
  output logic        mark_ready,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  logic        core_rst_n;
  logic        apb_sync_rst_n;
  logic        core_copy_rst_n;
  logic        test_enable;
  logic [1:0]  release_count;
  logic        lanes_running;

  logic        lane_rin_valid [5];
  logic        lane_rin_sof [5];
  logic [63:0] lane_rin_data [5];
  logic        lane_wout_valid [5];
  logic        lane_wout_sof [5];
  logic [63:0] lane_wout_data [5];
  logic [7:0]  lane_scan_out;

  logic        coef_valid;
  logic [3:0]  coef_index;
  logic [63:0] coef_data;

  logic        next_prepared;
  logic [12:0] next_rows;
  logic        field_admit;
  logic        sof_error;
  logic        in_field;
  logic [31:0] slot_fit;
  logic [31:0] slot_settings;
  logic [31:0] field_count;
  logic [4:0]  next_slot;
  logic        field_waiting;
  logic        settings_write;
  logic [4:0]  settings_slot;
  logic [9:0][3:0] scale_shift_x;
  logic [9:0][3:0] scale_shift_y;

  logic        fit_read_ahead;
  logic        set_freed;
  logic [3:0]  fit_ring;
  logic [4:0]  fit_count;
  logic [4:0]  sets_waiting;
  logic        set_ready;
  logic        fit_done;
  logic [4:0]  fit_slot;
  logic        fit_busy;

  logic        mark_write;
  logic [7:0]  mark_write_address;
  logic [31:0] mark_write_data;
  logic        fit_mark_read;
  logic [7:0]  fit_mark_address;
  logic        fit_weight_read;
  logic [7:0]  fit_weight_address;
  logic        fit_coef_write;
  logic [8:0]  fit_coef_address;
  logic [63:0] fit_coef_data;
  logic        sequence_coef_read;
  logic [8:0]  sequence_coef_address;
  logic        sequence_coef_grant;

  logic        bus_request;
  logic [12:2] bus_address;
  logic [31:0] bus_write_data;
  logic [3:0]  bus_strobe;
  logic        bus_write;
  logic        bus_acknowledge;
  logic [31:0] bus_read_data;
  logic        bus_error;
  logic        apb_mark_request;
  logic        apb_weight_request;
  logic        apb_coef_request;
  logic        apb_mark_grant;
  logic        apb_weight_grant;
  logic        apb_coef_grant;
  logic        apb_memory_write;
  logic [8:0]  apb_memory_address;
  logic [63:0] apb_memory_write_data;
  logic [63:0] apb_memory_write_mask;

  logic        mark_memory_enable;
  logic        mark_memory_write;
  logic [7:0]  mark_memory_address;
  logic [31:0] mark_memory_write_data;
  logic [31:0] mark_memory_write_mask;
  logic [31:0] mark_memory_read_data;
  logic [31:0] mark_read_q;
  logic        weight_memory_enable;
  logic        weight_memory_write;
  logic [7:0]  weight_memory_address;
  logic [31:0] weight_memory_read_data;
  logic [31:0] weight_read_q;
  logic        coef_memory_enable;
  logic        coef_memory_write;
  logic [8:0]  coef_memory_address;
  logic [63:0] coef_memory_write_data;
  logic [63:0] coef_memory_write_mask;
  logic [63:0] coef_memory_read_data;
  logic [63:0] coef_read_q;

  // synchronize both resets
  aw_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  aw_reset_sync u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (apb_sync_rst_n)
  );

  // Give the APB half its own copy of the core reset, taken from the port
  // so that it also catches a pulse shorter than an apb_clk cycle.
  aw_reset_sync u_apb_core_reset (
    .clk        (apb_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_copy_rst_n)
  );

  assign test_enable = scan_en | test_mode;

  // Every lane adds its own two-stage reset synchronizer, so hold the
  // streams until the lanes are out of reset as well.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_count <= '0;
      lanes_running <= 1'b0;
    end else if (!lanes_running) begin
      release_count <= release_count + 2'd1;
      lanes_running <= (release_count == 2'd2);
    end
  end

  // raster-in port
  aw_ingress u_ingress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .lanes_running  (lanes_running),
    .rin_valid      (rin_valid),
    .rin_sof        (rin_sof),
    .rin_data       (rin_data),
    .rin_ready      (rin_ready),
    .next_prepared  (next_prepared),
    .next_rows      (next_rows),
    .field_admit    (field_admit),
    .sof_error      (sof_error),
    .in_field       (in_field),
    .lane_rin_valid (lane_rin_valid[0]),
    .lane_rin_sof   (lane_rin_sof[0]),
    .lane_rin_data  (lane_rin_data[0])
  );

  // lanes, west to east
  assign lane_wout_valid[0] = 1'b0;
  assign lane_wout_sof[0] = 1'b0;
  assign lane_wout_data[0] = '0;

  aw_lane u_lane0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lane_index   (2'd0),
    .coef_valid   (coef_valid),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (lane_scan_out[1:0]),
    .w_rin_valid  (lane_rin_valid[0]),
    .w_rin_sof    (lane_rin_sof[0]),
    .w_rin_data   (lane_rin_data[0]),
    .w_wout_valid (lane_wout_valid[0]),
    .w_wout_sof   (lane_wout_sof[0]),
    .w_wout_data  (lane_wout_data[0]),
    .e_rin_valid  (lane_rin_valid[1]),
    .e_rin_sof    (lane_rin_sof[1]),
    .e_rin_data   (lane_rin_data[1]),
    .e_wout_valid (lane_wout_valid[1]),
    .e_wout_sof   (lane_wout_sof[1]),
    .e_wout_data  (lane_wout_data[1])
  );

  aw_lane u_lane1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lane_index   (2'd1),
    .coef_valid   (coef_valid),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (lane_scan_out[3:2]),
    .w_rin_valid  (lane_rin_valid[1]),
    .w_rin_sof    (lane_rin_sof[1]),
    .w_rin_data   (lane_rin_data[1]),
    .w_wout_valid (lane_wout_valid[1]),
    .w_wout_sof   (lane_wout_sof[1]),
    .w_wout_data  (lane_wout_data[1]),
    .e_rin_valid  (lane_rin_valid[2]),
    .e_rin_sof    (lane_rin_sof[2]),
    .e_rin_data   (lane_rin_data[2]),
    .e_wout_valid (lane_wout_valid[2]),
    .e_wout_sof   (lane_wout_sof[2]),
    .e_wout_data  (lane_wout_data[2])
  );

  aw_lane u_lane2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lane_index   (2'd2),
    .coef_valid   (coef_valid),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (lane_scan_out[5:4]),
    .w_rin_valid  (lane_rin_valid[2]),
    .w_rin_sof    (lane_rin_sof[2]),
    .w_rin_data   (lane_rin_data[2]),
    .w_wout_valid (lane_wout_valid[2]),
    .w_wout_sof   (lane_wout_sof[2]),
    .w_wout_data  (lane_wout_data[2]),
    .e_rin_valid  (lane_rin_valid[3]),
    .e_rin_sof    (lane_rin_sof[3]),
    .e_rin_data   (lane_rin_data[3]),
    .e_wout_valid (lane_wout_valid[3]),
    .e_wout_sof   (lane_wout_sof[3]),
    .e_wout_data  (lane_wout_data[3])
  );

  aw_lane u_lane3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .lane_index   (2'd3),
    .coef_valid   (coef_valid),
    .coef_index   (coef_index),
    .coef_data    (coef_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (lane_scan_out[7:6]),
    .w_rin_valid  (lane_rin_valid[3]),
    .w_rin_sof    (lane_rin_sof[3]),
    .w_rin_data   (lane_rin_data[3]),
    .w_wout_valid (lane_wout_valid[3]),
    .w_wout_sof   (lane_wout_sof[3]),
    .w_wout_data  (lane_wout_data[3]),
    .e_rin_valid  (lane_rin_valid[4]),
    .e_rin_sof    (lane_rin_sof[4]),
    .e_rin_data   (lane_rin_data[4]),
    .e_wout_valid (lane_wout_valid[4]),
    .e_wout_sof   (lane_wout_sof[4]),
    .e_wout_data  (lane_wout_data[4])
  );

  // route the lane chains out and tie off the top's own
  assign scan_out = {3'd0, lane_scan_out};

  // warped-out port
  aw_egress u_egress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_wout_valid (lane_wout_valid[4]),
    .lane_wout_sof   (lane_wout_sof[4]),
    .lane_wout_data  (lane_wout_data[4]),
    .wout_valid      (wout_valid),
    .wout_sof        (wout_sof),
    .wout_data       (wout_data)
  );

  // field admission and coefficient broadcast
  aw_field_seq u_field_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (test_enable),
    .fit_done          (fit_done),
    .fit_slot          (fit_slot),
    .settings_write    (settings_write),
    .settings_slot     (settings_slot),
    .field_admit       (field_admit),
    .in_field          (in_field),
    .next_prepared     (next_prepared),
    .next_rows         (next_rows),
    .coef_read_request (sequence_coef_read),
    .coef_read_address (sequence_coef_address),
    .coef_read_grant   (sequence_coef_grant),
    .coef_read_q       (coef_read_q),
    .coef_valid        (coef_valid),
    .coef_index        (coef_index),
    .coef_data         (coef_data),
    .slot_fit          (slot_fit),
    .slot_settings     (slot_settings),
    .field_count       (field_count),
    .next_slot         (next_slot),
    .field_waiting     (field_waiting)
  );

  // mark port and fit
  aw_mark_port u_mark_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .lanes_running      (lanes_running),
    .mark_valid         (mark_valid),
    .mark_last          (mark_last),
    .mark_data          (mark_data),
    .mark_ready         (mark_ready),
    .fit_read_ahead     (fit_read_ahead),
    .set_freed          (set_freed),
    .mark_write         (mark_write),
    .mark_write_address (mark_write_address),
    .mark_write_data    (mark_write_data),
    .fit_ring           (fit_ring),
    .fit_count          (fit_count),
    .sets_waiting       (sets_waiting),
    .set_ready          (set_ready)
  );

  aw_fit u_fit (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .set_ready           (set_ready),
    .fit_count           (fit_count),
    .fit_ring            (fit_ring),
    .slot_fit            (slot_fit),
    .read_ahead          (fit_read_ahead),
    .set_freed           (set_freed),
    .mark_read           (fit_mark_read),
    .mark_read_address   (fit_mark_address),
    .weight_read         (fit_weight_read),
    .weight_read_address (fit_weight_address),
    .mark_read_q         (mark_read_q),
    .weight_read_q       (weight_read_q),
    .scale_shift_x       (scale_shift_x),
    .scale_shift_y       (scale_shift_y),
    .coef_write          (fit_coef_write),
    .coef_write_address  (fit_coef_address),
    .coef_write_data     (fit_coef_data),
    .fit_done            (fit_done),
    .fit_slot            (fit_slot),
    .busy                (fit_busy)
  );

  // APB bridge and registers
  aw_apb_if u_apb_if (
    .apb_clk            (apb_clk),
    .apb_rst_n          (apb_sync_rst_n),
    .core_rst_n         (core_copy_rst_n),
    .test_enable        (test_enable),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (bus_request),
    .request_address    (bus_address),
    .request_write_data (bus_write_data),
    .request_strobe     (bus_strobe),
    .request_write      (bus_write),
    .acknowledge        (bus_acknowledge),
    .response_read_data (bus_read_data),
    .response_error     (bus_error)
  );

  aw_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (test_enable),
    .request            (bus_request),
    .request_address    (bus_address),
    .request_write_data (bus_write_data),
    .request_strobe     (bus_strobe),
    .request_write      (bus_write),
    .acknowledge        (bus_acknowledge),
    .response_read_data (bus_read_data),
    .response_error     (bus_error),
    .mark_request       (apb_mark_request),
    .weight_request     (apb_weight_request),
    .coef_request       (apb_coef_request),
    .mark_grant         (apb_mark_grant),
    .weight_grant       (apb_weight_grant),
    .coef_grant         (apb_coef_grant),
    .memory_write       (apb_memory_write),
    .memory_address     (apb_memory_address),
    .memory_write_data  (apb_memory_write_data),
    .memory_write_mask  (apb_memory_write_mask),
    .mark_read_q        (mark_read_q),
    .weight_read_q      (weight_read_q),
    .coef_read_q        (coef_read_q),
    .sets_waiting       (sets_waiting),
    .next_slot          (next_slot),
    .fit_busy           (fit_busy),
    .field_waiting      (field_waiting),
    .slot_fit           (slot_fit),
    .slot_settings      (slot_settings),
    .field_count        (field_count),
    .sof_error          (sof_error),
    .settings_write     (settings_write),
    .settings_slot      (settings_slot),
    .scale_shift_x      (scale_shift_x),
    .scale_shift_y      (scale_shift_y)
  );

  // mark memory: fit, then mark port, then APB
  assign apb_mark_grant = apb_mark_request & ~fit_mark_read & ~mark_write;
  assign mark_memory_enable = fit_mark_read | mark_write | apb_mark_request;
  assign mark_memory_write = ~fit_mark_read & (mark_write | apb_memory_write);
  assign mark_memory_address = fit_mark_read ? fit_mark_address : (mark_write ? mark_write_address : apb_memory_address[7:0]);
  assign mark_memory_write_data = mark_write ? mark_write_data : apb_memory_write_data[31:0];
  assign mark_memory_write_mask = mark_write ? '1 : apb_memory_write_mask[31:0];

  aw_sram_1p_256x32 u_mark_mem (
    .clk        (clk),
    .enable     (mark_memory_enable),
    .write      (mark_memory_write),
    .address    (mark_memory_address),
    .write_data (mark_memory_write_data),
    .write_mask (mark_memory_write_mask),
    .read_data  (mark_memory_read_data)
  );

  // weight memory: fit, then APB
  assign apb_weight_grant = apb_weight_request & ~fit_weight_read;
  assign weight_memory_enable = fit_weight_read | apb_weight_request;
  assign weight_memory_write = ~fit_weight_read & apb_memory_write;
  assign weight_memory_address = fit_weight_read ? fit_weight_address : apb_memory_address[7:0];

  aw_sram_1p_256x32 u_weight_mem (
    .clk        (clk),
    .enable     (weight_memory_enable),
    .write      (weight_memory_write),
    .address    (weight_memory_address),
    .write_data (apb_memory_write_data[31:0]),
    .write_mask (apb_memory_write_mask[31:0]),
    .read_data  (weight_memory_read_data)
  );

  // coefficient memory: fit, then broadcast, then APB
  assign sequence_coef_grant = sequence_coef_read & ~fit_coef_write;
  assign apb_coef_grant = apb_coef_request & ~fit_coef_write & ~sequence_coef_read;
  assign coef_memory_enable = fit_coef_write | sequence_coef_read | apb_coef_request;
  assign coef_memory_write = fit_coef_write | (~sequence_coef_read & apb_memory_write);
  assign coef_memory_address = fit_coef_write ? fit_coef_address : (sequence_coef_read ? sequence_coef_address : apb_memory_address);
  assign coef_memory_write_data = fit_coef_write ? fit_coef_data : apb_memory_write_data;
  assign coef_memory_write_mask = fit_coef_write ? '1 : apb_memory_write_mask;

  aw_sram_1p_512x64 u_coef_mem (
    .clk        (clk),
    .enable     (coef_memory_enable),
    .write      (coef_memory_write),
    .address    (coef_memory_address),
    .write_data (coef_memory_write_data),
    .write_mask (coef_memory_write_mask),
    .read_data  (coef_memory_read_data)
  );

  // Register every read straight from the memory pins, because the
  // 512x64's clock to output leaves about 1 ns of the cycle.
  always_ff @(posedge clk) begin
    mark_read_q <= mark_memory_read_data;
    weight_read_q <= weight_memory_read_data;
    coef_read_q <= coef_memory_read_data;
  end

endmodule
