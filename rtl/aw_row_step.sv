// Row reduction step decoder
module aw_row_step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  lane_index,
  input  logic        step_valid,
  input  logic [5:0]  step,
  output logic [24:0] select_a,
  output logic [17:0] select_b,
  output logic [5:0]  select_c,
  output logic        add_valid,
  output logic [15:0] load
);

  // destination registers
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

  logic [24:0] decode_a;
  logic [17:0] decode_b;
  logic [5:0]  decode_c;
  logic [15:0] decode_load;
  logic [15:0] add_load;

  // One addition a step, with operands numbered as the sources of
  // aw_row_axis. Steps 0 to 10 start a field, 11 to 30 reduce a row to its
  // column state at x = 256 k, and 31 to 36 step the row sums. An addition
  // writes its result two cycles after its step, so a step that reads the
  // result of the step before it follows an empty step (7, 14, 16, 18, 21,
  // 25 and 29).
  always_comb begin
    decode_a = '0;
    decode_b = '0;
    decode_c = '0;
    decode_load = '0;
    case (step)
      6'd0: begin
        decode_a[0] = 1'b1;
        decode_load[B0_VALUE] = 1'b1;
      end
      6'd1: begin
        decode_a[1] = 1'b1;
        decode_load[B1_VALUE] = 1'b1;
      end
      6'd2: begin
        decode_a[2] = 1'b1;
        decode_load[B2_VALUE] = 1'b1;
      end
      6'd3: begin
        decode_a[3] = 1'b1;
        decode_load[B2_FIRST] = 1'b1;
      end
      6'd4: begin
        decode_a[4] = 1'b1;
        decode_load[B3_VALUE] = 1'b1;
      end
      6'd5: begin
        decode_a[5] = 1'b1;
        decode_load[B1_SECOND] = 1'b1;
      end
      6'd6: begin
        decode_a[6] = 1'b1;
        decode_b[0] = 1'b1;
        decode_load[B0_THIRD] = 1'b1;
      end
      6'd8: begin
        decode_a[7] = 1'b1;
        decode_b[1] = 1'b1;
        decode_load[B0_SECOND] = 1'b1;
      end
      6'd9: begin
        decode_a[8] = 1'b1;
        decode_b[2] = 1'b1;
        decode_c[0] = 1'b1;
        decode_load[B0_FIRST] = 1'b1;
      end
      6'd10: begin
        decode_a[9] = 1'b1;
        decode_b[3] = 1'b1;
        decode_load[B1_FIRST] = 1'b1;
      end
      6'd11: begin
        decode_a[10] = 1'b1;
        decode_load[TAYLOR_0] = 1'b1;
      end
      6'd12: begin
        decode_a[11] = 1'b1;
        decode_load[TAYLOR_1] = 1'b1;
      end
      6'd13: begin
        decode_a[12] = 1'b1;
        decode_load[TAYLOR_2] = 1'b1;
      end
      6'd15, 6'd20, 6'd23: begin
        decode_a[13] = 1'b1;
        decode_b[4] = lane_index[0];
        decode_c[1] = lane_index[1];
        decode_load[TAYLOR_2] = 1'b1;
      end
      6'd17, 6'd22: begin
        decode_a[14] = 1'b1;
        decode_b[5] = lane_index[0];
        decode_c[2] = lane_index[1];
        decode_load[TAYLOR_1] = 1'b1;
      end
      6'd19: begin
        decode_a[15] = 1'b1;
        decode_b[6] = lane_index[0];
        decode_c[3] = lane_index[1];
        decode_load[TAYLOR_0] = 1'b1;
      end
      6'd24: begin
        decode_a[16] = 1'b1;
        decode_b[7] = 1'b1;
        decode_load[THIRD] = 1'b1;
      end
      6'd26: begin
        decode_a[17] = 1'b1;
        decode_b[8] = 1'b1;
        decode_load[FIRST_STEP] = 1'b1;
      end
      6'd27: begin
        decode_a[14] = 1'b1;
        decode_b[9] = 1'b1;
        decode_c[4] = 1'b1;
        decode_load[TAYLOR_1] = 1'b1;
      end
      6'd28: begin
        decode_a[18] = 1'b1;
        decode_b[10] = 1'b1;
        decode_load[TAYLOR_2] = 1'b1;
      end
      6'd30: begin
        decode_a[17] = 1'b1;
        decode_b[11] = 1'b1;
        decode_c[5] = 1'b1;
        decode_load[VALUE_STEP] = 1'b1;
      end
      6'd31: begin
        decode_a[19] = 1'b1;
        decode_b[12] = 1'b1;
        decode_load[B0_VALUE] = 1'b1;
      end
      6'd32: begin
        decode_a[20] = 1'b1;
        decode_b[13] = 1'b1;
        decode_load[B0_FIRST] = 1'b1;
      end
      6'd33: begin
        decode_a[21] = 1'b1;
        decode_b[14] = 1'b1;
        decode_load[B0_SECOND] = 1'b1;
      end
      6'd34: begin
        decode_a[22] = 1'b1;
        decode_b[15] = 1'b1;
        decode_load[B1_VALUE] = 1'b1;
      end
      6'd35: begin
        decode_a[23] = 1'b1;
        decode_b[16] = 1'b1;
        decode_load[B1_FIRST] = 1'b1;
      end
      6'd36: begin
        decode_a[24] = 1'b1;
        decode_b[17] = 1'b1;
        decode_load[B2_VALUE] = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // register the decoded step so that the selects come straight from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_a <= '0;
      select_b <= '0;
      select_c <= '0;
      add_valid <= 1'b0;
      add_load <= '0;
      load <= '0;
    end else begin
      select_a <= step_valid ? decode_a : '0;
      select_b <= step_valid ? decode_b : '0;
      select_c <= step_valid ? decode_c : '0;
      add_valid <= step_valid && (decode_load != '0);
      add_load <= step_valid ? decode_load : '0;
      load <= add_load;
    end
  end

endmodule
