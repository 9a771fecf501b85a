// FP32 to FP16 conversion, rounded to nearest even, with denormals kept.
module helike_pack_fp16 (
  input  logic [31:0] value,
  output logic [15:0] result
);

  logic        is_nan;
  logic [14:0] magnitude;

  assign is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);

  helike_pack_ufloat #(
    .MANTISSA_WIDTH (10)
  ) u_magnitude (
    .value  ({1'b0, value[30:0]}),
    .result (magnitude)
  );

  assign result = {value[31] & ~is_nan, magnitude};

endmodule
