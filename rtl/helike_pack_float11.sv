// FP32 to an unsigned 11-bit or 10-bit float, with negatives clamped to zero.
module helike_pack_float11 #(
  parameter int MANTISSA_WIDTH = 6
) (
  input  logic [31:0]               value,
  output logic [MANTISSA_WIDTH+4:0] result
);

  logic                      is_nan;
  logic [MANTISSA_WIDTH+4:0] magnitude;

  assign is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);

  helike_pack_ufloat #(
    .MANTISSA_WIDTH (MANTISSA_WIDTH)
  ) u_magnitude (
    .value  (value),
    .result (magnitude)
  );

  assign result = (value[31] & ~is_nan) ? '0 : magnitude;

endmodule
