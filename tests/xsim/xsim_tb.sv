// Four-state simulation of the top level
`timescale 1ns / 1ps

module xsim_tb;

  localparam real CLK_PERIOD_NS = 8.33;
  localparam real APB_PERIOD_NS = 20.0;
  localparam int FIELD_ROWS = 14;
  localparam int ROW_BEATS = 64;
  localparam int FIT_WEIGHTS = 160;
  localparam int REPORTED = 10;
  localparam int WATCHDOG_CYCLES = 40000;

  localparam logic [12:0] ID_ADDRESS = 13'h0000;
  localparam logic [12:0] STATUS_ADDRESS = 13'h0004;
  localparam logic [12:0] ERROR_ADDRESS = 13'h0008;
  localparam logic [12:0] SLOT_FIT_ADDRESS = 13'h000C;
  localparam logic [12:0] SLOT_SETTINGS_ADDRESS = 13'h0010;
  localparam logic [12:0] FIELD_COUNT_ADDRESS = 13'h0014;
  localparam logic [12:0] SCALE_BASE = 13'h0040;
  localparam logic [12:0] MARK_BASE = 13'h0400;
  localparam logic [12:0] WEIGHT_BASE = 13'h0800;
  localparam logic [12:0] COEF_BASE = 13'h1000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic rin_valid = 1'b0;
  logic rin_sof = 1'b0;
  logic [63:0] rin_data = '0;
  wire rin_ready;
  wire wout_valid;
  wire wout_sof;
  wire [63:0] wout_data;
  logic mark_valid = 1'b0;
  logic mark_last = 1'b0;
  logic [31:0] mark_data = '0;
  wire mark_ready;
  logic apb_clk = 1'b0;
  logic apb_rst_n = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [10:0] scan_in = '0;
  wire [10:0] scan_out;

  aw_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rin_valid   (rin_valid),
    .rin_sof     (rin_sof),
    .rin_data    (rin_data),
    .rin_ready   (rin_ready),
    .wout_valid  (wout_valid),
    .wout_sof    (wout_sof),
    .wout_data   (wout_data),
    .mark_valid  (mark_valid),
    .mark_last   (mark_last),
    .mark_data   (mark_data),
    .mark_ready  (mark_ready),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Start apb_clk off the core clock's edges, as the clocks are asynchronous.
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #3.1;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_clk = ~apb_clk;
    end
  end

  int core_cycle = 0;
  int apb_cycle = 0;
  int core_unknown = 0;
  int apb_unknown = 0;
  int early_unknown = 0;
  int warped_beats = 0;
  int warped_unknown = 0;
  int refused = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge apb_clk) begin
    apb_cycle <= apb_cycle + 1;
  end

  function automatic void progress(string message);
    $display("[clk %0d, apb_clk %0d] %s", core_cycle, apb_cycle, message);
    $fflush();
  endfunction

  // Icarus 13 gives a stale $isunknown on a concatenation in a task, so reduce with XOR instead.
  function automatic bit unknown(logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic void report_unknown(string name, string value, string clock_name, int cycle);
    $display("UNKNOWN %s = %s at %s cycle %0d (%0t)", name, value, clock_name, cycle, $realtime);
  endfunction

  // Check the clk outputs on both edges once the core reset has acted.
  task automatic check_core(string edge_name);
    if (!core_checked && unknown({rin_ready, mark_ready, wout_valid, wout_sof, scan_out})) begin
      early_unknown++;
    end
    if (core_checked && unknown({rin_ready, mark_ready, wout_valid, wout_sof, scan_out})) begin
      core_unknown++;
      if (core_unknown + apb_unknown <= REPORTED) begin
        if (unknown(rin_ready)) report_unknown("rin_ready", $sformatf("%b", rin_ready), edge_name, core_cycle);
        if (unknown(mark_ready)) report_unknown("mark_ready", $sformatf("%b", mark_ready), edge_name, core_cycle);
        if (unknown(wout_valid)) report_unknown("wout_valid", $sformatf("%b", wout_valid), edge_name, core_cycle);
        if (unknown(wout_sof)) report_unknown("wout_sof", $sformatf("%b", wout_sof), edge_name, core_cycle);
        if (unknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out), edge_name, core_cycle);
      end
    end
  endtask

  task automatic check_apb(string edge_name);
    if (apb_checked && unknown({apb_pready, apb_pslverr})) begin
      apb_unknown++;
      if (core_unknown + apb_unknown <= REPORTED) begin
        if (unknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready), edge_name, apb_cycle);
        if (unknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr), edge_name, apb_cycle);
      end
    end
  endtask

  always @(posedge clk) check_core("clk rising");
  always @(negedge clk) check_core("clk falling");
  always @(posedge apb_clk) check_apb("apb_clk rising");
  always @(negedge apb_clk) check_apb("apb_clk falling");

  // count warped beats, and those with unknown data
  always @(posedge clk) begin
    if (wout_valid === 1'b1) begin
      warped_beats <= warped_beats + 1;
      if (unknown(wout_data)) begin
        warped_unknown <= warped_unknown + 1;
      end
    end
  end

  always @(posedge clk) begin
    if (core_cycle > WATCHDOG_CYCLES) begin
      $display("XSIM FAIL: still running after %0d clk cycles, with %0d unknown clk-side and %0d apb-side samples",
               WATCHDOG_CYCLES, core_unknown, apb_unknown);
      $finish;
    end
  end

  // APB access, driven after apb_clk rises
  task automatic apb_access(input bit write, input logic [12:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    apb_pstrb = write ? strobe : 4'b0000;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (error) begin
      refused++;
    end
  endtask

  task automatic apb_write(input logic [12:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, 4'b1111, unused, error);
    if (error) begin
      progress($sformatf("APB write of %h to %h refused", data, address));
    end
  endtask

  task automatic apb_read(input logic [12:0] address, input string name);
    logic [31:0] data;
    bit error;
    apb_access(1'b0, address, '0, 4'b0000, data, error);
    if (error) begin
      progress($sformatf("APB read of %s refused", name));
    end else begin
      progress($sformatf("APB read of %s: %h", name, data));
    end
  endtask

  // mark port
  task automatic send_marks(input int count, input bit last);
    for (int mark = 0; mark < count; mark++) begin
      @(posedge clk);
      #1;
      mark_valid = 1'b1;
      mark_last = last && (mark == count - 1);
      mark_data = {16'($urandom_range(0, 63)) - 16'd32, 16'($urandom_range(0, 63)) - 16'd32};
      do begin
        @(posedge clk);
      end while (mark_ready !== 1'b1);
      #1;
      mark_valid = 1'b0;
      mark_last = 1'b0;
    end
  endtask

  // raster in, gap-free while rin_ready allows
  task automatic send_field(input int rows);
    for (int beat = 0; beat < rows * ROW_BEATS; beat++) begin
      #1;
      rin_valid = 1'b1;
      rin_sof = (beat == 0);
      rin_data = {$urandom, $urandom};
      do begin
        @(posedge clk);
      end while (rin_ready !== 1'b1);
    end
    #1;
    rin_valid = 1'b0;
    rin_sof = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin : traffic
    int expected_beats;

    // Start with every register unknown, then assert both resets.
    progress("Registers start unknown; asserting rst_n and apb_rst_n");
    wait_core(3);
    #1;
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    core_checked = 1'b1;
    #1;
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    @(posedge apb_clk);
    apb_checked = 1'b1;
    progress($sformatf("Both resets have acted, after %0d unknown clk-side samples; checking from here", early_unknown));

    // an access refused during the core reset
    #1;
    apb_rst_n = 1'b1;
    apb_read(ID_ADDRESS, "ID in core reset");
    wait_core(10);
    #1;
    rst_n = 1'b1;
    progress("Both resets released");
    wait_core(20);

    // registers and memories
    apb_read(ID_ADDRESS, "ID");
    for (int term = 0; term < 10; term++) begin
      apb_write(SCALE_BASE + 13'(4 * term), 32'h0000_0000);
    end
    for (int word = 0; word < FIT_WEIGHTS; word++) begin
      apb_write(WEIGHT_BASE + 13'(4 * word),
                {16'($urandom_range(0, 255)) - 16'd128, 16'($urandom_range(0, 255)) - 16'd128});
    end
    progress("SCALE registers and 160 weight words written");

    // Write the settings of slots 0 and 1, reserved words and high half first.
    for (int slot = 0; slot < 2; slot++) begin
      for (int word = 11; word < 16; word++) begin
        apb_write(COEF_BASE + 13'(8 * (16 * slot + word)), 32'h0);
        apb_write(COEF_BASE + 13'(8 * (16 * slot + word) + 4), 32'h0);
      end
      apb_write(COEF_BASE + 13'(8 * (16 * slot + 10) + 4), 32'h0);
      apb_write(COEF_BASE + 13'(8 * (16 * slot + 10)), 32'(FIELD_ROWS));
    end
    apb_read(SLOT_SETTINGS_ADDRESS, "SLOT_SETTINGS");

    // a full mark set and a short one
    send_marks(16, 1'b0);
    send_marks(3, 1'b1);
    progress("Mark sets 0 (16 marks) and 1 (3 marks) sent");
    apb_read(STATUS_ADDRESS, "STATUS");
    wait_core(400);
    apb_read(SLOT_FIT_ADDRESS, "SLOT_FIT");
    apb_read(MARK_BASE, "mark word 0");
    apb_read(COEF_BASE, "coefficient word 0, low half");

    // one field of 14 rows while APB reads status
    fork
      send_field(FIELD_ROWS);
      begin
        repeat (4) begin
          apb_read(STATUS_ADDRESS, "STATUS during the field");
        end
      end
    join
    progress($sformatf("Field 0 sent, %0d beats", FIELD_ROWS * ROW_BEATS));
    expected_beats = FIELD_ROWS * ROW_BEATS;
    while (warped_beats < expected_beats && core_cycle < WATCHDOG_CYCLES - 2000) begin
      wait_core(64);
    end
    progress($sformatf("%0d warped beats seen, %0d with unknown data", warped_beats, warped_unknown));
    apb_read(FIELD_COUNT_ADDRESS, "FIELD_COUNT");
    apb_read(ERROR_ADDRESS, "ERROR");

    // APB reset alone, then an access in the first cycle after it
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    @(posedge apb_clk);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    apb_read(ID_ADDRESS, "ID right after the APB reset");
    apb_read(ID_ADDRESS, "ID");
    progress("APB reset alone done");

    // core reset alone, in the middle of a mark set
    fork
      send_marks(8, 1'b1);
      begin
        wait_core(3);
        #1;
        rst_n = 1'b0;
        wait_core(4);
        #1;
        rst_n = 1'b1;
      end
    join
    apb_read(STATUS_ADDRESS, "STATUS after the core reset");
    send_marks(2, 1'b1);
    wait_core(50);
    progress("Core reset alone done");

    // verdict
    progress($sformatf("%0d unknown clk-side samples, %0d unknown apb-side samples, %0d refused APB accesses",
                       core_unknown, apb_unknown, refused));
    if (warped_beats < expected_beats) begin
      $display("XSIM FAIL: %0d warped beats, expected %0d", warped_beats, expected_beats);
    end else if (core_unknown != 0 || apb_unknown != 0) begin
      $display("XSIM FAIL: control outputs unknown after reset");
    end else begin
      $display("XSIM PASS");
    end
    $finish;
  end

endmodule
