// FP16 to FP32 conversion, exact, with FP16 denormals made normal.
module helike_unpack_fp16 (
  input  logic [15:0] value,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  logic       sign;
  logic [4:0] exponent;
  logic [9:0] fraction;
  logic [3:0] leading_zeros;
  logic [9:0] normalized;

  assign sign = value[15];
  assign exponent = value[14:10];
  assign fraction = value[9:0];

  // DENORMAL NORMALIZE
  always_comb begin
    leading_zeros = 4'd10;
    for (int i = 0; i < 10; i++) begin
      if (fraction[i]) begin
        leading_zeros = 4'(9 - i);
      end
    end
  end

  assign normalized = fraction << leading_zeros;

  // FORMAT
  always_comb begin
    if (exponent == 5'd31) begin
      result = (fraction != 10'd0) ? CANONICAL_NAN : {sign, 8'hFF, 23'd0};
    end else if (exponent != 5'd0) begin
      result = {sign, 8'(exponent) + 8'd112, fraction, 13'd0};
    end else if (fraction != 10'd0) begin
      result = {sign, 8'd112 - 8'(leading_zeros), normalized[8:0], 14'd0};
    end else begin
      result = {sign, 31'd0};
    end
  end

endmodule
