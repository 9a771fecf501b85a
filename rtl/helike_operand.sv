// Operand select, unpack, negate and denormal flush for one FMA source.
module helike_operand (
  input  logic [127:0] bank_data,
  input  logic [31:0]  ib_data,
  input  logic [31:0]  const_data,
  input  logic [2:0]   kind,
  input  logic [1:0]   bank,
  input  logic [1:0]   macro,
  input  logic         negate,
  input  logic [31:0]  shared_value,
  output logic [31:0]  value
);

  localparam logic [2:0] KIND_REG = 3'd0;
  localparam logic [2:0] KIND_UNORM8 = 3'd1;
  localparam logic [2:0] KIND_FP16 = 3'd2;
  localparam logic [2:0] KIND_CONST = 3'd3;

  logic [1:0]  high_macro;
  logic [7:0]  low_byte;
  logic [7:0]  high_byte;
  logic [31:0] unorm_value;
  logic [31:0] half_value;
  logic        half_nan;
  logic [31:0] reg_word;
  logic [31:0] selected;
  logic        selected_nan;

  function automatic logic [31:0] flush(input logic [31:0] word);
    return (word[30:23] == 8'd0) ? {word[31], 31'd0} : word;
  endfunction

  function automatic logic is_nan(input logic [31:0] word);
    return (word[30:23] == 8'hFF) && (word[22:0] != 23'd0);
  endfunction

  // UNPACK
  assign high_macro = macro + 2'd1;
  assign low_byte = ib_data[8*macro +: 8];
  assign high_byte = ib_data[8*high_macro +: 8];

  helike_unpack_unorm8 u_unpack_unorm8 (
    .value  (low_byte),
    .result (unorm_value)
  );

  helike_unpack_fp16 u_unpack_fp16 (
    .value  ({high_byte, low_byte}),
    .result (half_value)
  );

  assign half_nan = (high_byte[6:2] == 5'd31) && ({high_byte[1:0], low_byte} != 10'd0);

  // SELECT AND FLUSH
  // Unpacked values are never denormal, so only the FP32 words are flushed,
  // and that is done ahead of the select to keep it off the unpack path.
  assign reg_word = bank_data[32*bank +: 32];

  always_comb begin
    case (kind)
      KIND_REG: begin
        selected = flush(reg_word);
        selected_nan = is_nan(reg_word);
      end
      KIND_UNORM8: begin
        selected = unorm_value;
        selected_nan = 1'b0;
      end
      KIND_FP16: begin
        selected = half_value;
        selected_nan = half_nan;
      end
      KIND_CONST: begin
        selected = flush(const_data);
        selected_nan = is_nan(const_data);
      end
      default: begin
        selected = flush(shared_value);
        selected_nan = is_nan(shared_value);
      end
    endcase
  end

  // NEGATE
  assign value = {selected[31] ^ (negate & ~selected_nan), selected[30:0]};

endmodule
