// FP32 to UNORM8 conversion, clamped to [0, 1] and rounded to nearest even.
module helike_pack_unorm8 (
  input  logic [31:0] value,
  output logic [7:0]  result
);

  logic [7:0]  exponent;
  logic [23:0] significand;
  logic [31:0] scaled;
  logic [7:0]  distance;
  logic [3:0]  shift;
  logic [40:0] shifted;
  logic [7:0]  integer_part;
  logic        round_bit;
  logic        sticky;
  logic        round_up;

  assign exponent = value[30:23];
  assign significand = {1'b1, value[22:0]};

  // EXACT PRODUCT
  // The significand times 255 carries the value times 255 with 24 fraction
  // bits at exponent 126, and one more bit of right shift per step below it.
  assign scaled = {significand, 8'd0} - 32'(significand);
  assign distance = 8'd126 - exponent;
  assign shift = (distance > 8'd9) ? 4'd9 : distance[3:0];
  assign shifted = {scaled, 9'd0} >> shift;

  // ROUND
  assign integer_part = shifted[40:33];
  assign round_bit = shifted[32];
  assign sticky = |shifted[31:0];
  assign round_up = round_bit & (sticky | integer_part[0]);

  // CLAMP
  always_comb begin
    if (value[31] || exponent == 8'd0) begin
      result = 8'd0;
    end else if (exponent == 8'hFF && value[22:0] != 23'd0) begin
      result = 8'd0;
    end else if (exponent >= 8'd127) begin
      result = 8'd255;
    end else begin
      result = integer_part + 8'(round_up);
    end
  end

endmodule
