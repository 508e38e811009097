// Warper top-level testbench
`timescale 1ns / 1ps

module aw_tb;

  // bench sizes
  localparam int MAX_SETS = 64;
  localparam int MAX_FIELDS = 64;
  localparam int MAX_CASE_BEATS = 65536;
  localparam int MAX_BURSTS = 16384;
  localparam int SCHEDULE_SIZE = 4096;
  localparam int ERROR_LIMIT = 20;

  // warper constants
  localparam int ROW_BEATS = 64;
  localparam int SLOTS = 32;
  localparam int RING_SETS = 16;
  localparam int FIT_WEIGHTS = 160;
  localparam int LATENCY = 847;

  // register map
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
  localparam logic [31:0] ID_VALUE = 32'h4157_0001;
  localparam logic [31:0] STATUS_MASK = 32'h0003_1F1F;
  localparam logic [31:0] SCALE_MASK = 32'h000F_000F;
  localparam logic [31:0] ERROR_ROWS = 32'h0000_0001;
  localparam logic [31:0] ERROR_SOF = 32'h0000_0002;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic apb_rst_n = 1'b0;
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
    .clk(clk),
    .rst_n(rst_n),
    .rin_valid(rin_valid),
    .rin_sof(rin_sof),
    .rin_data(rin_data),
    .rin_ready(rin_ready),
    .wout_valid(wout_valid),
    .wout_sof(wout_sof),
    .wout_data(wout_data),
    .mark_valid(mark_valid),
    .mark_last(mark_last),
    .mark_data(mark_data),
    .mark_ready(mark_ready),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 8.33;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start apb_clk off the core clock's edges so that the two rarely coincide.
  localparam real APB_HALF_PERIOD = 10.0;

  initial begin : apb_clock
    #3.1;
    forever begin
      #APB_HALF_PERIOD;
      apb_clk = ~apb_clk;
    end
  end

  int core_cycle = 0;
  localparam int WATCHDOG_CYCLES = 80000;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // reporting
  int error_count = 0;

  // Other processes can still run in the time step of $finish, so nothing is printed after the verdict.
  bit stopping = 1'b0;

  function automatic void stop_run();
    if (!stopping) begin
      stopping = 1'b1;
      $display("[%0d] %0d mismatches", core_cycle, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (!stopping) begin
      $display("[%0d] MISMATCH %s", core_cycle, message);
    end
  endfunction

  function automatic void abort(string message);
    fail(message);
    stop_run();
  endfunction

  function automatic void phase(string message);
    if (!stopping) begin
      $display("[%0d] %s", core_cycle, message);
    end
  endfunction

  always @(posedge clk) begin
    if (error_count >= ERROR_LIMIT) begin
      stop_run();
    end
    if (core_cycle > WATCHDOG_CYCLES) begin
      abort($sformatf("watchdog: the run is still going after %0d cycles", WATCHDOG_CYCLES));
    end
  end

  // A stopped core clock ends the run as well.
  initial begin : time_watchdog
    #(WATCHDOG_CYCLES * 20.0);
    abort("watchdog: the core clock has stopped");
  end

  // random numbers, one generator a process
  int unsigned stream_random = 32'h1;
  int unsigned mark_random = 32'h2;
  int unsigned apb_random = 32'h3;
  int unsigned test_random = 32'h4;

  function automatic int unsigned step_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(step_random(test_random) % (high - low + 1));
  endfunction

  // case data
  logic [31:0] header [0:3];
  logic [31:0] weight_image [0:255];
  logic [31:0] mark_image [0:MAX_SETS*16-1];
  logic [31:0] set_image [0:MAX_SETS-1];
  logic [31:0] coef_image [0:MAX_SETS*20-1];
  logic [63:0] raster [0:MAX_CASE_BEATS-1];
  logic [63:0] warped [0:MAX_CASE_BEATS-1];
  int case_fields = 0;
  int case_sets = 0;
  int case_beats = 0;
  int case_flags = 0;
  int case_rows [0:MAX_FIELDS-1];
  int case_begin [0:MAX_FIELDS];

  // A marker in the last entry that a file must fill shows a missing or short file, which
  // $readmemh only warns about.
  localparam logic [31:0] WORD_MARKER = 32'hDEAD_BEEF;
  localparam logic [63:0] BEAT_MARKER = 64'hDEAD_BEEF_0BAD_F00D;

  task automatic load_case(input string name);
    string folder;
    int rows;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 4; i++) begin
      header[i] = '1;
    end
    $readmemh({folder, "header.hex"}, header);
    if (header[3] == '1) begin
      abort($sformatf("cannot read %sheader.hex", folder));
      return;
    end
    case_fields = int'(header[0]);
    case_sets = int'(header[1]);
    case_beats = int'(header[2]);
    case_flags = int'(header[3]);
    if (case_fields < 1 || case_fields > MAX_FIELDS || case_sets < case_fields || case_sets > MAX_SETS
        || case_beats < 1 || case_beats > MAX_CASE_BEATS) begin
      abort($sformatf("case %s: %0d fields, %0d sets and %0d beats are outside the bench's range", name, case_fields,
                      case_sets, case_beats));
      return;
    end

    // load the other files
    weight_image[255] = WORD_MARKER;
    mark_image[case_sets * 16 - 1] = WORD_MARKER;
    set_image[case_sets - 1] = WORD_MARKER;
    coef_image[case_sets * 20 - 1] = WORD_MARKER;
    raster[case_beats - 1] = BEAT_MARKER;
    warped[case_beats - 1] = BEAT_MARKER;
    $readmemh({folder, "weights.hex"}, weight_image);
    $readmemh({folder, "marks.hex"}, mark_image, 0, case_sets * 16 - 1);
    $readmemh({folder, "sets.hex"}, set_image, 0, case_sets - 1);
    $readmemh({folder, "coefs.hex"}, coef_image, 0, case_sets * 20 - 1);
    $readmemh({folder, "raster.hex"}, raster, 0, case_beats - 1);
    $readmemh({folder, "warped.hex"}, warped, 0, case_beats - 1);
    if (weight_image[255] == WORD_MARKER || mark_image[case_sets * 16 - 1] == WORD_MARKER
        || set_image[case_sets - 1] == WORD_MARKER || coef_image[case_sets * 20 - 1] == WORD_MARKER
        || raster[case_beats - 1] == BEAT_MARKER || warped[case_beats - 1] == BEAT_MARKER) begin
      abort($sformatf("case %s: a file in %s is missing or short", name, folder));
      return;
    end

    // check the row counts against the beat count
    case_begin[0] = 0;
    for (int f = 0; f < case_fields; f++) begin
      rows = int'(set_image[f][12:0]);
      if (rows < 14 || rows > 4096) begin
        abort($sformatf("case %s: field %0d has %0d rows", name, f, rows));
        return;
      end
      case_rows[f] = rows;
      case_begin[f + 1] = case_begin[f] + rows * ROW_BEATS;
    end
    if (case_begin[case_fields] != case_beats) begin
      abort($sformatf("case %s: the row counts give %0d beats, the header %0d", name, case_begin[case_fields],
                      case_beats));
    end
    phase($sformatf("case %s: %0d fields, %0d mark sets, %0d beats, flags %0h", name, case_fields, case_sets,
                    case_beats, case_flags));
  endtask

  // play list: the fields and mark sets in the order the bench sends them
  int play_fields = 0;
  int play_beats = 0;
  int play_case_field [0:MAX_FIELDS-1];
  int play_begin [0:MAX_FIELDS];
  int play_first = 0;

  // A field's output depends only on its own rows, row count and coefficients, so a case whose
  // mark sets match its fields one to one can be played more than once.
  function automatic void build_play(int first, int count);
    if (count > MAX_FIELDS || (first + count > case_fields && case_sets != case_fields)) begin
      abort($sformatf("cannot play %0d fields from field %0d of the case", count, first));
    end
    play_fields = count;
    play_begin[0] = 0;
    for (int f = 0; f < count; f++) begin
      play_case_field[f] = (first + f) % case_fields;
      play_begin[f + 1] = play_begin[f] + case_rows[play_case_field[f]] * ROW_BEATS;
    end
    play_first = first;
    play_beats = play_begin[count];
    if (play_beats > MAX_BURSTS * 16) begin
      abort("the play list is longer than the bench holds");
    end
  endfunction

  function automatic int play_set(int set);
    return (play_first + set) % case_sets;
  endfunction

  function automatic int set_marks(int set);
    return int'(set_image[play_set(set)][20:16]);
  endfunction

  function automatic int set_rows(int set);
    return int'(set_image[play_set(set)][12:0]);
  endfunction

  function automatic int field_rows(int field);
    if (field >= play_fields) begin
      return ROW_BEATS;
    end
    return case_rows[play_case_field[field]];
  endfunction

  function automatic string beat_name(int index);
    int field;
    int offset;
    field = 0;
    while (field + 1 < play_fields && index >= play_begin[field + 1]) begin
      field++;
    end
    offset = index - play_begin[field];
    return $sformatf("field %0d row %0d beat %0d (lane %0d)", field, offset / ROW_BEATS, offset % ROW_BEATS,
                     (offset % ROW_BEATS) / 16);
  endfunction

  // Inputs for the next cycle are staged and applied at the falling edge, away from the edge at
  // which the design samples them.
  logic next_rst_n = 1'b0;
  logic next_rin_valid = 1'b0;
  logic next_rin_sof = 1'b0;
  logic [63:0] next_rin_data = '0;
  logic next_mark_valid = 1'b0;
  logic next_mark_last = 1'b0;
  logic [31:0] next_mark_data = '0;
  logic next_apb_rst_n = 1'b0;

  always @(negedge clk) begin
    rst_n = next_rst_n;
    rin_valid = next_rin_valid;
    rin_sof = next_rin_sof;
    rin_data = next_rin_data;
    mark_valid = next_mark_valid;
    mark_last = next_mark_last;
    mark_data = next_mark_data;
  end

  // raster stream controls, changed by the test between clock edges
  bit checks_on = 1'b0;
  bit stream_enable = 1'b0;
  int stream_beat_limit = 1 << 30;
  int bubble_permille = 0;
  bit last_row_pauses = 1'b0;
  int row_pause_length = 0;
  int sof_flip_first = -1;
  int sof_flip_second = -1;
  int pause_beat [0:MAX_FIELDS-1];
  int pause_length [0:MAX_FIELDS-1];

  // raster stream state
  int offer_index = 0;
  int offer_field = 0;
  int offer_row = 0;
  int offer_beat = 0;
  int pause_left = 0;
  int pause_field = -1;
  int pause_index = -1;
  int fields_admitted = 0;
  int transfers = 0;
  int idle_cycles = 0;
  int virtual_field = -1;
  int virtual_start = 0;
  bit stream_cleared = 1'b0;
  logic [SLOTS-1:0] settings_armed = '0;
  logic [1:0] core_reset_history = 2'b00;

  // The core is taken as running at an edge only if rst_n has not fallen since the edge before,
  // so that a pulse between two edges counts as a reset.
  bit core_running = 1'b0;
  bit core_reset_pulse = 1'b0;
  realtime clk_rise_time = 0.0;

  // expected warped beats by cycle, and the trigger cycle of every burst
  int schedule [0:SCHEDULE_SIZE-1];
  int burst_trigger [0:MAX_BURSTS-1];
  int beats_seen = 0;
  int seen_field = 0;
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int bursts_measured = 0;

  // mark stream controls and state
  bit mark_enable = 1'b0;
  int mark_limit = 0;
  int mark_gap_permille = 0;
  bit mark_hold_expected = 1'b0;
  int mark_quiet_from = -1;
  int mark_quiet_to = -1;
  int mark_set = 0;
  int mark_word = 0;
  int sets_completed = 0;
  int set_done_cycle = 0;

  // memory contents the bench knows
  logic [31:0] mark_shadow [0:255];
  bit mark_known [0:255];
  logic [31:0] weight_shadow [0:255];
  bit weight_known [0:255];
  logic [31:0] coef_shadow [0:1023];
  bit coef_known [0:1023];
  logic [31:0] error_expected = '0;

  function automatic bit first_beat_allowed(int field);
    if (field >= MAX_SETS) begin
      return 1'b0;
    end
    return sets_completed > field && settings_armed[field % SLOTS];
  endfunction

  // Beat 16k+16 triggers lanes 0 to 2, and beat 63 lane 3, which waits one cycle in place of its halo.
  function automatic int trigger_lane(int beat);
    if (beat == 16 || beat == 32 || beat == 48) begin
      return beat / 16 - 1;
    end
    if (beat == ROW_BEATS - 1) begin
      return 3;
    end
    return -1;
  endfunction

  function automatic void schedule_burst(int field, int row, int lane, int trigger);
    int first;
    int start;
    int slot;
    bit collision;
    first = play_begin[field] + row * ROW_BEATS + lane * 16;
    start = trigger + (lane == 3 ? 64 : 63);
    burst_trigger[first / 16] = trigger;
    collision = 1'b0;
    for (int j = 0; j < 16; j++) begin
      slot = (start + j) % SCHEDULE_SIZE;
      collision = collision || schedule[slot] != 0;
      schedule[slot] = first + j + 1;
    end
    if (collision) begin
      fail($sformatf("bench: %s is due in a cycle that another burst holds", beat_name(first)));
    end
  endfunction

  function automatic void restart_stream();
    offer_index = 0;
    offer_field = 0;
    offer_row = 0;
    offer_beat = 0;
    pause_left = 0;
    pause_field = -1;
    pause_index = -1;
    virtual_field = -1;
    fields_admitted = 0;
    beats_seen = 0;
    seen_field = 0;
    settings_armed = '0;
    error_expected = '0;
    for (int i = 0; i < SCHEDULE_SIZE; i++) begin
      schedule[i] = 0;
    end
    for (int b = 0; b < MAX_BURSTS; b++) begin
      burst_trigger[b] = -1;
    end
  endfunction

  // Trigger the last 12 rows of a field from virtual beats, one a cycle after its last beat.
  function automatic void step_virtual();
    int beat;
    int lane;
    if (virtual_field < 0) begin
      return;
    end
    beat = core_cycle - virtual_start;
    if (beat >= 12 * ROW_BEATS) begin
      virtual_field = -1;
      return;
    end
    lane = trigger_lane(beat % ROW_BEATS);
    if (lane >= 0) begin
      schedule_burst(virtual_field, field_rows(virtual_field) - 12 + beat / ROW_BEATS, lane, core_cycle);
    end
  endfunction

  function automatic void take_transfer();
    int rows;
    int lane;
    rows = field_rows(offer_field);
    if (offer_index >= play_beats) begin
      fail("bench: a beat was taken past the end of the play list");
      return;
    end

    // admit a field
    if (offer_row == 0 && offer_beat == 0) begin
      if (!first_beat_allowed(offer_field)) begin
        fail($sformatf("field %0d's first beat was taken before its mark set and row count were given", offer_field));
      end
      settings_armed[offer_field % SLOTS] = 1'b0;
      fields_admitted++;
    end
    transfers++;

    // trigger output row offer_row - 12
    lane = trigger_lane(offer_beat);
    if (offer_row >= 12 && lane >= 0) begin
      schedule_burst(offer_field, offer_row - 12, lane, core_cycle);
    end
    if (offer_row == rows - 1 && offer_beat == ROW_BEATS - 1) begin
      virtual_field = offer_field;
      virtual_start = core_cycle + 1;
    end

    // step to the next beat
    offer_index++;
    offer_beat++;
    if (offer_beat == ROW_BEATS) begin
      offer_beat = 0;
      offer_row++;
      if (offer_row == rows) begin
        offer_row = 0;
        offer_field++;
      end
    end
  endfunction

  function automatic void measure_latency(int index);
    int burst;
    int lane;
    int latency;
    burst = index / 16;
    lane = burst % 4;
    if (burst_trigger[burst] < 0) begin
      fail($sformatf("%s left warped out before its trigger", beat_name(index)));
      return;
    end
    latency = core_cycle - burst_trigger[burst] + (lane == 3 ? 783 : 784);
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
    bursts_measured++;
    if (latency != LATENCY) begin
      fail($sformatf("%s: latency %0d cycles, expected %0d", beat_name(index), latency, LATENCY));
    end
  endfunction

  function automatic string pixel_difference(logic [63:0] seen, logic [63:0] expected);
    for (int i = 0; i < 16; i++) begin
      if (seen[4*i +: 4] !== expected[4*i +: 4]) begin
        return $sformatf("pixel %0d is %0d, expected %0d", i, seen[4*i +: 4], expected[4*i +: 4]);
      end
    end
    return "";
  endfunction

  function automatic void take_warped();
    int index;
    int offset;
    int case_index;
    index = beats_seen;
    beats_seen++;
    if (first_out_cycle < 0) begin
      first_out_cycle = core_cycle;
    end
    last_out_cycle = core_cycle;
    if (index >= play_beats) begin
      return;
    end
    while (seen_field + 1 < play_fields && index >= play_begin[seen_field + 1]) begin
      seen_field++;
    end
    offset = index - play_begin[seen_field];
    case_index = case_begin[play_case_field[seen_field]] + offset;
    if (wout_data !== warped[case_index]) begin
      fail($sformatf("%s: wout_data %h, expected %h, %s", beat_name(index), wout_data, warped[case_index],
                     pixel_difference(wout_data, warped[case_index])));
    end
    if (wout_sof !== (offset == 0)) begin
      fail($sformatf("%s: wout_sof %b", beat_name(index), wout_sof));
    end
    if (index % 16 == 0) begin
      measure_latency(index);
    end
  endfunction

  // A beat is due exactly when the schedule says, and no other warped beat appears.
  function automatic void check_warped();
    int entry;
    entry = schedule[core_cycle % SCHEDULE_SIZE];
    if (entry != 0 && wout_valid !== 1'b1) begin
      fail($sformatf("wout_valid %b, expected %s", wout_valid, beat_name(entry - 1)));
    end
    if (entry == 0 && wout_valid !== 1'b0) begin
      fail($sformatf("wout_valid %b with no beat due (%0d beats seen)", wout_valid, beats_seen));
    end
    if (wout_valid === 1'b1) begin
      take_warped();
    end else if (wout_sof !== 1'b0) begin
      fail($sformatf("wout_sof %b without a warped beat", wout_sof));
    end
  endfunction

  // Beats within a field never wait, and a field's first beat waits for its mark set and row count.
  function automatic void check_rin_ready(bit window);
    if (window) begin
      if (rin_ready !== 1'b0) begin
        fail($sformatf("rin_ready %b during the core reset", rin_ready));
      end
    end else if (offer_row != 0 || offer_beat != 0) begin
      if (rin_ready !== 1'b1) begin
        fail($sformatf("rin_ready %b inside field %0d at row %0d beat %0d", rin_ready, offer_field, offer_row,
                       offer_beat));
      end
    end else if (!first_beat_allowed(offer_field)) begin
      if (rin_ready !== 1'b0) begin
        fail($sformatf("rin_ready %b at field %0d's first beat before its mark set and row count were given",
                       rin_ready, offer_field));
      end
    end
  endfunction

  function automatic void drive_raster(bit taken);
    bit offer;
    int rows;
    int case_index;

    // keep an offered beat until it is taken
    if (rin_valid && !taken && core_running) begin
      return;
    end

    offer = stream_enable && offer_index < play_beats && offer_index < stream_beat_limit;
    rows = field_rows(offer_field);
    if (offer && core_running) begin
      if (pause_left > 0) begin
        pause_left--;
        offer = 1'b0;
      end else if (last_row_pauses && offer_field != pause_field && offer_row == rows - 1
                   && offer_beat == pause_beat[offer_field]) begin
        pause_field = offer_field;
        pause_left = pause_length[offer_field] - 1;
        offer = 1'b0;
      end else if (row_pause_length > 0 && offer_index != pause_index && offer_row % 3 == 1
                   && (offer_beat == 33 || offer_beat == 49)) begin
        pause_index = offer_index;
        pause_left = row_pause_length - 1;
        offer = 1'b0;
      end else if (bubble_permille > 0 && int'(step_random(stream_random) % 1000) < bubble_permille) begin
        offer = 1'b0;
      end
    end

    if (offer) begin
      case_index = case_begin[play_case_field[offer_field]] + offer_row * ROW_BEATS + offer_beat;
      next_rin_valid = 1'b1;
      next_rin_data = raster[case_index];
      next_rin_sof = (offer_row == 0 && offer_beat == 0) ^ (offer_index == sof_flip_first
                                                              || offer_index == sof_flip_second);
    end else begin
      next_rin_valid = 1'b0;
      next_rin_data = {step_random(stream_random), step_random(stream_random)};
      next_rin_sof = step_random(stream_random) % 2 == 1;
    end
  endfunction

  function automatic void raster_edge();
    bit skip;
    bit window;
    bit taken;
    skip = !core_running && core_reset_history[0];
    window = !core_reset_history[0] || !core_reset_history[1];
    taken = 1'b0;

    if (checks_on && !skip) begin
      check_warped();
      check_rin_ready(window);
    end
    schedule[core_cycle % SCHEDULE_SIZE] = 0;

    if (!core_running) begin
      if (!stream_cleared) begin
        restart_stream();
      end
      stream_cleared = 1'b1;
    end else begin
      stream_cleared = 1'b0;
      step_virtual();
      if (rin_valid && rin_ready) begin
        taken = 1'b1;
        take_transfer();
      end else if (stream_enable && offer_index < play_beats) begin
        idle_cycles++;
      end
    end

    drive_raster(taken);
  endfunction

  function automatic void drive_mark(bit taken);
    bit offer;
    int source;
    int count;
    if (mark_valid && !taken && core_running) begin
      return;
    end
    offer = mark_enable && mark_set < mark_limit && mark_set < MAX_SETS;
    if (offer && core_running && mark_gap_permille > 0 && int'(step_random(mark_random) % 1000) < mark_gap_permille) begin
      offer = 1'b0;
    end
    if (offer) begin
      source = play_set(mark_set);
      count = set_marks(mark_set);

      // A set of 16 ends at its 16th word, so only even sets also mark it as the last.
      next_mark_valid = 1'b1;
      next_mark_data = mark_image[16 * source + mark_word];
      next_mark_last = mark_word == count - 1 && (count < 16 || mark_set % 2 == 0);
    end else begin
      next_mark_valid = 1'b0;
      next_mark_data = step_random(mark_random);
      next_mark_last = step_random(mark_random) % 2 == 1;
    end
  endfunction

  function automatic void mark_edge();
    bit skip;
    bit window;
    bit taken;
    int position;
    skip = !core_running && core_reset_history[0];
    window = !core_reset_history[0] || !core_reset_history[1];
    taken = mark_valid && mark_ready && core_running;

    if (checks_on && !skip) begin
      if (window && mark_ready !== 1'b0) begin
        fail($sformatf("mark_ready %b during the core reset", mark_ready));
      end else if (!window && mark_hold_expected && mark_ready !== 1'b0) begin
        fail($sformatf("mark_ready %b while 16 complete sets wait for the fit", mark_ready));
      end else if (core_cycle >= mark_quiet_from && core_cycle <= mark_quiet_to && mark_ready !== 1'b0) begin
        fail($sformatf("mark_ready %b while the fit reads its marks", mark_ready));
      end
    end

    if (!core_running) begin
      mark_set = 0;
      mark_word = 0;
      sets_completed = 0;
    end else if (taken) begin
      position = 16 * (mark_set % RING_SETS) + mark_word;
      mark_shadow[position] = mark_data;
      mark_known[position] = 1'b1;
      mark_word++;
      if (mark_word == set_marks(mark_set) || mark_word == 16) begin
        mark_set++;
        mark_word = 0;
        sets_completed++;
        set_done_cycle = core_cycle;
      end
    end

    drive_mark(taken);
  endfunction

  // The core reset asserts asynchronously, so the port registers clear before the next edge.
  always @(negedge rst_n) begin : reset_outputs
    #0.5;
    if (checks_on && !rst_n) begin
      if (rin_ready !== 1'b0 || mark_ready !== 1'b0 || wout_valid !== 1'b0 || wout_sof !== 1'b0) begin
        fail($sformatf("rin_ready %b mark_ready %b wout_valid %b wout_sof %b as rst_n falls", rin_ready, mark_ready,
                       wout_valid, wout_sof));
      end
    end
  end

  always @(negedge rst_n) begin : reset_pulse
    core_reset_pulse = 1'b1;
  end

  // raster in, warped out and mark in
  always @(posedge clk) begin : core_streams
    clk_rise_time = $realtime;
    core_running = rst_n && !core_reset_pulse;
    core_reset_pulse = 1'b0;
    raster_edge();
    mark_edge();
    core_reset_history <= {core_reset_history[0], core_running};
  end

  // memory windows
  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void update_shadow(logic [12:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] mask;
    int index;
    mask = strobe_mask(strobe);
    if (address >= MARK_BASE && address < WEIGHT_BASE) begin
      index = int'(address - MARK_BASE) / 4;
      mark_shadow[index] = (mark_shadow[index] & ~mask) | (data & mask);
      mark_known[index] = mark_known[index] || strobe == 4'hF;
    end else if (address >= WEIGHT_BASE && address < WEIGHT_BASE + 13'h0400) begin
      index = int'(address - WEIGHT_BASE) / 4;
      weight_shadow[index] = (weight_shadow[index] & ~mask) | (data & mask);
      weight_known[index] = weight_known[index] || strobe == 4'hF;
    end else if (address >= COEF_BASE) begin
      index = int'(address - COEF_BASE) / 4;
      coef_shadow[index] = (coef_shadow[index] & ~mask) | (data & mask);
      coef_known[index] = coef_known[index] || strobe == 4'hF;
    end
  endfunction

  function automatic bit shadow_known(logic [12:0] address, output logic [31:0] value);
    int index;
    value = '0;
    if (address >= MARK_BASE && address < WEIGHT_BASE) begin
      index = int'(address - MARK_BASE) / 4;
      value = mark_shadow[index];
      return mark_known[index];
    end else if (address >= WEIGHT_BASE && address < WEIGHT_BASE + 13'h0400) begin
      index = int'(address - WEIGHT_BASE) / 4;
      value = weight_shadow[index];
      return weight_known[index];
    end else if (address >= COEF_BASE) begin
      index = int'(address - COEF_BASE) / 4;
      value = coef_shadow[index];
      return coef_known[index];
    end
    return 1'b0;
  endfunction

  // APB master: the test posts one request at a time, the setup phase is driven at the next falling
  // edge of apb_clk, and the response is sampled and checked at rising edges.
  localparam int PLAIN = 0;
  localparam int EXPECT = 1;
  localparam int REFUSED = 2;
  localparam int SHADOW = 3;

  bit apb_checks_on = 1'b0;
  int apb_requested = 0;
  int apb_finished = 0;
  int request_kind = PLAIN;
  bit request_write = 1'b0;
  logic [12:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0] request_strobe = '0;
  logic [31:0] request_expected = '0;
  logic [31:0] request_mask = '0;
  string request_label = "";
  logic [31:0] reply_data = '0;
  bit reply_error = 1'b0;
  bit reply_aborted = 1'b0;
  int apb_phase = 0;
  int apb_waited = 0;
  int apb_accesses = 0;
  int apb_waits = 0;
  int apb_longest = 0;
  int apb_aborted = 0;

  // EXPECT: served, read data as expected under the mask, and a write goes into the bench's image.
  // REFUSED: completes with apb_pslverr. SHADOW: served, read data equal to the bench's image.
  function automatic void check_reply();
    logic [31:0] value;
    string access;
    access = $sformatf("%s of %h", request_write ? "write" : "read", request_address);
    if (reply_aborted) begin
      if (request_kind != PLAIN) begin
        fail($sformatf("%s: %s was cut by an APB reset", request_label, access));
      end
    end else if (request_kind == REFUSED) begin
      if (!reply_error) begin
        fail($sformatf("%s: %s completes without apb_pslverr", request_label, access));
      end
    end else if (request_kind != PLAIN && reply_error) begin
      fail($sformatf("%s: %s gives apb_pslverr", request_label, access));
    end else if (request_kind == EXPECT && request_write) begin
      update_shadow(request_address, request_data, request_strobe);
    end else if (request_kind == EXPECT && ((reply_data ^ request_expected) & request_mask) != 0) begin
      fail($sformatf("%s: %s gives %h, expected %h (mask %h)", request_label, access, reply_data, request_expected,
                     request_mask));
    end else if (request_kind == SHADOW) begin
      if (!shadow_known(request_address, value)) begin
        abort($sformatf("bench: %s reads %h, which the bench has not written", request_label, request_address));
      end
      if (reply_data !== value) begin
        fail($sformatf("%s: %s gives %h, expected %h", request_label, access, reply_data, value));
      end
    end
  endfunction

  function automatic void finish_access(bit aborted);
    reply_aborted = aborted;
    check_reply();
    apb_phase = 0;
    apb_accesses++;
    if (apb_waited > 0) begin
      apb_waits++;
    end
    if (apb_waited > apb_longest) begin
      apb_longest = apb_waited;
    end
    if (aborted) begin
      apb_aborted++;
    end
    apb_finished = apb_requested;
  endfunction

  always @(posedge apb_clk) begin : apb_sample

    // The APB half refuses at once when apb_rst_n falls.
    if (apb_checks_on && !apb_rst_n) begin
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b1) begin
        fail($sformatf("apb_pready %b apb_pslverr %b during the APB reset", apb_pready, apb_pslverr));
      end
    end

    if (apb_phase != 0) begin
      if (!apb_rst_n) begin
        finish_access(1'b1);
      end else if (apb_phase == 1) begin
        apb_phase = 2;
      end else if (apb_pready === 1'b1) begin
        reply_data = apb_prdata;
        reply_error = apb_pslverr;
        finish_access(1'b0);
      end else begin
        apb_waited++;
        if (apb_waited > 5000) begin
          abort($sformatf("APB %s of %h hangs", request_write ? "write" : "read", request_address));
        end
      end
    end
  end

  always @(negedge apb_clk) begin : apb_drive
    apb_rst_n = next_apb_rst_n;
    if (apb_phase == 0 && apb_requested != apb_finished) begin
      apb_phase = 1;
      apb_waited = 0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_data : step_random(apb_random);
      apb_pstrb = request_write ? request_strobe : 4'b0000;
    end else if (apb_phase == 2) begin
      apb_penable = 1'b1;
    end else if (apb_phase == 0) begin

      // idle with junk on the bus
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = step_random(apb_random) % 2 == 1;
      apb_paddr = 13'(step_random(apb_random));
      apb_pwdata = step_random(apb_random);
      apb_pstrb = 4'(step_random(apb_random));
    end
  end

  task automatic apb_access(input int kind, input bit write, input logic [12:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input logic [31:0] expected, input logic [31:0] mask,
                            input string label);
    int ticket;
    request_kind = kind;
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_expected = expected;
    request_mask = mask;
    request_label = label;
    apb_requested++;
    ticket = apb_requested;
    wait (apb_finished == ticket);
  endtask

  task automatic apb_transfer(input bit write, input logic [12:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                              output bit aborted);
    apb_access(PLAIN, write, address, data, strobe, '0, '0, "");
    read_data = reply_data;
    error = reply_error;
    aborted = reply_aborted;
  endtask

  task automatic apb_read(input logic [12:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, 4'b0000, data, error, aborted);
  endtask

  task automatic read_expect(input logic [12:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string label);
    apb_access(EXPECT, 1'b0, address, '0, 4'b0000, expected, mask, label);
  endtask

  task automatic write_expect(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input string label);
    apb_access(EXPECT, 1'b1, address, data, strobe, '0, '0, label);
  endtask

  task automatic read_refused(input logic [12:0] address, input string label);
    apb_access(REFUSED, 1'b0, address, '0, 4'b0000, '0, '0, label);
  endtask

  task automatic write_refused(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input string label);
    apb_access(REFUSED, 1'b1, address, data, strobe, '0, '0, label);
  endtask

  task automatic check_memory(input logic [12:0] address, input string label);
    apb_access(SHADOW, 1'b0, address, '0, 4'b0000, '0, '0, label);
  endtask

  function automatic logic [12:0] mark_address(int position);
    return MARK_BASE + 13'(4 * position);
  endfunction

  function automatic logic [12:0] weight_address(int word);
    return WEIGHT_BASE + 13'(4 * word);
  endfunction

  function automatic logic [12:0] coef_address(int word, bit high);
    return COEF_BASE + 13'(8 * word + (high ? 4 : 0));
  endfunction

  function automatic logic [12:0] settings_address(int slot);
    return coef_address(16 * slot + 10, 1'b0);
  endfunction

  function automatic logic [12:0] scale_address(int term);
    return SCALE_BASE + 13'(4 * term);
  endfunction

  // expected register contents while the core is quiet
  function automatic logic [31:0] expected_slot_fit();
    logic [31:0] mask;
    mask = '0;
    for (int n = 0; n < sets_completed; n++) begin
      if (n >= SLOTS && fields_admitted <= n - SLOTS) begin
        break;
      end
      if (n >= fields_admitted) begin
        mask[n % SLOTS] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic int expected_waiting();
    for (int n = 0; n < sets_completed; n++) begin
      if (n >= SLOTS && fields_admitted <= n - SLOTS) begin
        return sets_completed - n;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] expected_slot_settings();
    return settings_armed;
  endfunction

  function automatic logic [31:0] status_word(int waiting, int slot, bit field_waiting);
    logic [31:0] value;
    value = '0;
    value[4:0] = 5'(waiting);
    value[12:8] = 5'(slot);
    value[17] = field_waiting;
    return value;
  endfunction

  // The next field waits at its boundary unless both its fit and its settings are valid.
  function automatic logic [31:0] expected_status();
    logic [31:0] fit;
    logic [31:0] settings;
    int slot;
    slot = fields_admitted % SLOTS;
    fit = expected_slot_fit();
    settings = expected_slot_settings();
    return status_word(expected_waiting(), slot, !(fit[slot] && settings[slot]));
  endfunction

  task automatic check_quiet_registers(input string label);
    logic [12:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    for (int r = 0; r < 6; r++) begin
      address = 13'(4 * r);
      mask = address == STATUS_ADDRESS ? STATUS_MASK : '1;
      case (address)
        ID_ADDRESS: expected = ID_VALUE;
        STATUS_ADDRESS: expected = expected_status();
        ERROR_ADDRESS: expected = error_expected;
        SLOT_FIT_ADDRESS: expected = expected_slot_fit();
        SLOT_SETTINGS_ADDRESS: expected = expected_slot_settings();
        default: expected = 32'(fields_admitted);
      endcase
      read_expect(address, expected, mask, $sformatf("%s, register %h", label, address));
    end
  endtask

  // waits with a limit
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic await_offer(input int index, input int limit);
    int waited;
    waited = 0;
    while (offer_index < index) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("the raster stream did not reach beat %0d (at %0d)", index, offer_index));
      end
    end
  endtask

  task automatic await_sets(input int count, input int limit);
    int waited;
    waited = 0;
    while (sets_completed < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("mark set %0d was not taken (%0d complete)", count - 1, sets_completed));
      end
    end
  endtask

  task automatic await_admitted(input int count, input int limit);
    int waited;
    waited = 0;
    while (fields_admitted < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("field %0d was not admitted", count - 1));
      end
    end
  endtask

  task automatic await_stream_end();
    int waited;
    waited = 0;
    while (beats_seen < play_beats) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * play_beats + 20000) begin
        abort($sformatf("warped out stopped after %0d of %0d beats", beats_seen, play_beats));
      end
    end

    // watch for stray beats after the last one
    wait_cycles(2 * ROW_BEATS);
    phase($sformatf("%0d warped beats checked, %0d raster beats taken, %0d cycles without a raster transfer", beats_seen,
                    transfers, idle_cycles));
  endtask

  // common steps
  task automatic clear_bench();
    restart_stream();
    for (int i = 0; i < 256; i++) begin
      mark_known[i] = 1'b0;
      weight_known[i] = 1'b0;
      mark_shadow[i] = '0;
      weight_shadow[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      coef_known[i] = 1'b0;
      coef_shadow[i] = '0;
    end
    for (int f = 0; f < MAX_FIELDS; f++) begin
      pause_beat[f] = -1;
      pause_length[f] = 0;
    end
  endtask

  task automatic power_on_reset();
    phase("power-on reset");
    next_rst_n = 1'b0;
    next_apb_rst_n = 1'b0;
    wait_cycles(4);
    checks_on = 1'b1;
    repeat (3) @(posedge apb_clk);
    apb_checks_on = 1'b1;
    @(posedge apb_clk);
    next_apb_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    @(negedge clk);
    next_rst_n = 1'b1;
    wait_cycles(40);
  endtask

  task automatic write_weights(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      write_expect(weight_address(i), weight_image[i], 4'hF, "weight image");
    end
  endtask

  // Words 160 to 169 of the weight image hold the SCALE registers.
  task automatic write_scales();
    for (int i = 0; i < 10; i++) begin
      write_expect(scale_address(i), weight_image[FIT_WEIGHTS + i], 4'hF, $sformatf("SCALE_%0d", i));
      read_expect(scale_address(i), weight_image[FIT_WEIGHTS + i] & SCALE_MASK, '1, $sformatf("SCALE_%0d", i));
    end
  endtask

  // Write the junk words of a set into its ring position before the set arrives, so that a fit
  // that reads past the set's count gives other coefficients.
  task automatic write_junk(input int first, input int last);
    int source;
    for (int n = first; n <= last; n++) begin
      source = play_set(n);
      for (int m = set_marks(n); m < 16; m++) begin
        write_expect(mark_address(16 * (n % RING_SETS) + m), mark_image[16 * source + m], 4'hF, "mark junk");
      end
    end
  endtask

  task automatic setup_run(input string name, input int first_field, input int field_count, input int planned_sets);
    int sets;
    load_case(name);
    build_play(first_field, field_count > 0 ? field_count : case_fields);
    power_on_reset();
    check_quiet_registers("after reset");
    for (int i = 0; i < 10; i++) begin
      read_expect(scale_address(i), 32'h0, '1, $sformatf("SCALE_%0d after reset", i));
    end
    phase("weight image, scales and mark junk");
    write_weights(0, FIT_WEIGHTS - 1);
    write_scales();
    sets = planned_sets > 0 ? planned_sets : play_fields;
    write_junk(0, (sets < RING_SETS ? sets : RING_SETS) - 1);
  endtask

  task automatic clear_errors(input logic [31:0] bits);
    write_expect(ERROR_ADDRESS, bits, 4'hF, "ERROR clear");
    error_expected &= ~bits;
    read_expect(ERROR_ADDRESS, error_expected, '1, "ERROR after clear");
  endtask

  // Refuse a row count: ERROR.rows rises and the slot stays without settings.
  task automatic refuse_rows(input int slot, input logic [31:0] rows);
    apb_access(PLAIN, 1'b1, settings_address(slot), rows, 4'hF, '0, '0, "");
    coef_known[2 * (16 * slot + 10)] = 1'b0;
    error_expected |= ERROR_ROWS;
    read_expect(ERROR_ADDRESS, error_expected, '1, $sformatf("row count %0d for slot %0d, ERROR", rows, slot));
    read_expect(SLOT_SETTINGS_ADDRESS, 32'h0, 32'h1 << slot,
                $sformatf("row count %0d for slot %0d, SLOT_SETTINGS", rows, slot));
  endtask

  task automatic give_rows(input int field);
    int slot;
    slot = field % SLOTS;
    settings_armed[slot] = 1'b1;
    write_expect(settings_address(slot), 32'(set_rows(field)), 4'hF, $sformatf("row count of field %0d", field));
    check_memory(settings_address(slot), $sformatf("row count of field %0d", field));
  endtask

  task automatic write_settings(input int field);
    if (set_image[play_set(field)][31]) begin
      refuse_rows(field % SLOTS, 13);
      clear_errors(ERROR_ROWS);
    end
    give_rows(field);
  endtask

  task automatic await_fit(input int set);
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    while (fields_admitted <= set) begin
      apb_read(SLOT_FIT_ADDRESS, data, error);
      if (!error && data[set % SLOTS]) begin
        break;
      end
      tries++;
      if (tries > 400) begin
        abort($sformatf("the fit of mark set %0d did not finish", set));
      end
    end
  endtask

  // read a coefficient set back, or one term of it, and compare it with the model's fit
  task automatic check_coefs(input int set);
    check_terms(set, 0, 9);
  endtask

  task automatic check_terms(input int set, input int first, input int last);
    int slot;
    int source;
    int word;
    await_fit(set);
    slot = set % SLOTS;
    source = play_set(set);
    for (int i = first; i <= last; i++) begin
      word = 16 * slot + i;
      read_expect(coef_address(word, 1'b0), coef_image[20 * source + i], '1, $sformatf("set %0d c_x[%0d]", set, i));
      read_expect(coef_address(word, 1'b1), coef_image[20 * source + 10 + i], '1,
                  $sformatf("set %0d c_y[%0d]", set, i));
      coef_shadow[2 * word] = coef_image[20 * source + i];
      coef_shadow[2 * word + 1] = coef_image[20 * source + 10 + i];
      coef_known[2 * word] = 1'b1;
      coef_known[2 * word + 1] = 1'b1;
    end
  endtask

  // Write a set's words from coefs.hex over its fit, which the field is then warped with.
  task automatic write_coefficients(input int set);
    int slot;
    int source;
    int word;
    await_fit(set);
    slot = set % SLOTS;
    source = play_set(set);
    for (int i = 0; i < 10; i++) begin
      word = 16 * slot + i;
      write_expect(coef_address(word, 1'b0), coef_image[20 * source + i], 4'hF, $sformatf("set %0d c_x[%0d]", set, i));
      write_expect(coef_address(word, 1'b1), coef_image[20 * source + 10 + i], 4'hF,
                   $sformatf("set %0d c_y[%0d]", set, i));
    end
    for (int i = 0; i < 10; i++) begin
      word = 16 * slot + i;
      check_memory(coef_address(word, 1'b0), $sformatf("set %0d c_x[%0d] over the fit", set, i));
      check_memory(coef_address(word, 1'b1), $sformatf("set %0d c_y[%0d] over the fit", set, i));
    end
  endtask

  task automatic report_latency();
    if (bursts_measured == 0) begin
      fail("no latency was measured");
    end else begin
      phase($sformatf("latency %0d to %0d cycles over %0d bursts", latency_min, latency_max, bursts_measured));
    end
  endtask

  // Release apb_rst_n and write a probe word with the setup phase on the given apb_clk edge after
  // the release: refused on the first two edges, either way on the third, served from the fourth.
  task automatic apb_release_probe(input int edge_index, input logic [12:0] probe, input string label);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] unused;
    bit error;
    bit aborted;
    if (!shadow_known(probe, old_value)) begin
      abort($sformatf("bench: probe %h is not known", probe));
    end
    new_value = ~old_value;
    @(posedge apb_clk);
    next_apb_rst_n = 1'b1;
    repeat (edge_index - 1) @(posedge apb_clk);
    apb_transfer(1'b1, probe, new_value, 4'hF, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("%s: the probe was cut", label));
    end else if (edge_index <= 2 && !error) begin
      fail($sformatf("%s: a write with its setup phase on edge %0d after the APB reset was served", label,
                     edge_index));
    end else if (edge_index >= 4 && error) begin
      fail($sformatf("%s: a write with its setup phase on edge %0d after the APB reset was refused", label,
                     edge_index));
    end
    if (!aborted && !error) begin
      update_shadow(probe, new_value, 4'hF);
    end
    check_memory(probe, {label, ", probe read back"});
  endtask

  // Release rst_n between a falling and a rising edge of apb_clk, and write a probe word with the
  // setup phase on the given rising edge after the release: refused on the first, either way on the
  // second, served from the third.
  task automatic core_release_probe(input int edge_index, input logic [12:0] probe, input string label);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] unused;
    bit error;
    bit aborted;
    if (!shadow_known(probe, old_value)) begin
      abort($sformatf("bench: probe %h is not known", probe));
    end
    new_value = ~old_value;
    @(posedge apb_clk);
    fork
      begin
        @(negedge apb_clk);
        next_rst_n = 1'b1;
      end
      begin
        repeat (edge_index - 1) @(posedge apb_clk);
        apb_transfer(1'b1, probe, new_value, 4'hF, unused, error, aborted);
      end
    join
    if (aborted) begin
      fail($sformatf("%s: the probe was cut", label));
    end else if (edge_index == 1 && !error) begin
      fail($sformatf("%s: a write with its setup phase on the first edge after the core reset was served", label));
    end else if (edge_index >= 3 && error) begin
      fail($sformatf("%s: a write with its setup phase on edge %0d after the core reset was refused", label,
                     edge_index));
    end
    if (!aborted && !error) begin
      update_shadow(probe, new_value, 4'hF);
    end
    check_memory(probe, {label, ", probe read back"});
  endtask

  // Pulse apb_rst_n while an access is open, then probe the given edge after the release.
  task automatic apb_reset_during(input bit write, input logic [12:0] address, input logic [31:0] data,
                                  input int delay, input logic [12:0] probe, input int probe_edge,
                                  output bit aborted);
    logic [31:0] unused;
    bit error;
    fork
      apb_transfer(write, address, data, 4'hF, unused, error, aborted);
      begin
        repeat (delay) @(posedge apb_clk);
        next_apb_rst_n = 1'b0;
      end
    join
    repeat (2) @(posedge apb_clk);
    apb_release_probe(probe_edge, probe, $sformatf("APB reset %0d cycles into an access", delay));
  endtask

  // A write that an APB reset cut outside a fit may have landed whole at its own address, or not at all.
  task automatic settle_cut_write(input logic [12:0] address, input logic [31:0] old_value,
                                  input logic [31:0] new_value, input string label);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error || (data !== old_value && data !== new_value)) begin
      fail($sformatf("%s: %h holds %h, expected %h or %h", label, address, data, old_value, new_value));
    end
    update_shadow(address, data, 4'hF);
  endtask

  // tests
  task automatic run_workload();
    for (int f = 0; f < play_fields; f++) begin
      write_settings(f);
    end

    phase("gap-free stream");
    mark_limit = play_fields;
    mark_enable = 1'b1;
    stream_enable = 1'b1;
    for (int n = 0; n < play_fields; n++) begin
      check_coefs(n);
    end
  endtask

  // A set with bit 30 keeps its field waiting for the row count until the bench has written
  // its coefficients over the fit.
  task automatic run_halo();
    for (int f = 0; f < play_fields; f++) begin
      if (!set_image[play_set(f)][30]) begin
        write_settings(f);
      end
    end
    phase("translations and gradients across the stripe boundaries, pauses after lane 1 and 2 triggers");
    row_pause_length = 17;
    mark_limit = play_fields;
    mark_enable = 1'b1;
    stream_enable = 1'b1;
    for (int f = 0; f < play_fields; f++) begin
      if (set_image[play_set(f)][30]) begin
        phase($sformatf("coefficients of field %0d written over its fit, then its row count", f));
        write_coefficients(f);
        write_settings(f);
      end
    end
  endtask

  task automatic run_fields();
    int held;
    if (play_fields < 4) begin
      abort("the fields case needs four fields");
    end
    held = -1;
    for (int f = 1; f < play_fields; f++) begin
      if (held < 0 && set_image[play_set(f)][31]) begin
        held = f;
      end
    end
    if (held < 2) begin
      abort("the fields case needs a refused row count from field 2 on");
    end

    phase("field 0's row count, then the stream");
    write_settings(0);
    mark_limit = play_fields;
    mark_enable = 1'b1;
    sof_flip_first = play_begin[0] + 2 * ROW_BEATS + 9;
    sof_flip_second = play_begin[1];
    stream_enable = 1'b1;

    phase("field 1's row count while field 0 streams");
    await_offer(play_begin[0] + ROW_BEATS, 20000);
    write_settings(1);

    phase("stray rin_sof inside field 0");
    await_offer(sof_flip_first + 8, 20000);
    error_expected |= ERROR_SOF;
    read_expect(ERROR_ADDRESS, error_expected, '1, "ERROR after a stray rin_sof");
    clear_errors(ERROR_SOF);

    phase("missing rin_sof on field 1");
    await_offer(play_begin[1] + 8, 40000);
    error_expected |= ERROR_SOF;
    read_expect(ERROR_ADDRESS, error_expected, '1, "ERROR after a missing rin_sof");
    clear_errors(ERROR_SOF);

    for (int f = 2; f < held; f++) begin
      write_settings(f);
    end

    phase($sformatf("refused row count 13 for field %0d", held));
    refuse_rows(held % SLOTS, 13);
    await_offer(play_begin[held], 40000);
    wait_cycles(150);
    read_expect(STATUS_ADDRESS, status_word(0, held % SLOTS, 1'b1), 32'h0002_1F00,
                $sformatf("STATUS while field %0d waits", held));
    read_expect(SLOT_FIT_ADDRESS, 32'h1 << (held % SLOTS), 32'h1 << (held % SLOTS),
                $sformatf("SLOT_FIT while field %0d waits", held));
    if (offer_index != play_begin[held]) begin
      fail($sformatf("field %0d started without a legal row count", held));
    end
    clear_errors(ERROR_ROWS);
    phase($sformatf("legal row count for field %0d", held));
    give_rows(held);

    for (int f = held + 1; f < play_fields; f++) begin
      phase($sformatf("field %0d's row count while field %0d streams", f, f - 1));
      await_offer(play_begin[f - 1] + ROW_BEATS, 40000);
      write_settings(f);
    end
  endtask

  // Sets from 16 on reuse a ring position, so their junk goes in once the fit has read the set before.
  task automatic run_marks();
    logic [31:0] data;
    bit error;
    int tries;
    if (case_sets < SLOTS + RING_SETS || case_fields < 2) begin
      abort("the marks case needs 48 or more mark sets and two fields");
    end
    for (int f = 0; f < play_fields; f++) begin
      write_settings(f);
    end

    phase($sformatf("%0d mark sets ahead of the raster", case_sets));
    mark_limit = RING_SETS;
    mark_enable = 1'b1;
    for (int n = RING_SETS; n < case_sets; n++) begin
      if (set_marks(n) < 16 && n - RING_SETS < SLOTS) begin
        await_fit(n - RING_SETS);
        write_junk(n, n);
      end
      mark_limit = n + 1;
    end

    phase("mark ring full");
    await_sets(SLOTS + RING_SETS, 60000);
    tries = 0;
    do begin
      apb_read(STATUS_ADDRESS, data, error);
      tries++;
      if (tries > 400) begin
        abort($sformatf("STATUS does not reach 16 waiting sets (%h)", data));
      end
    end while (error || data[4:0] != 5'd16);
    @(negedge clk);
    mark_hold_expected = 1'b1;
    check_quiet_registers("ring full");
    read_expect(SLOT_FIT_ADDRESS, '1, '1, "SLOT_FIT with every slot fitted");

    phase("coefficient sets 0 to 31 read back while the ring is full");
    for (int n = 0; n < SLOTS; n++) begin
      check_terms(n, n < 2 ? 0 : n % 10, n < 2 ? 9 : n % 10);
    end
    if (sets_completed != SLOTS + RING_SETS) begin
      fail($sformatf("%0d mark sets were taken with the ring full", sets_completed));
    end
    @(negedge clk);
    mark_hold_expected = 1'b0;

    phase("field 0 frees slot 0 for set 32");
    stream_enable = 1'b1;
    await_admitted(1, 20000);
    await_sets(case_sets < SLOTS + RING_SETS + 1 ? case_sets : SLOTS + RING_SETS + 1, 20000);
    wait_cycles(300);
    check_coefs(SLOTS);
    phase("field 1 frees slot 1 for set 33");
    await_admitted(2, 40000);
    wait_cycles(300);
    check_coefs(SLOTS + 1);
    await_sets(case_sets, 40000);
  endtask

  task automatic run_stalls();
    int held;
    int hold_cycles;
    if (play_fields < 2) begin
      abort("the stalls case needs two fields");
    end
    for (int f = 0; f < play_fields; f++) begin
      write_settings(f);
      pause_beat[f] = pick(1, ROW_BEATS - 1);
      pause_length[f] = pick(33, 48);
    end
    held = pick(1, play_fields - 1);
    hold_cycles = pick(60, 160);
    bubble_permille = pick(50, 250);
    mark_gap_permille = pick(0, 300);

    phase($sformatf("bubbles %0d per mille, last-row pauses, field %0d held %0d cycles for its mark set",
                    bubble_permille, held, hold_cycles));
    last_row_pauses = 1'b1;
    mark_limit = held;
    mark_enable = 1'b1;
    stream_enable = 1'b1;
    await_offer(play_begin[held], 40000);
    wait_cycles(hold_cycles);
    read_expect(STATUS_ADDRESS, status_word(0, held % SLOTS, 1'b1), 32'h0002_1F00,
                $sformatf("STATUS while field %0d waits", held));
    if (offer_index != play_begin[held]) begin
      fail($sformatf("field %0d started before its mark set was sent", held));
    end
    mark_limit = play_fields;
  endtask

  task automatic run_apb();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [3:0] strobe;
    bit aborted;
    int set;
    int word;
    int release_cycle;
    int delays [3] = '{3, 8, 20};
    int probe_edges [3] = '{1, 2, 3};
    logic [12:0] read_only [5] = '{ID_ADDRESS, STATUS_ADDRESS, SLOT_FIT_ADDRESS, SLOT_SETTINGS_ADDRESS,
                                   FIELD_COUNT_ADDRESS};
    logic [12:0] undefined [12] = '{13'h0018, 13'h001C, 13'h0020, 13'h003C, 13'h0068, 13'h0104, 13'h0200,
                                    13'h03FC, 13'h0C00, 13'h0C08, 13'h0E04, 13'h0FFC};
    logic [12:0] unaligned [6] = '{13'h0001, 13'h0006, 13'h0043, 13'h0402, 13'h0805, 13'h1003};

    write_weights(FIT_WEIGHTS, 255);

    phase("register map");
    foreach (read_only[i]) begin
      write_refused(read_only[i], '1, 4'hF, "write to a read-only register");
    end
    write_expect(scale_address(9), '1, 4'hF, "SCALE_9 with every bit");
    read_expect(scale_address(9), SCALE_MASK, '1, "SCALE_9 drops the unused bits");
    write_expect(scale_address(9), weight_image[FIT_WEIGHTS + 9], 4'h0, "SCALE_9 without strobes");
    read_expect(scale_address(9), weight_image[FIT_WEIGHTS + 9] & SCALE_MASK, '1, "SCALE_9 ignores the strobes");
    check_quiet_registers("after writes to read-only registers");

    phase("undefined and unaligned addresses");
    foreach (undefined[i]) begin
      read_refused(undefined[i], "undefined address");
      write_refused(undefined[i], '1, 4'hF, "undefined address");
    end
    foreach (unaligned[i]) begin
      read_refused(unaligned[i], "unaligned address");
      write_refused(unaligned[i], '1, 4'hF, "unaligned address");
    end
    check_quiet_registers("after undefined and unaligned addresses");
    for (int i = 0; i < 10; i++) begin
      read_expect(scale_address(i), weight_image[FIT_WEIGHTS + i] & SCALE_MASK, '1, "SCALE after refused writes");
    end
    foreach (undefined[i]) begin
      check_memory(weight_address(int'(undefined[i][9:2])), "weight after refused writes");
    end
    check_memory(mark_address(12), "mark 12 after refused writes");
    check_memory(weight_address(1), "weight 1 after refused writes");

    phase("memory windows with byte strobes");
    for (int i = 0; i < 16; i++) begin
      strobe = 4'(i);
      word = 224 + i;
      write_expect(weight_address(word), step_random(test_random), strobe, "weight strobe");
      check_memory(weight_address(word), "weight strobe");
      word = 16 * 12 + i;
      write_expect(mark_address(word), step_random(test_random), 4'hF, "mark image");
      write_expect(mark_address(word), step_random(test_random), strobe, "mark strobe");
      check_memory(mark_address(word), "mark strobe");
      word = 16 * 20 + i / 2;
      write_expect(coef_address(word, i % 2 == 1), step_random(test_random), 4'hF, "coefficient image");
      write_expect(coef_address(word, i % 2 == 1), step_random(test_random), strobe, "coefficient strobe");
      check_memory(coef_address(word, i % 2 == 1), "coefficient strobe");
    end

    phase("row counts and ERROR");
    for (int w = 11; w < 16; w++) begin
      write_expect(coef_address(w, 1'b0), step_random(test_random), 4'hF, "reserved settings word");
      write_expect(coef_address(w, 1'b1), step_random(test_random), 4'hF, "reserved settings word");
    end
    write_expect(coef_address(10, 1'b1), step_random(test_random), 4'hF, "settings word high half");
    refuse_rows(0, 13);
    write_expect(ERROR_ADDRESS, 32'h0, 4'hF, "ERROR write of 0");
    read_expect(ERROR_ADDRESS, error_expected, '1, "ERROR after a write of 0");
    write_expect(ERROR_ADDRESS, ERROR_ROWS, 4'h0, "ERROR clear without strobes");
    error_expected = '0;
    read_expect(ERROR_ADDRESS, error_expected, '1, "ERROR after a clear without strobes");
    refuse_rows(0, 4097);
    refuse_rows(0, 0);
    refuse_rows(0, 32'h0000_1FFF);
    clear_errors(ERROR_ROWS);
    write_refused(settings_address(0), 32'(set_rows(0)), 4'b0011, "row count without every strobe");
    write_refused(settings_address(0), 32'h0000_000D, 4'b0001, "refused row count without every strobe");
    check_quiet_registers("after row counts without every strobe");
    settings_armed[30] = 1'b1;
    write_expect(settings_address(30), 32'h0001_000E, 4'hF, "row count 14 with high bits");
    settings_armed[31] = 1'b1;
    write_expect(settings_address(31), 32'h0000_1000, 4'hF, "row count 4096");
    check_quiet_registers("after legal row counts");
    write_refused(settings_address(30), 32'h0000_1000, 4'hF, "row count over valid settings");
    write_refused(coef_address(16 * 30 + 10, 1'b1), '1, 4'hF, "settings word high half over valid settings");
    write_refused(coef_address(16 * 30 + 11, 1'b0), '1, 4'hF, "reserved word over valid settings");
    write_refused(coef_address(16 * 31 + 15, 1'b1), '1, 4'hF, "reserved word over valid settings");
    check_memory(settings_address(30), "row count after refused writes");
    check_memory(settings_address(31), "row count after refused writes");
    read_expect(ERROR_ADDRESS, 32'h0, '1, "ERROR after refused writes");
    for (int f = 0; f < play_fields; f++) begin
      give_rows(f);
    end

    phase("fit, mark port and APB on the mark and weight memories");
    mark_limit = 3;
    mark_enable = 1'b1;
    await_sets(1, 5000);
    for (int i = 0; i < 3; i++) begin
      check_memory(weight_address(pick(0, FIT_WEIGHTS - 1)), "weight read during a fit");
      new_value = step_random(test_random);
      write_expect(weight_address(pick(170, 223)), new_value, 4'hF, "weight write during a fit");
      check_memory(mark_address(pick(0, 11)), "mark read during a fit");
      write_expect(mark_address(16 * 13 + i), new_value, 4'hF, "mark write during a fit");
    end
    await_sets(3, 5000);
    for (int n = 0; n < 3; n++) begin
      check_coefs(n);
    end
    for (int i = 0; i < 16 * 3; i++) begin
      check_memory(mark_address(i), "mark memory after three sets");
    end

    // The fit holds the weight memory for 160 cycles, so a write waiting behind it cannot be
    // granted within three cycles of the APB reset and must have no effect.
    phase("APB reset with a write waiting behind the fit");
    foreach (delays[a]) begin
      set = 3 + a;
      word = 200 + a;
      old_value = weight_shadow[word];
      new_value = ~old_value;
      mark_limit = set + 1;
      await_sets(set + 1, 5000);

      // The set counts as waiting, and mark_ready stays low, until the fit's last read of it.
      mark_quiet_from = set_done_cycle + 16;
      mark_quiet_to = set_done_cycle + 144;
      if (a == 0) begin
        read_expect(STATUS_ADDRESS, status_word(1, 0, 1'b0) | 32'h0001_0000, STATUS_MASK, "STATUS during a fit");
      end
      apb_reset_during(1'b1, weight_address(word), new_value, delays[a], weight_address(210 + a), probe_edges[a],
                       aborted);
      if (!aborted) begin
        fail($sformatf("the write behind the fit finished before the APB reset %0d cycles in", delays[a]));
      end
      check_memory(weight_address(word), $sformatf("write cut %0d cycles into its wait behind the fit", delays[a]));
      check_coefs(set);
    end

    phase("APB reset in mid-access");
    for (int i = 0; i <= 6; i++) begin
      write_expect(mark_address(16 * 14 + i), step_random(test_random), 4'hF, "mark image");
    end
    for (int d = 1; d <= 6; d++) begin
      apb_reset_during(1'b0, FIELD_COUNT_ADDRESS, '0, d, weight_address(230 + d), d % 2 == 1 ? 1 : 4, aborted);
      word = 16 * 14 + d;
      old_value = mark_shadow[word];
      new_value = step_random(test_random);
      apb_reset_during(1'b1, mark_address(word), new_value, d, mark_address(word - 1), d % 2 == 1 ? 4 : 1, aborted);
      if (aborted) begin
        settle_cut_write(mark_address(word), old_value, new_value, $sformatf("mark write cut after %0d cycles", d));
      end else begin
        update_shadow(mark_address(word), new_value, 4'hF);
      end
    end
    check_quiet_registers("after APB resets");

    phase("stream, with ERROR flags raised and cleared");
    sof_flip_first = play_begin[0] + 5;
    stream_beat_limit = play_begin[1];
    stream_enable = 1'b1;
    await_offer(play_begin[0] + 16, 20000);
    error_expected |= ERROR_SOF;
    refuse_rows(12, 13);
    write_expect(ERROR_ADDRESS, ERROR_ROWS, 4'hF, "ERROR clear of rows alone");
    error_expected = ERROR_SOF;
    read_expect(ERROR_ADDRESS, error_expected, '1, "ERROR after clearing rows alone");
    write_expect(ERROR_ADDRESS, ERROR_SOF, 4'h0, "ERROR clear of sof without strobes");
    error_expected = '0;
    read_expect(ERROR_ADDRESS, error_expected, '1, "ERROR after clearing sof");

    // Hold each field at its first beat, start a fit, and admit the field 60 to 180 cycles into that
    // fit, so that the fit's writes, the broadcast and APB meet on the coefficient memory.
    phase("fields admitted while fits run");
    for (int f = 1; f < play_fields; f++) begin
      while (offer_index < play_begin[f]) begin
        check_memory(coef_address(16 * pick(0, 5) + pick(0, 9), pick(0, 1) == 1), "coefficient read during the stream");
      end
      mark_limit = 6 + f;
      await_sets(6 + f, 5000);
      release_cycle = set_done_cycle + 20 + 40 * f;
      while (core_cycle < release_cycle - 30) begin
        check_memory(coef_address(16 * pick(0, 5) + pick(0, 9), pick(0, 1) == 1), "coefficient read during a fit");
      end
      wait_cycles(release_cycle - core_cycle);
      stream_beat_limit = play_begin[f + 1];
      await_admitted(f + 1, 2000);
      check_memory(coef_address(16 * pick(0, 5) + pick(0, 9), pick(0, 1) == 1), "coefficient read during a broadcast");
    end
    for (int n = 6; n < 5 + play_fields; n++) begin
      check_coefs(n);
    end
    for (int i = 0; i < 256; i++) begin
      check_memory(weight_address(i), "weight memory at the end");
    end
  endtask

  task automatic run_core_reset();
    localparam real PULSE = 1.0;
    int waited;
    realtime to_edge;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] unused;
    bit write_error;
    bit aborted;

    write_weights(200, 215);
    write_settings(0);
    mark_limit = 1;
    mark_enable = 1'b1;
    stream_enable = 1'b1;

    phase("stream before the core reset");
    await_offer(14 * ROW_BEATS + 20, 20000);
    if (beats_seen == 0) begin
      fail("no warped beat before the core reset");
    end

    phase("core reset during a fit, with an APB write waiting behind it");
    mark_limit = 2;
    await_sets(2, 5000);
    old_value = weight_shadow[200];
    new_value = ~old_value;
    fork
      apb_transfer(1'b1, weight_address(200), new_value, 4'hF, unused, write_error, aborted);
      begin
        wait_cycles(40);

        // cut a burst after its sixth beat
        while (schedule[core_cycle % SCHEDULE_SIZE] == 0 || (schedule[core_cycle % SCHEDULE_SIZE] - 1) % 16 != 5) begin
          @(negedge clk);
        end
        next_rst_n = 1'b0;
        @(negedge rst_n);
        build_play(1, 1);
        mark_limit = 1;
      end
    join
    if (aborted || !write_error) begin
      fail("the write waiting behind the fit completed without apb_pslverr in the core reset");
    end

    phase("APB accesses during the core reset");
    read_refused(STATUS_ADDRESS, "STATUS in core reset");
    read_refused(weight_address(3), "weight read in core reset");
    write_refused(weight_address(201), ~weight_shadow[201], 4'hF, "weight write in core reset");
    write_refused(settings_address(0), 32'(set_rows(0)), 4'hF, "row count in core reset");
    wait_cycles(10);

    phase("write on the first apb_clk edge after the core reset, then a read");
    core_release_probe(1, weight_address(202), "first edge after the core reset");
    read_expect(ERROR_ADDRESS, 32'h0, '1, "ERROR after the core reset");
    read_expect(SLOT_SETTINGS_ADDRESS, 32'h0, '1, "SLOT_SETTINGS after the core reset");
    read_expect(FIELD_COUNT_ADDRESS, 32'h0, '1, "FIELD_COUNT after the core reset");
    read_expect(STATUS_ADDRESS, status_word(0, 0, 1'b1), 32'h0002_1F00, "STATUS after the core reset");
    check_memory(weight_address(200), "write waiting behind the fit across the core reset");
    check_memory(weight_address(201), "write refused in core reset");

    phase("stream from field 0 again");
    write_scales();
    write_junk(0, 0);
    write_settings(0);

    phase("APB reset during the stream");
    await_offer(12 * ROW_BEATS, 20000);
    apb_reset_during(1'b0, STATUS_ADDRESS, '0, 4, weight_address(203), 1, aborted);

    // Nothing that was in flight may appear after a reset this short. With +reset_at=first_beat
    // the reset falls as the field's first warped beat, with its wout_sof, crosses the lanes.
    phase("three-cycle core reset with bursts in flight");
    if ($test$plusargs("reset_at=first_beat")) begin
      waited = 0;
      while (schedule[(core_cycle + 2) % SCHEDULE_SIZE] != 1) begin
        @(negedge clk);
        waited++;
        if (waited > 20000) begin
          abort("the field's first warped beat was never due");
        end
      end
    end else begin
      await_offer(13 * ROW_BEATS + 40, 20000);
    end
    next_rst_n = 1'b0;
    @(negedge rst_n);
    build_play(1, 1);
    mark_limit = 1;
    wait_cycles(2);
    next_rst_n = 1'b1;
    @(posedge rst_n);
    repeat (3) @(posedge apb_clk);

    phase("stream from field 0 a third time");
    write_scales();
    write_settings(0);

    // Drop rst_n between two edges while the field's first warped beat is on the port, so that
    // only the reset itself can clear wout_valid and wout_sof before the next edge.
    phase("core reset between edges while the field's first warped beat is on the port");
    waited = 0;
    while (schedule[core_cycle % SCHEDULE_SIZE] != 1) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        abort("the field's first warped beat was never due");
      end
    end
    if (wout_valid !== 1'b1 || wout_sof !== 1'b1) begin
      fail($sformatf("wout_valid %b wout_sof %b at the field's first warped beat", wout_valid, wout_sof));
    end
    #1.0;
    next_rst_n = 1'b0;
    rst_n = 1'b0;
    build_play(1, 1);
    mark_limit = 1;
    wait_cycles(3);
    next_rst_n = 1'b1;
    @(posedge rst_n);
    repeat (3) @(posedge apb_clk);

    phase("stream from field 0 a fourth time");
    write_scales();
    write_settings(0);

    // The reset asserts asynchronously and has no minimum width, so a 1 ns pulse between two edges
    // of both clocks resets the core and every lane as a long one does. The APB half's copy of the
    // core reset catches it too, and refuses a write whose setup phase is on the next apb_clk edge.
    phase("1 ns rst_n pulse while lane 1 produces row 5, with a write on the first apb_clk edge after it");
    waited = 0;
    while (schedule[(core_cycle + 24) % SCHEDULE_SIZE] != 5 * ROW_BEATS + 16 + 1) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        abort("lane 1's burst of row 5 was never due");
      end
    end
    old_value = weight_shadow[204];
    fork
      write_refused(weight_address(204), ~old_value, 4'hF, "write on the first apb_clk edge after an rst_n pulse");
      begin

        // fit the pulse between the write's setup and the apb_clk edge that samples it
        wait (apb_phase == 1);
        to_edge = clk_rise_time + period_ns - $realtime;
        if (to_edge + 2.0 * PULSE <= APB_HALF_PERIOD - PULSE) begin
          #(to_edge + PULSE / 2.0);
        end else begin
          #(PULSE / 2.0);
        end
        rst_n = 1'b0;
        build_play(1, 1);
        mark_limit = 1;
        #PULSE;
        rst_n = 1'b1;
      end
    join
    check_memory(weight_address(204), "write refused after an rst_n pulse");

    phase("stream from field 0 a fifth time");
    write_scales();
    write_settings(0);
  endtask

  task automatic finish_run();
    phase($sformatf("APB: %0d accesses, %0d waited, longest wait %0d apb_clk cycles, %0d cut by reset",
                    apb_accesses, apb_waits, apb_longest, apb_aborted));
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count != 0) begin
      stop_run();
    end else begin
      stopping = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  initial begin : main
    string test;
    int seed;
    int first_field;
    int field_count;
    int planned_sets;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    stream_random = 32'(seed) * 32'h9E37_79B9 ^ 32'h1357_9BDF;
    mark_random = 32'(seed) * 32'h85EB_CA6B ^ 32'h2468_ACE1;
    apb_random = 32'(seed) * 32'h27D4_EB2F ^ 32'h5A5A_3C3C;
    test_random = 32'(seed) * 32'hC2B2_AE35 ^ 32'h0F1E_2D3C;
    clear_bench();
    #1;
    phase($sformatf("test %s, seed %0d, clk period %0.2f ns", test, seed, period_ns));

    // case, play list and planned mark sets of each test
    first_field = 0;
    field_count = 0;
    planned_sets = 0;
    case (test)
      "marks": planned_sets = RING_SETS;
      "apb": begin
        field_count = 5;
        planned_sets = 10;
      end
      "core_reset": begin
        field_count = 1;
        planned_sets = 2;
      end
      default: ;
    endcase
    setup_run(test == "core_reset" ? "resets" : test, first_field, field_count, planned_sets);

    case (test)
      "workload": run_workload();
      "halo": run_halo();
      "fields": run_fields();
      "marks": run_marks();
      "stalls": run_stalls();
      "apb": run_apb();
      "core_reset": run_core_reset();
      default: abort($sformatf("unknown test %s", test));
    endcase
    await_stream_end();
    check_quiet_registers("after the stream");
    report_latency();
    if (test == "workload") begin
      $display("FIGURE pixels_per_cycle %0.2f", 16.0 * beats_seen / (last_out_cycle - first_out_cycle + 1));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    finish_run();
  end

endmodule
