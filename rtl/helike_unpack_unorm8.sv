// UNORM8 to FP32 conversion (n / 255, rounded to nearest).
module helike_unpack_unorm8 (
  input  logic [7:0]  value,
  output logic [31:0] result
);

  logic [2:0]  leading_zeros;
  logic [39:0] repeated;
  logic [39:0] normalized;
  logic [31:0] truncated;

  // LEADING ZEROS
  always_comb begin
    leading_zeros = 3'd7;
    for (int i = 0; i < 8; i++) begin
      if (value[i]) begin
        leading_zeros = 3'(7 - i);
      end
    end
  end

  // The binary expansion of n / 255 is the byte repeated without end. Five copies
  // hold the 24 significand bits and the round bit for every shift. The bits that
  // follow are never all zero, so the round bit alone decides.
  assign repeated = {5{value}};
  assign normalized = repeated << leading_zeros;
  assign truncated = {1'b0, 8'(8'd126 - 8'(leading_zeros)), normalized[38:16]};

  assign result = (value == 8'd0) ? 32'd0 : truncated + {31'd0, normalized[15]};

endmodule
