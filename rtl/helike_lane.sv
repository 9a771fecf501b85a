// One FP32 lane: operand unpack, fused multiply-add and write-back conversion.
module helike_lane (
  input  logic         clk,
  input  logic [8:3]   export_clk,     // open when cycle s holds an export
  input  logic [7:3]   alpha_clk,      // open when cycle s holds an alpha test

  // OPERAND SOURCES
  input  logic [127:0] bank_data,
  input  logic [31:0]  ib_data,
  input  logic [31:0]  const_data,

  // OPERAND CONTROL
  input  logic [2:0]   a_kind,
  input  logic [2:0]   b_kind,
  input  logic [2:0]   c_kind,
  input  logic [1:0]   a_bank,
  input  logic [1:0]   b_bank,
  input  logic [1:0]   c_bank,
  input  logic [1:0]   a_macro,
  input  logic [1:0]   b_macro,
  input  logic [1:0]   c_macro,
  input  logic         a_neg,
  input  logic         b_neg,
  input  logic         c_neg,
  input  logic [31:0]  a_shared,
  input  logic [31:0]  b_shared,
  input  logic [31:0]  c_shared,

  // WRITE-BACK CONTROL
  input  logic         saturate,
  input  logic [2:0]   alpha_func,
  input  logic [31:0]  alpha_ref,
  input  logic [1:0]   out_format,
  input  logic [1:0]   out_comp,

  // RESULTS
  output logic [31:0]  result,
  output logic         alpha_pass,
  output logic [15:0]  packed_value
);

  localparam logic [1:0] FORMAT_FP16 = 2'd1;
  localparam logic [1:0] FORMAT_FLOAT11 = 2'd2;
  localparam logic [31:0] ONE = 32'h3F80_0000;

  typedef struct packed {
    logic [2:0]  func;
    logic [31:0] reference;
  } alpha_t;

  typedef struct packed {
    logic [1:0]  out_format;
    logic [1:0]  out_comp;
  } format_t;

  // ---------------------------------------------------------------------------
  // OP STAGE
  // ---------------------------------------------------------------------------

  logic [31:0] a_value;
  logic [31:0] b_value;
  logic [31:0] c_value;

  helike_operand u_operand_a (
    .bank_data    (bank_data),
    .ib_data      (ib_data),
    .const_data   (const_data),
    .kind         (a_kind),
    .bank         (a_bank),
    .macro        (a_macro),
    .negate       (a_neg),
    .shared_value (a_shared),
    .value        (a_value)
  );

  helike_operand u_operand_b (
    .bank_data    (bank_data),
    .ib_data      (ib_data),
    .const_data   (const_data),
    .kind         (b_kind),
    .bank         (b_bank),
    .macro        (b_macro),
    .negate       (b_neg),
    .shared_value (b_shared),
    .value        (b_value)
  );

  helike_operand u_operand_c (
    .bank_data    (bank_data),
    .ib_data      (ib_data),
    .const_data   (const_data),
    .kind         (c_kind),
    .bank         (c_bank),
    .macro        (c_macro),
    .negate       (c_neg),
    .shared_value (c_shared),
    .value        (c_value)
  );

  logic [31:0] a_m1;
  logic [31:0] b_m1;
  logic [31:0] c_m1;

  always_ff @(posedge clk) begin
    a_m1 <= a_value;
    b_m1 <= b_value;
    c_m1 <= c_value;
  end

  // ---------------------------------------------------------------------------
  // M1 TO M4
  // ---------------------------------------------------------------------------

  logic [31:0] fma_result;
  logic [31:0] fma_result_next;

  helike_fma u_fma (
    .clk         (clk),
    .a           (a_m1),
    .b           (b_m1),
    .c           (c_m1),
    .result      (fma_result),
    .result_next (fma_result_next)
  );

  // EXPORT OPERAND
  // The packs and the alpha compares serve exports alone. They read a copy of the FMA result that is clocked
  // only when cycle 7 holds an export, so that between exports their inputs stand still; in the cycle of an
  // export the copy equals the FMA result.
  logic [31:0] export_result;

  always_ff @(posedge export_clk[7]) begin
    export_result <= fma_result_next;
  end

  // WRITE-BACK CONTROL PIPELINE
  // Entry s holds the control of the instruction in cycle s. Only an export reads the format and
  // component, and only an alpha-tested export the alpha reference and function, so those entries are
  // clocked only when their instruction is of that kind.
  logic    saturate_pipe [4:8];
  format_t [8:4] format_pipe;
  alpha_t  [8:4] alpha_pipe;

  always_ff @(posedge clk) begin
    saturate_pipe[4] <= saturate;
    for (int s = 5; s <= 8; s++) begin
      saturate_pipe[s] <= saturate_pipe[s-1];
    end
  end

  always_ff @(posedge export_clk[3]) begin
    format_pipe[4] <= '{out_format, out_comp};
  end

  always_ff @(posedge alpha_clk[3]) begin
    alpha_pipe[4] <= '{alpha_func, alpha_ref};
  end

  for (genvar s = 5; s <= 8; s++) begin : g_stage
    always_ff @(posedge export_clk[s-1]) begin
      format_pipe[s] <= format_pipe[s-1];
    end

    always_ff @(posedge alpha_clk[s-1]) begin
      alpha_pipe[s] <= alpha_pipe[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // WB STAGE
  // ---------------------------------------------------------------------------

  logic        saturate_wb;
  format_t     format_wb;
  alpha_t      alpha_wb;
  logic        saturate_zero;
  logic        saturate_one;
  logic        export_zero;
  logic        export_one;
  logic [31:0] value_wb;

  assign saturate_wb = saturate_pipe[8];
  assign format_wb = format_pipe[8];
  assign alpha_wb = alpha_pipe[8];

  // SATURATE
  // NaN and every negative value, -0 included, go to +0. Every other value whose exponent field is 127 or more
  // is at least 1.0 and goes to 1.0: infinity does, and 1.0 itself reads the same. The clamp to 0 is tested
  // first, so the decision needs the sign and the exponent alone, besides the NaN test. Only 0, 1.0 and the
  // value can leave the clamp, so the compare and the packs below work on all three side by side and the clamp
  // decision selects among their outputs, which keeps the decision out of series with the pack. The write-back
  // result and the export each take the decision from the value that they read.
  function automatic logic clamps_to_zero(input logic [31:0] value);
    return value[31] | ((&value[30:23]) & (|value[22:0]));
  endfunction

  function automatic logic clamps_to_one(input logic [31:0] value);
    return value[30] | (&value[29:23]);
  endfunction

  assign saturate_zero = saturate_wb & clamps_to_zero(fma_result);
  assign saturate_one = saturate_wb & clamps_to_one(fma_result);
  assign export_zero = saturate_wb & clamps_to_zero(export_result);
  assign export_one = saturate_wb & clamps_to_one(export_result);

  always_comb begin
    if (saturate_zero) begin
      value_wb = 32'd0;
    end else if (saturate_one) begin
      value_wb = ONE;
    end else begin
      value_wb = fma_result;
    end
  end

  // ALPHA TEST
  logic pass_fma;
  logic pass_zero;
  logic pass_one;
  logic pass_wb;

  helike_fp_compare u_alpha_compare (
    .value     (export_result),
    .reference (alpha_wb.reference),
    .func      (alpha_wb.func),
    .pass      (pass_fma)
  );

  helike_fp_compare u_alpha_compare_zero (
    .value     (32'd0),
    .reference (alpha_wb.reference),
    .func      (alpha_wb.func),
    .pass      (pass_zero)
  );

  helike_fp_compare u_alpha_compare_one (
    .value     (ONE),
    .reference (alpha_wb.reference),
    .func      (alpha_wb.func),
    .pass      (pass_one)
  );

  assign pass_wb = export_zero ? pass_zero : (export_one ? pass_one : pass_fma);

  // PACK
  logic [7:0]  unorm8_fma;
  logic [15:0] fp16_fma;
  logic [10:0] float11_fma;
  logic [9:0]  float10_fma;
  logic [7:0]  unorm8_one;
  logic [15:0] fp16_one;
  logic [10:0] float11_one;
  logic [9:0]  float10_one;
  logic [15:0] packed_wb;

  function automatic logic [15:0] select_format(
    input format_t     format,
    input logic [7:0]  unorm8,
    input logic [15:0] fp16,
    input logic [10:0] float11,
    input logic [9:0]  float10
  );
    if (format.out_format == FORMAT_FP16) begin
      return fp16;
    end else if (format.out_format == FORMAT_FLOAT11) begin
      case (format.out_comp)
        2'd0,
        2'd1:    return 16'(float11);
        2'd2:    return 16'(float10);
        default: return 16'd0;
      endcase
    end
    return 16'(unorm8);
  endfunction

  helike_pack_unorm8 u_pack_unorm8 (
    .value  (export_result),
    .result (unorm8_fma)
  );

  helike_pack_fp16 u_pack_fp16 (
    .value  (export_result),
    .result (fp16_fma)
  );

  helike_pack_float11 #(
    .MANTISSA_WIDTH (6)
  ) u_pack_float11 (
    .value  (export_result),
    .result (float11_fma)
  );

  helike_pack_float11 #(
    .MANTISSA_WIDTH (5)
  ) u_pack_float10 (
    .value  (export_result),
    .result (float10_fma)
  );

  helike_pack_unorm8 u_pack_unorm8_one (
    .value  (ONE),
    .result (unorm8_one)
  );

  helike_pack_fp16 u_pack_fp16_one (
    .value  (ONE),
    .result (fp16_one)
  );

  helike_pack_float11 #(
    .MANTISSA_WIDTH (6)
  ) u_pack_float11_one (
    .value  (ONE),
    .result (float11_one)
  );

  helike_pack_float11 #(
    .MANTISSA_WIDTH (5)
  ) u_pack_float10_one (
    .value  (ONE),
    .result (float10_one)
  );

  // Every format packs +0 to zero.
  always_comb begin
    if (export_zero) begin
      packed_wb = 16'd0;
    end else if (export_one) begin
      packed_wb = select_format(format_wb, unorm8_one, fp16_one, float11_one, float10_one);
    end else begin
      packed_wb = select_format(format_wb, unorm8_fma, fp16_fma, float11_fma, float10_fma);
    end
  end

  // WR REGISTERS
  // The output stage reads the pass bit and the packed value only in the cycle of an export.
  always_ff @(posedge clk) begin
    result <= value_wb;
  end

  always_ff @(posedge export_clk[8]) begin
    alpha_pass <= pass_wb;
    packed_value <= packed_wb;
  end

endmodule
