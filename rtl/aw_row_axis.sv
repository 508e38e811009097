// Row reduction for one axis
module aw_row_axis (
  input  logic             clk,
  input  logic             test_enable,
  input  logic [24:0]      select_a,
  input  logic [17:0]      select_b,
  input  logic [5:0]       select_c,
  input  logic             add_valid,
  input  logic [15:0]      load,
  input  logic [9:0][31:0] coef,
  output logic [66:0]      next_value,
  output logic [55:0]      next_first_difference,
  output logic [45:0]      next_second_difference,
  output logic [48:0]      next_value_step,
  output logic [34:0]      next_third_difference,
  output logic [37:0]      next_first_step
);

  localparam int WIDTH = 70;
  localparam int SOURCES_A = 25;
  localparam int SOURCES_B = 18;
  localparam int SOURCES_C = 6;

  // destination registers, in the order of aw_row_step
  localparam int B0_VALUE = 0;
  localparam int B0_FIRST = 1;
  localparam int B0_SECOND = 2;
  localparam int B0_THIRD = 3;
  localparam int B1_VALUE = 4;
  localparam int B1_FIRST = 5;
  localparam int B1_SECOND = 6;
  localparam int B2_VALUE = 7;
  localparam int B2_FIRST = 8;
  localparam int B3_VALUE = 9;
  localparam int TAYLOR_0 = 10;
  localparam int TAYLOR_1 = 11;
  localparam int TAYLOR_2 = 12;
  localparam int VALUE_STEP = 13;
  localparam int THIRD = 14;
  localparam int FIRST_STEP = 15;
  localparam int DESTINATIONS = 16;

  // keep each register to the width of its exact value over a field
  logic signed [69:0] b0_value;
  logic signed [58:0] b0_first;
  logic signed [47:0] b0_second;
  logic signed [34:0] b0_third;
  logic signed [57:0] b1_value;
  logic signed [45:0] b1_first;
  logic signed [32:0] b1_second;
  logic signed [45:0] b2_value;
  logic signed [31:0] b2_first;
  logic signed [31:0] b3_value;
  logic signed [66:0] taylor_0;
  logic signed [55:0] taylor_1;
  logic signed [45:0] taylor_2;
  logic signed [48:0] value_step;
  logic signed [34:0] third_difference;
  logic signed [37:0] first_step;

  logic signed [WIDTH-1:0] c [10];
  logic signed [WIDTH-1:0] b0;
  logic signed [WIDTH-1:0] b1;
  logic signed [WIDTH-1:0] b2;
  logic signed [WIDTH-1:0] b3;
  logic signed [WIDTH-1:0] source_a [SOURCES_A];
  logic signed [WIDTH-1:0] source_b [SOURCES_B];
  logic signed [WIDTH-1:0] source_c [SOURCES_C];
  logic signed [WIDTH-1:0] term_a;
  logic signed [WIDTH-1:0] term_b;
  logic signed [WIDTH-1:0] term_c;
  logic [WIDTH-1:0]        partial_sum;
  logic [WIDTH-1:0]        partial_carry;
  logic [WIDTH-1:0]        saved_sum;
  logic [WIDTH-1:0]        saved_carry;
  logic                    add_clk;
  logic signed [WIDTH-1:0] sum;
  logic [DESTINATIONS-1:0] load_clk;

  for (genvar i = 0; i < 10; i++) begin : g_coef
    assign c[i] = WIDTH'(signed'(coef[i]));
  end

  // row coefficients, each rounded toward minus infinity
  assign b0 = WIDTH'(signed'(b0_value[69:36]));
  assign b1 = WIDTH'(signed'(b1_value[57:24]));
  assign b2 = WIDTH'(signed'(b2_value[45:12]));
  assign b3 = WIDTH'(b3_value);

  // operand sources
  assign source_a[0] = c[0] <<< 36;
  assign source_a[1] = c[1] <<< 24;
  assign source_a[2] = c[3] <<< 12;
  assign source_a[3] = c[7];
  assign source_a[4] = c[6];
  assign source_a[5] = c[8] <<< 1;
  assign source_a[6] = c[9] <<< 2;
  assign source_a[7] = WIDTH'(b0_third);
  assign source_a[8] = c[9];
  assign source_a[9] = c[8];
  assign source_a[10] = b0 <<< 30;
  assign source_a[11] = b1 <<< 20;
  assign source_a[12] = b2 <<< 10;
  assign source_a[13] = WIDTH'(taylor_2);
  assign source_a[14] = WIDTH'(taylor_1);
  assign source_a[15] = WIDTH'(taylor_0);
  assign source_a[16] = b3 <<< 2;
  assign source_a[17] = WIDTH'(third_difference) <<< 2;
  assign source_a[18] = WIDTH'(third_difference);
  assign source_a[19] = b0_value;
  assign source_a[20] = WIDTH'(b0_first);
  assign source_a[21] = WIDTH'(b0_second);
  assign source_a[22] = WIDTH'(b1_value);
  assign source_a[23] = WIDTH'(b1_first);
  assign source_a[24] = WIDTH'(b2_value);

  // the lane's first column is 256 k, so k = 1 and k = 2 give shifts by 8 and 9
  assign source_b[0] = c[9] <<< 1;
  assign source_b[1] = c[5] <<< 13;
  assign source_b[2] = c[5] <<< 12;
  assign source_b[3] = c[4] <<< 12;
  assign source_b[4] = b3 <<< 8;
  assign source_b[5] = WIDTH'(taylor_2) <<< 8;
  assign source_b[6] = WIDTH'(taylor_1) <<< 8;
  assign source_b[7] = b3 <<< 1;
  assign source_b[8] = WIDTH'(third_difference) <<< 1;
  assign source_b[9] = WIDTH'(taylor_2);
  assign source_b[10] = WIDTH'(taylor_2) <<< 1;
  assign source_b[11] = WIDTH'(taylor_2) <<< 2;
  assign source_b[12] = WIDTH'(b0_first);
  assign source_b[13] = WIDTH'(b0_second);
  assign source_b[14] = WIDTH'(b0_third);
  assign source_b[15] = WIDTH'(b1_first);
  assign source_b[16] = WIDTH'(b1_second);
  assign source_b[17] = WIDTH'(b2_first);

  assign source_c[0] = c[2] <<< 24;
  assign source_c[1] = b3 <<< 9;
  assign source_c[2] = WIDTH'(taylor_2) <<< 9;
  assign source_c[3] = WIDTH'(taylor_1) <<< 9;
  assign source_c[4] = b3;
  assign source_c[5] = WIDTH'(taylor_2) <<< 1;

  always_comb begin
    term_a = '0;
    term_b = '0;
    term_c = '0;
    for (int i = 0; i < SOURCES_A; i++) begin
      term_a = term_a | (select_a[i] ? source_a[i] : '0);
    end
    for (int i = 0; i < SOURCES_B; i++) begin
      term_b = term_b | (select_b[i] ? source_b[i] : '0);
    end
    for (int i = 0; i < SOURCES_C; i++) begin
      term_c = term_c | (select_c[i] ? source_c[i] : '0);
    end
  end

  // reduce the three terms to two and register them
  assign partial_sum = term_a ^ term_b ^ term_c;
  assign partial_carry = {(term_a[WIDTH-2:0] & term_b[WIDTH-2:0]) | (term_a[WIDTH-2:0] & term_c[WIDTH-2:0]) | (term_b[WIDTH-2:0] & term_c[WIDTH-2:0]), 1'b0};

  aw_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (test_enable),
    .gated_clk   (add_clk)
  );

  always_ff @(posedge add_clk) begin
    saved_sum <= partial_sum;
    saved_carry <= partial_carry;
  end

  // add them in the next cycle
  assign sum = signed'(saved_sum + saved_carry);

  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_load
    aw_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[d]),
      .test_enable (test_enable),
      .gated_clk   (load_clk[d])
    );
  end

  always_ff @(posedge load_clk[B0_VALUE]) b0_value <= sum;
  always_ff @(posedge load_clk[B0_FIRST]) b0_first <= sum[58:0];
  always_ff @(posedge load_clk[B0_SECOND]) b0_second <= sum[47:0];
  always_ff @(posedge load_clk[B0_THIRD]) b0_third <= sum[34:0];
  always_ff @(posedge load_clk[B1_VALUE]) b1_value <= sum[57:0];
  always_ff @(posedge load_clk[B1_FIRST]) b1_first <= sum[45:0];
  always_ff @(posedge load_clk[B1_SECOND]) b1_second <= sum[32:0];
  always_ff @(posedge load_clk[B2_VALUE]) b2_value <= sum[45:0];
  always_ff @(posedge load_clk[B2_FIRST]) b2_first <= sum[31:0];
  always_ff @(posedge load_clk[B3_VALUE]) b3_value <= sum[31:0];
  always_ff @(posedge load_clk[TAYLOR_0]) taylor_0 <= sum[66:0];
  always_ff @(posedge load_clk[TAYLOR_1]) taylor_1 <= sum[55:0];
  always_ff @(posedge load_clk[TAYLOR_2]) taylor_2 <= sum[45:0];
  always_ff @(posedge load_clk[VALUE_STEP]) value_step <= sum[48:0];
  always_ff @(posedge load_clk[THIRD]) third_difference <= sum[34:0];
  always_ff @(posedge load_clk[FIRST_STEP]) first_step <= sum[37:0];

  assign next_value = taylor_0;
  assign next_first_difference = taylor_1;
  assign next_second_difference = taylor_2;
  assign next_value_step = value_step;
  assign next_third_difference = third_difference;
  assign next_first_step = first_step;

endmodule
