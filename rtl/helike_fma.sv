// FP32 fused multiply-add with one rounding to nearest even, in four stages.
module helike_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] result,
  output logic [31:0] result_next   // the result ahead of its register, for copies clocked by their own gates
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [75:0] wide_sum(input logic [75:0] x, input logic [75:0] y, input logic [75:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [75:0] wide_carry(input logic [75:0] x, input logic [75:0] y, input logic [75:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ---------------------------------------------------------------------------
  // M1 DECODE
  // ---------------------------------------------------------------------------

  logic       sign_a;
  logic       sign_b;
  logic       sign_c;
  logic [7:0] exp_a;
  logic [7:0] exp_b;
  logic [7:0] exp_c;
  logic       zero_a;
  logic       zero_b;
  logic       zero_c;
  logic       inf_a;
  logic       inf_b;
  logic       inf_c;
  logic       nan_a;
  logic       nan_b;
  logic       nan_c;
  logic       sign_product;
  logic       subtract;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = c[31];
  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign exp_c = c[30:23];

  // Sources arrive flushed, so a zero exponent is a zero.
  assign zero_a = exp_a == 8'd0;
  assign zero_b = exp_b == 8'd0;
  assign zero_c = exp_c == 8'd0;
  assign inf_a = (exp_a == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b = (exp_b == 8'hFF) && (b[22:0] == 23'd0);
  assign inf_c = (exp_c == 8'hFF) && (c[22:0] == 23'd0);
  assign nan_a = (exp_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exp_b == 8'hFF) && (b[22:0] != 23'd0);
  assign nan_c = (exp_c == 8'hFF) && (c[22:0] != 23'd0);

  assign sign_product = sign_a ^ sign_b;
  assign subtract = sign_product ^ sign_c;

  // M1 SPECIAL CASES
  logic        invalid;
  logic        special_m1;
  logic [31:0] special_value_m1;

  assign invalid = (inf_a & zero_b) | (zero_a & inf_b) | ((inf_a | inf_b) & inf_c & subtract);

  always_comb begin
    special_m1 = 1'b1;
    if (nan_a | nan_b | nan_c | invalid) begin
      special_value_m1 = CANONICAL_NAN;
    end else if (inf_a | inf_b) begin
      special_value_m1 = {sign_product, 8'hFF, 23'd0};
    end else if (inf_c) begin
      special_value_m1 = {sign_c, 8'hFF, 23'd0};
    end else if (zero_a | zero_b) begin
      special_value_m1 = zero_c ? {sign_product & sign_c, 31'd0} : c;
    end else begin
      special_m1 = 1'b0;
      special_value_m1 = CANONICAL_NAN;
    end
  end

  // M1 EXPONENT AND ALIGNMENT
  // The window is 76 bits. The product sits in bits 47:0 and the addend starts
  // in bits 73:50, so it is shifted right by exp_a + exp_b - exp_c - 100.
  logic signed [10:0] shift_signed;
  logic               addend_large;
  logic [6:0]         align;
  logic [97:0]        aligned;
  logic [73:0]        addend_window;
  logic               sticky_m1;
  logic signed [10:0] exp_base_m1;
  logic [75:0]        addend_row_m1;

  assign shift_signed = 11'(exp_a) + 11'(exp_b) - 11'(exp_c) - 11'sd100;
  assign addend_large = (shift_signed < 0) && !zero_c;

  always_comb begin
    if (shift_signed < 0) begin
      align = 7'd0;
    end else if (shift_signed > 11'sd74) begin
      align = 7'd74;
    end else begin
      align = shift_signed[6:0];
    end
  end

  // An addend above the product is left at shift 0. The product then lies at
  // least two bits below the addend's round bit and only acts as sticky, so
  // its exact position does not change the rounded result.
  assign aligned = {zero_c ? 24'd0 : {1'b1, c[22:0]}, 74'd0} >> align;
  assign addend_window = aligned[97:24];
  assign sticky_m1 = |aligned[23:0];
  assign addend_row_m1 = subtract ? ~{2'b00, addend_window} : {2'b00, addend_window};

  // Biased exponent of window bit 74.
  assign exp_base_m1 = addend_large ? 11'(exp_c) + 11'sd1 : 11'(exp_a) + 11'(exp_b) - 11'sd99;

  // M1 PARTIAL PRODUCTS
  logic [23:0] sig_a;
  logic [23:0] sig_b;
  logic [47:0] partial [0:23];
  logic [47:0] level1 [0:15];
  logic [47:0] level2 [0:10];
  logic [47:0] level3 [0:7];
  logic [47:0] level4 [0:5];
  logic [47:0] level5 [0:3];

  assign sig_a = {1'b1, a[22:0]};
  assign sig_b = {1'b1, b[22:0]};

  for (genvar i = 0; i < 24; i++) begin : g_partial
    assign partial[i] = sig_b[i] ? (48'(sig_a) << i) : 48'd0;
  end

  // M1 CARRY-SAVE TREE
  for (genvar g = 0; g < 8; g++) begin : g_level1
    assign level1[2*g] = csa_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
    assign level1[2*g+1] = csa_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
  end

  for (genvar g = 0; g < 5; g++) begin : g_level2
    assign level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    assign level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end
  assign level2[10] = level1[15];

  for (genvar g = 0; g < 3; g++) begin : g_level3
    assign level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    assign level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
  end
  assign level3[6] = level2[9];
  assign level3[7] = level2[10];

  for (genvar g = 0; g < 2; g++) begin : g_level4
    assign level4[2*g] = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
    assign level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
  end
  assign level4[4] = level3[6];
  assign level4[5] = level3[7];

  for (genvar g = 0; g < 2; g++) begin : g_level5
    assign level5[2*g] = csa_sum(level4[3*g], level4[3*g+1], level4[3*g+2]);
    assign level5[2*g+1] = csa_carry(level4[3*g], level4[3*g+1], level4[3*g+2]);
  end

  // M1 REGISTERS
  logic [47:0]        product_rows_m2 [0:3];
  logic [75:0]        addend_row_m2;
  logic               subtract_m2;
  logic               sticky_m2;
  logic               sign_product_m2;
  logic               sign_c_m2;
  logic signed [10:0] exp_base_m2;
  logic               special_m2;
  logic [31:0]        special_value_m2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_rows_m2[i] <= level5[i];
    end
    addend_row_m2 <= addend_row_m1;
    subtract_m2 <= subtract;
    sticky_m2 <= sticky_m1;
    sign_product_m2 <= sign_product;
    sign_c_m2 <= sign_c;
    exp_base_m2 <= exp_base_m1;
    special_m2 <= special_m1;
    special_value_m2 <= special_value_m1;
  end

  // ---------------------------------------------------------------------------
  // M2 COMPRESSION
  // ---------------------------------------------------------------------------

  logic [75:0] row0;
  logic [75:0] row1;
  logic [75:0] row2;
  logic [75:0] row3;
  logic [75:0] level6_sum;
  logic [75:0] level6_carry;
  logic [75:0] level7_sum;
  logic [75:0] level7_carry;
  logic [75:0] level8_sum;
  logic [75:0] level8_carry;

  assign row0 = 76'(product_rows_m2[0]);
  assign row1 = 76'(product_rows_m2[1]);
  assign row2 = 76'(product_rows_m2[2]);
  assign row3 = 76'(product_rows_m2[3]);

  assign level6_sum = wide_sum(row0, row1, row2);
  assign level6_carry = wide_carry(row0, row1, row2);
  assign level7_sum = wide_sum(level6_sum, level6_carry, row3);
  assign level7_carry = wide_carry(level6_sum, level6_carry, row3);
  assign level8_sum = wide_sum(level7_sum, level7_carry, addend_row_m2);
  assign level8_carry = wide_carry(level7_sum, level7_carry, addend_row_m2);

  // M2 ADD
  // For a subtraction the tree holds P - C - 1. A negative sum gives C - P by
  // inversion alone. A positive one needs the +1 unless addend bits fell into
  // sticky, in which case the true value lies between the sum and sum + 1.
  logic [75:0] sum_plain;
  logic [74:0] sum_incremented;
  logic        negative;
  logic [74:0] magnitude_m2;
  logic        sign_m2;

  assign sum_plain = level8_sum + level8_carry;
  assign sum_incremented = level8_sum[74:0] + level8_carry[74:0] + 75'd1;
  assign negative = subtract_m2 & sum_plain[75];

  always_comb begin
    if (negative) begin
      magnitude_m2 = ~sum_plain[74:0];
    end else if (subtract_m2 & ~sticky_m2) begin
      magnitude_m2 = sum_incremented;
    end else begin
      magnitude_m2 = sum_plain[74:0];
    end
  end

  assign sign_m2 = negative ? sign_c_m2 : sign_product_m2;

  // M2 REGISTERS
  logic [74:0]        magnitude_m3;
  logic               sign_m3;
  logic               sticky_m3;
  logic signed [10:0] exp_base_m3;
  logic               special_m3;
  logic [31:0]        special_value_m3;

  always_ff @(posedge clk) begin
    magnitude_m3 <= magnitude_m2;
    sign_m3 <= sign_m2;
    sticky_m3 <= sticky_m2;
    exp_base_m3 <= exp_base_m2;
    special_m3 <= special_m2;
    special_value_m3 <= special_value_m2;
  end

  // ---------------------------------------------------------------------------
  // M3 NORMALIZE
  // ---------------------------------------------------------------------------

  logic [6:0]  leading_zeros;
  logic        magnitude_zero;
  logic [74:0] normalized_m3;

  // The pad bit below the magnitude bounds the count at 75.
  helike_lzc #(
    .LEVELS (7)
  ) u_lzc (
    .value  ({magnitude_m3, 1'b1, 52'd0}),
    .count  (leading_zeros)
  );

  assign magnitude_zero = magnitude_m3 == 75'd0;
  assign normalized_m3 = magnitude_m3 << leading_zeros;

  // M3 REGISTERS
  logic [74:0]        normalized_m4;
  logic [6:0]         leading_zeros_m4;
  logic               magnitude_zero_m4;
  logic               sign_m4;
  logic               sticky_m4;
  logic signed [10:0] exp_base_m4;
  logic               special_m4;
  logic [31:0]        special_value_m4;

  always_ff @(posedge clk) begin
    normalized_m4 <= normalized_m3;
    leading_zeros_m4 <= leading_zeros;
    magnitude_zero_m4 <= magnitude_zero;
    sign_m4 <= sign_m3;
    sticky_m4 <= sticky_m3;
    exp_base_m4 <= exp_base_m3;
    special_m4 <= special_m3;
    special_value_m4 <= special_value_m3;
  end

  // ---------------------------------------------------------------------------
  // M4 ROUND
  // ---------------------------------------------------------------------------

  logic [23:0]        mantissa;
  logic               round_bit;
  logic               sticky_all;
  logic               round_up;
  logic [24:0]        rounded;
  logic signed [10:0] exp_final;
  logic [31:0]        result_m4;

  assign mantissa = normalized_m4[74:51];
  assign round_bit = normalized_m4[50];
  assign sticky_all = (|normalized_m4[49:0]) | sticky_m4;
  assign round_up = round_bit & (sticky_all | mantissa[0]);
  assign rounded = 25'(mantissa) + 25'(round_up);
  assign exp_final = exp_base_m4 - 11'(leading_zeros_m4) + 11'(rounded[24]);

  // An exact zero sum is +0. A result whose rounded exponent is below the
  // normal range flushes to zero with the sign of the exact result.
  always_comb begin
    if (special_m4) begin
      result_m4 = special_value_m4;
    end else if (magnitude_zero_m4) begin
      result_m4 = 32'd0;
    end else if (exp_final < 11'sd1) begin
      result_m4 = {sign_m4, 31'd0};
    end else if (exp_final > 11'sd254) begin
      result_m4 = {sign_m4, 8'hFF, 23'd0};
    end else begin
      result_m4 = {sign_m4, exp_final[7:0], rounded[22:0]};
    end
  end

  assign result_next = result_m4;

  always_ff @(posedge clk) begin
    result <= result_m4;
  end

endmodule
