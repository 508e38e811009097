// Raster-in port and beat count
module aw_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lanes_running,
  input  logic        rin_valid,
  input  logic        rin_sof,
  input  logic [63:0] rin_data,
  output logic        rin_ready,
  input  logic        next_prepared,
  input  logic [12:0] next_rows,
  output logic        field_admit,
  output logic        sof_error,
  output logic        in_field,
  output logic        lane_rin_valid,
  output logic        lane_rin_sof,
  output logic [63:0] lane_rin_data
);

  logic        transfer;
  logic        last_beat;
  logic        in_field_next;
  logic        ready_next;
  logic [5:0]  beat;
  logic [11:0] rows_left;

  assign transfer = rin_valid & rin_ready;
  assign last_beat = in_field & (beat == 6'd63) & (rows_left == 12'd0);

  // open a field on its first beat, close it after the last beat of row N-1
  always_comb begin
    in_field_next = in_field;
    if (transfer) begin
      in_field_next = ~in_field | ~last_beat;
    end
  end

  // Compute ready a cycle ahead, so that every beat offered while it is high
  // can go straight into the port register without a skid buffer.
  assign ready_next = lanes_running & (in_field_next | next_prepared);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rin_ready <= 1'b0;
      in_field <= 1'b0;
      beat <= '0;
      rows_left <= '0;
      field_admit <= 1'b0;
      sof_error <= 1'b0;
    end else begin
      rin_ready <= ready_next;
      in_field <= in_field_next;
      field_admit <= transfer & ~in_field;
      sof_error <= transfer & (rin_sof == in_field);

      // count beats and rows of the field
      if (transfer) begin
        beat <= beat + 6'd1;
        if (!in_field) begin
          rows_left <= 12'(next_rows - 13'd1);
        end else if (beat == 6'd63) begin
          rows_left <= rows_left - 12'd1;
        end
      end
    end
  end

  // port register toward lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_rin_valid <= 1'b0;
      lane_rin_sof <= 1'b0;
    end else begin
      lane_rin_valid <= transfer;
      lane_rin_sof <= transfer & ~in_field;
    end
  end

  always_ff @(posedge clk) begin
    lane_rin_data <= rin_data;
  end

endmodule
