// Pipelined 16x16 multiply-accumulator
module aw_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] weight,
  input  logic [15:0] offset,
  input  logic [3:0]  shift,
  output logic        result_valid,
  output logic [31:0] result
);

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic signed [15:0] operand_weight;
  logic signed [15:0] operand_offset;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [31:0] product;
  logic               low_carry;
  logic [17:0]        sum_low;
  logic               high_valid;
  logic               high_first;
  logic               high_last;
  logic signed [13:0] high_product;
  logic               sum_last;
  logic [17:0]        sum_high;
  logic [17:0]        sum_low_final;
  logic signed [35:0] sum;
  logic signed [50:0] scaled;

  // pass the term's position down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      high_valid <= 1'b0;
      high_first <= 1'b0;
      high_last <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_first <= in_first;
      operand_last <= in_last;
      partial_valid <= operand_valid;
      partial_first <= operand_first;
      partial_last <= operand_last;
      product_valid <= partial_valid;
      product_first <= partial_first;
      product_last <= partial_last;
      high_valid <= product_valid;
      high_first <= product_first;
      high_last <= product_last;
      sum_last <= high_valid & high_last;
    end
  end

  // Split the multiply by the offset's low and high bytes, so that each
  // half and the final add fit a cycle at the slow corner.
  always_ff @(posedge clk) begin
    operand_weight <= weight;
    operand_offset <= offset;
    partial_low <= operand_weight * $signed({1'b0, operand_offset[7:0]});
    partial_high <= operand_weight * $signed(operand_offset[15:8]);
    product <= (32'(partial_high) <<< 8) + 32'(partial_low);
  end

  // Accumulate in two 18-bit halves, the upper one a cycle behind with the
  // lower one's carry, to keep each carry chain short at the slow corner.
  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_first) begin
        {low_carry, sum_low} <= {1'b0, product[17:0]};
      end else begin
        {low_carry, sum_low} <= {1'b0, sum_low} + {1'b0, product[17:0]};
      end
    end
    high_product <= product[31:18];
    if (high_valid) begin
      if (high_first) begin
        sum_high <= 18'(high_product) + 18'(low_carry);
      end else begin
        sum_high <= sum_high + 18'(high_product) + 18'(low_carry);
      end
    end
    sum_low_final <= sum_low;
  end

  assign sum = {sum_high, sum_low_final};

  // scale the exact sum, then saturate to 32 bits
  assign scaled = 51'(sum) <<< shift;

  always_comb begin
    if (scaled > 51'sh7fff_ffff) begin
      result = 32'h7fff_ffff;
    end else if (scaled < -51'sh8000_0000) begin
      result = 32'h8000_0000;
    end else begin
      result = scaled[31:0];
    end
  end

  assign result_valid = sum_last;

endmodule
