// Rounds a non-negative FP32 value to a float with a 5-bit exponent, keeping denormals.
module helike_pack_ufloat #(
  parameter int MANTISSA_WIDTH = 6
) (
  input  logic [31:0]                 value,
  output logic [MANTISSA_WIDTH+4:0]   result
);

  localparam int FIELD_WIDTH = MANTISSA_WIDTH + 5;
  localparam logic [FIELD_WIDTH-1:0] INFINITY = {5'd31, {MANTISSA_WIDTH{1'b0}}};
  localparam logic [FIELD_WIDTH-1:0] NAN = {5'd31, 1'b1, {(MANTISSA_WIDTH-1){1'b0}}};

  logic [7:0]                exponent;
  logic [22:0]               fraction;
  logic [7:0]                denormal_shift;
  logic [4:0]                shift;
  logic [48:0]               shifted;
  logic [MANTISSA_WIDTH-1:0] mantissa;
  logic                      round_bit;
  logic                      sticky;
  logic                      round_up;
  logic [4:0]                exponent_field;
  logic [FIELD_WIDTH-1:0]    rounded;

  assign exponent = value[30:23];
  assign fraction = value[22:0];

  // DENORMAL SHIFT
  // Exponents below 113 fall under the 2^-14 normal limit. A shift of 25 or
  // more leaves every significand bit in sticky, so it is clamped there.
  assign denormal_shift = (exponent < 8'd113) ? 8'd113 - exponent : 8'd0;
  assign shift = (denormal_shift > 8'd25) ? 5'd25 : denormal_shift[4:0];
  assign shifted = {1'b1, fraction, 25'd0} >> shift;

  // ROUND
  assign mantissa = shifted[47 -: MANTISSA_WIDTH];
  assign round_bit = shifted[47-MANTISSA_WIDTH];
  assign sticky = |shifted[46-MANTISSA_WIDTH:0];
  assign exponent_field = (shift == 5'd0) ? 5'(exponent - 8'd112) : 5'd0;

  // A carry out of the mantissa moves into the exponent, and from 30 it lands
  // exactly on the infinity code.
  assign round_up = round_bit & (sticky | mantissa[0]);
  assign rounded = {exponent_field, mantissa} + FIELD_WIDTH'(round_up);

  // FORMAT
  always_comb begin
    if (exponent == 8'hFF) begin
      result = (fraction != 23'd0) ? NAN : INFINITY;
    end else if (exponent == 8'd0) begin
      result = '0;
    end else if (exponent > 8'd142) begin
      result = INFINITY;
    end else begin
      result = rounded;
    end
  end

endmodule
