// FP32 compare for the alpha test, with zero exponents read as signed zero.
module helike_fp_compare (
  input  logic [31:0] value,
  input  logic [31:0] reference,
  input  logic [2:0]  func,
  output logic        pass
);

  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LESSEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GREATEREQUAL = 3'd6;

  logic        unordered;
  logic        value_zero;
  logic        reference_zero;
  logic        value_sign;
  logic        reference_sign;
  logic [30:0] value_magnitude;
  logic [30:0] reference_magnitude;
  logic        equal;
  logic        less;
  logic        greater;

  assign unordered = ((value[30:23] == 8'hFF) && (value[22:0] != 23'd0)) ||
                     ((reference[30:23] == 8'hFF) && (reference[22:0] != 23'd0));

  // ZERO AND DENORMAL FOLD
  // Folding zeros and denormals to +0 makes -0 equal +0 and flushes the reference.
  assign value_zero = value[30:23] == 8'd0;
  assign reference_zero = reference[30:23] == 8'd0;
  assign value_sign = value[31] & ~value_zero;
  assign reference_sign = reference[31] & ~reference_zero;
  assign value_magnitude = value_zero ? 31'd0 : value[30:0];
  assign reference_magnitude = reference_zero ? 31'd0 : reference[30:0];

  // ORDER
  always_comb begin
    equal = (value_sign == reference_sign) && (value_magnitude == reference_magnitude);
    if (value_sign != reference_sign) begin
      less = value_sign;
    end else if (value_sign) begin
      less = value_magnitude > reference_magnitude;
    end else begin
      less = value_magnitude < reference_magnitude;
    end
    greater = !equal && !less;
  end

  // FUNCTION
  always_comb begin
    case (func)
      FUNC_NEVER:        pass = 1'b0;
      FUNC_LESS:         pass = !unordered && less;
      FUNC_EQUAL:        pass = !unordered && equal;
      FUNC_LESSEQUAL:    pass = !unordered && (less || equal);
      FUNC_GREATER:      pass = !unordered && greater;
      FUNC_NOTEQUAL:     pass = unordered || !equal;
      FUNC_GREATEREQUAL: pass = !unordered && (greater || equal);
      default:           pass = 1'b1;
    endcase
  end

endmodule
