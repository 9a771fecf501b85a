package helike_model_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam logic [31:0] ONE_F32 = 32'h3F80_0000;
  localparam int MAX_PROGRAM = 64;
  localparam int SEARCH_STEPS = 32;

  // OPERAND KINDS
  localparam int KIND_REG = 0;
  localparam int KIND_UNORM8 = 1;
  localparam int KIND_FP16 = 2;
  localparam int KIND_CONST = 3;
  localparam int KIND_SHARED = 4;

  localparam int DST_REG = 1;
  localparam int DST_EXPORT = 2;

  // STAGE OPS AND ARGUMENTS
  localparam int OP_DISABLE = 0;
  localparam int OP_REPLACE = 1;
  localparam int OP_MODULATE = 2;
  localparam int OP_ADD = 3;
  localparam int OP_ADDSIGNED = 4;
  localparam int OP_INTERPOLATE = 5;
  localparam int OP_DOT3 = 6;

  localparam int ARG_TEXTURE = 0;
  localparam int ARG_DIFFUSE = 1;
  localparam int ARG_CURRENT = 2;
  localparam int ARG_CONSTANT = 3;

  localparam logic [31:0] RESET_STAGE0 = 32'h0011_0011;
  localparam logic [31:0] RESET_CONTROL = 32'h0700_3210;

  typedef struct packed {
    logic [2:0] kind;
    logic       neg;
    logic [8:0] index;
  } operand_t;

  // NUMBER HELPERS

  function automatic bit is_nan32(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic bit is_inf32(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic [31:0] flush32(logic [31:0] x);
    if (x[30:23] == 8'h00)
      return {x[31], 31'b0};
    return x;
  endfunction

  function automatic int msb512(logic [511:0] v);
    int position;
    position = 0;
    for (int width = 256; width >= 1; width = width / 2)
      if ((v >> (position + width)) != 0)
        position += width;
    return position;
  endfunction

  // Round m >> shift to nearest even.
  function automatic longint unsigned round_shift(longint unsigned m, int shift);
    longint unsigned q;
    longint unsigned rest;
    longint unsigned half;
    if (shift <= 0)
      return m;
    if (shift > 62)
      return 0;
    q = m >> shift;
    rest = m & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && q[0]))
      q = q + 1;
    return q;
  endfunction

  // UNPACK

  function automatic logic [31:0] unorm8_to_f32(logic [7:0] n);
    logic [47:0] quotient;
    logic [47:0] remainder;
    longint unsigned mantissa;
    int lead;
    int shift;
    int exponent;
    bit round_bit;
    bit sticky;
    if (n == 0)
      return 32'h0;
    quotient = (48'(n) << 40) / 48'd255;
    remainder = (48'(n) << 40) % 48'd255;
    lead = 0;
    for (int i = 0; i < 48; i++)
      if (quotient[i])
        lead = i;
    shift = lead - 23;
    mantissa = 64'(quotient >> shift);
    round_bit = quotient[shift - 1];
    sticky = ((quotient & ((48'd1 << (shift - 1)) - 1)) != 0) || remainder != 0;
    if (round_bit && (sticky || mantissa[0]))
      mantissa = mantissa + 1;
    exponent = lead - 40;
    if (mantissa == 64'd1 << 24) begin
      mantissa = mantissa >> 1;
      exponent++;
    end
    return {1'b0, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic logic [31:0] fp16_to_f32(logic [15:0] h);
    logic [9:0] fraction;
    int lead;
    logic [22:0] mantissa;
    fraction = h[9:0];
    if (h[14:10] == 5'd31)
      return fraction == 0 ? {h[15], 8'hFF, 23'b0} : CANONICAL_NAN;
    if (h[14:10] == 5'd0) begin
      if (fraction == 0)
        return {h[15], 31'b0};
      lead = 0;
      for (int i = 0; i < 10; i++)
        if (fraction[i])
          lead = i;
      mantissa = 23'(fraction) << (23 - lead);
      return {h[15], 8'(lead - 24 + 127), mantissa};
    end
    return {h[15], 8'(int'(h[14:10]) - 15 + 127), fraction, 13'b0};
  endfunction

  // FUSED MULTIPLY-ADD

  function automatic logic [31:0] fma32(logic [31:0] a_in, logic [31:0] b_in, logic [31:0] c_in);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    bit sign_p;
    bit sign_r;
    bit p_inf;
    bit p_zero;
    int exp_p;
    int exp_c;
    int exp_min;
    int lead;
    int exponent;
    int shift;
    logic [511:0] p_aligned;
    logic [511:0] c_aligned;
    logic [511:0] sum;
    logic [511:0] mantissa;
    logic [511:0] rest;
    logic [511:0] half;
    logic [47:0] product;

    a = flush32(a_in);
    b = flush32(b_in);
    c = flush32(c_in);
    if (is_nan32(a) || is_nan32(b) || is_nan32(c))
      return CANONICAL_NAN;
    sign_p = a[31] ^ b[31];
    if ((is_inf32(a) && b[30:0] == 0) || (is_inf32(b) && a[30:0] == 0))
      return CANONICAL_NAN;
    p_inf = is_inf32(a) || is_inf32(b);
    if (p_inf && is_inf32(c) && sign_p != c[31])
      return CANONICAL_NAN;
    if (p_inf)
      return {sign_p, 8'hFF, 23'b0};
    if (is_inf32(c))
      return c;

    p_zero = a[30:0] == 0 || b[30:0] == 0;
    if (p_zero && c[30:0] == 0)
      return {sign_p & c[31], 31'b0};
    if (p_zero)
      return c;

    product = {24'b0, 1'b1, a[22:0]} * {24'b0, 1'b1, b[22:0]};
    exp_p = int'(a[30:23]) + int'(b[30:23]) - 300;
    if (c[30:0] == 0) begin
      exp_min = exp_p;
      sum = 512'(product);
      sign_r = sign_p;
    end else begin
      exp_c = int'(c[30:23]) - 150;
      exp_min = exp_p < exp_c ? exp_p : exp_c;
      p_aligned = 512'(product) << (exp_p - exp_min);
      c_aligned = 512'({1'b1, c[22:0]}) << (exp_c - exp_min);
      if (sign_p == c[31]) begin
        sum = p_aligned + c_aligned;
        sign_r = sign_p;
      end else if (p_aligned >= c_aligned) begin
        sum = p_aligned - c_aligned;
        sign_r = sign_p;
      end else begin
        sum = c_aligned - p_aligned;
        sign_r = c[31];
      end
    end
    if (sum == 0)
      return 32'h0;

    lead = msb512(sum);
    exponent = lead + exp_min;
    if (lead > 23) begin
      shift = lead - 23;
      mantissa = sum >> shift;
      rest = sum & ((512'd1 << shift) - 1);
      half = 512'd1 << (shift - 1);
      if (rest > half || (rest == half && mantissa[0]))
        mantissa = mantissa + 1;
      if (mantissa == 512'd1 << 24) begin
        mantissa = mantissa >> 1;
        exponent++;
      end
    end else begin
      mantissa = sum << (23 - lead);
    end
    if (exponent + 127 >= 255)
      return {sign_r, 8'hFF, 23'b0};
    if (exponent + 127 < 1)
      return {sign_r, 31'b0};
    return {sign_r, 8'(exponent + 127), mantissa[22:0]};
  endfunction

  function automatic logic [31:0] saturate32(logic [31:0] x);
    if (is_nan32(x) || x[31])
      return 32'h0;
    if (x[30:0] > ONE_F32[30:0])
      return ONE_F32;
    return x;
  endfunction

  function automatic longint order_key(logic [31:0] x);
    return x[31] ? -longint'(x[30:0]) : longint'(x[30:0]);
  endfunction

  function automatic bit alpha_compare(int func, logic [31:0] value, logic [31:0] reference_in);
    logic [31:0] reference;
    longint left;
    longint right;
    reference = flush32(reference_in);
    if (func == 0)
      return 0;
    if (func == 7)
      return 1;
    if (is_nan32(value) || is_nan32(reference))
      return func == 5;
    left = order_key(flush32(value));
    right = order_key(reference);
    case (func)
      1: return left < right;
      2: return left == right;
      3: return left <= right;
      4: return left > right;
      5: return left != right;
      6: return left >= right;
      default: return 0;
    endcase
  endfunction

  // PACK

  function automatic logic [7:0] pack_unorm8(logic [31:0] x);
    longint unsigned scaled;
    int shift;
    if (is_nan32(x) || x[31] || x[30:23] == 0)
      return 8'h00;
    if (x[30:0] >= ONE_F32[30:0])
      return 8'hFF;
    scaled = 64'd255 * {40'b0, 1'b1, x[22:0]};
    shift = 150 - int'(x[30:23]);
    return 8'(round_shift(scaled, shift));
  endfunction

  // Small float with a 5-bit exponent, bias 15, and mantissa_bits of fraction.
  function automatic logic [15:0] pack_small(logic [30:0] magnitude, int mantissa_bits);
    longint unsigned m;
    longint unsigned r;
    int exponent;
    m = {40'b0, 1'b1, magnitude[22:0]};
    exponent = int'(magnitude[30:23]) - 127;
    if (exponent > 15)
      return 16'(31 << mantissa_bits);
    if (exponent >= -14) begin
      r = round_shift(m, 23 - mantissa_bits);
      if (r == 64'd1 << (mantissa_bits + 1)) begin
        r = r >> 1;
        exponent++;
      end
      if (exponent > 15)
        return 16'(31 << mantissa_bits);
      return 16'(((exponent + 15) << mantissa_bits) | (r & ((64'd1 << mantissa_bits) - 1)));
    end
    r = round_shift(m, 23 - mantissa_bits + (-14 - exponent));
    return 16'(r);
  endfunction

  function automatic logic [15:0] pack_fp16(logic [31:0] x);
    logic [15:0] packed_value;
    if (is_nan32(x))
      return 16'h7E00;
    if (is_inf32(x))
      return {x[31], 15'h7C00};
    if (x[30:23] == 0)
      return {x[31], 15'b0};
    packed_value = pack_small(x[30:0], 10);
    return {x[31], packed_value[14:0]};
  endfunction

  function automatic logic [10:0] pack_float11(logic [31:0] x);
    logic [15:0] packed_value;
    if (is_nan32(x))
      return 11'h7E0;
    if (x[31] || x[30:23] == 0)
      return 11'h0;
    if (is_inf32(x))
      return 11'h7C0;
    packed_value = pack_small(x[30:0], 6);
    return packed_value[10:0];
  endfunction

  function automatic logic [9:0] pack_float10(logic [31:0] x);
    logic [15:0] packed_value;
    if (is_nan32(x))
      return 10'h3F0;
    if (x[31] || x[30:23] == 0)
      return 10'h0;
    if (is_inf32(x))
      return 10'h3E0;
    packed_value = pack_small(x[30:0], 5);
    return packed_value[9:0];
  endfunction

  function automatic operand_t make_operand(int kind, bit neg, int index);
    operand_t result;
    result.kind = 3'(kind);
    result.neg = neg;
    result.index = 9'(index);
    return result;
  endfunction

  // CONFIGURATION STATE, EXPANSION AND EXECUTION

  class helike_config;
    logic [31:0] registers [16];
    logic [31:0] constants [256];
    bit          constant_known [256];

    int          length;
    int          move_count;
    bit          overflow;
    bit          slot_failure;
    bit          search_limited;      // stopped by SEARCH_STEPS
    int          search_steps;
    bit          greedy;              // placed by the first descent
    int          dst_kind [MAX_PROGRAM];
    int          out_comp [MAX_PROGRAM];
    bit          saturate [MAX_PROGRAM];
    bit          alpha_test [MAX_PROGRAM];
    operand_t    operands [MAX_PROGRAM][3];
    int          slot [MAX_PROGRAM];
    int          register_number [MAX_PROGRAM];

    int          macro_attribute [4];
    int          constant_row;

    function new();
      for (int i = 0; i < 16; i++)
        registers[i] = 32'h0;
      registers[0] = RESET_STAGE0;
      registers[2] = RESET_CONTROL;
      for (int i = 0; i < 256; i++) begin
        constants[i] = 32'h0;
        constant_known[i] = 0;
      end
      expand();
    endfunction

    function helike_config copy();
      helike_config other;
      other = new();
      other.registers = registers;
      other.constants = constants;
      other.constant_known = constant_known;
      other.expand();
      return other;
    endfunction

    // Reset keeps the constant memory and returns the registers to their reset values.
    function helike_config after_reset();
      helike_config other;
      other = new();
      other.constants = constants;
      other.constant_known = constant_known;
      other.expand();
      return other;
    endfunction

    function bit applies(logic [31:0] header, logic [2:0] instance_id);
      bit addressed;
      addressed = header[28] || header[31:29] == instance_id;
      return addressed && (header[27:24] == 4'd1 || header[27:24] == 4'd2);
    endfunction

    function helike_config applied(logic [31:0] words [5]);
      helike_config other;
      int index;
      other = copy();
      index = int'(words[0][21:16]);
      if (words[0][27:24] == 4'd1) begin
        for (int i = 0; i < 4; i++)
          if (4 * index + i < 7)
            other.registers[4 * index + i] = words[1 + i];
      end else if (words[0][27:24] == 4'd2) begin
        for (int i = 0; i < 4; i++) begin
          other.constants[4 * index + i] = words[1 + i];
          other.constant_known[4 * index + i] = 1;
        end
      end
      other.expand();
      return other;
    endfunction

    // ARGUMENTS

    function operand_t input_operand(int attribute, bit fp16, int component);
      if (!fp16)
        return make_operand(KIND_UNORM8, 0, attribute * 4 + component);
      if (component < 2)
        return make_operand(KIND_FP16, 0, attribute * 4 + 2 * component);
      return make_operand(KIND_FP16, 0, ((attribute + 1) % 8) * 4 + 2 * (component - 2));
    endfunction

    function operand_t argument(int stage, int code, int component, operand_t current [4]);
      logic [31:0] control;
      logic [31:0] stage_word;
      control = registers[2];
      stage_word = registers[stage];
      case (code)
        ARG_TEXTURE:
          if (stage == 0)
            return input_operand(int'(control[2:0]), control[3], component);
          else
            return input_operand(int'(control[10:8]), control[11], component);
        ARG_DIFFUSE:
          return input_operand(int'(control[6:4]), control[7], component);
        ARG_CURRENT:
          if (stage == 0)
            return input_operand(int'(control[6:4]), control[7], component);
          else
            return current[component];
        default:
          return make_operand(KIND_CONST, 0, 4 * int'(stage_word[31:26]) + component);
      endcase
    endfunction

    // EMISSION WITH MOVES

    function void add_raw(operand_t a, operand_t b, operand_t c, bit sat);
      if (length < MAX_PROGRAM) begin
        dst_kind[length] = DST_REG;
        out_comp[length] = 0;
        saturate[length] = sat;
        alpha_test[length] = 0;
        operands[length][0] = a;
        operands[length][1] = b;
        operands[length][2] = c;
      end
      length++;
    endfunction

    // Returns 1 when the operand fits the resources already taken, and takes them.
    function bit take_resources(operand_t x);
      int attribute;
      int first_macro;
      int macro_count;
      if (x.kind == KIND_CONST) begin
        if (constant_row >= 0 && constant_row != int'(x.index))
          return 0;
        constant_row = int'(x.index);
        return 1;
      end
      if (x.kind != KIND_UNORM8 && x.kind != KIND_FP16)
        return 1;
      attribute = int'(x.index[4:2]);
      first_macro = (int'(x.index[1:0]) + attribute) % 4;
      macro_count = x.kind == KIND_FP16 ? 2 : 1;
      for (int i = 0; i < macro_count; i++)
        if (macro_attribute[(first_macro + i) % 4] >= 0 && macro_attribute[(first_macro + i) % 4] != attribute)
          return 0;
      for (int i = 0; i < macro_count; i++)
        macro_attribute[(first_macro + i) % 4] = attribute;
      return 1;
    endfunction

    function operand_t reg_operand(int producer, bit neg);
      return make_operand(KIND_REG, neg, producer);
    endfunction

    function int emit(operand_t a, operand_t b, operand_t c, bit sat = 0);
      operand_t sources [3];
      operand_t plain;
      sources[0] = a;
      sources[1] = b;
      sources[2] = c;
      for (int i = 0; i < 4; i++)
        macro_attribute[i] = -1;
      constant_row = -1;
      for (int i = 0; i < 3; i++) begin
        if (!take_resources(sources[i])) begin
          plain = sources[i];
          plain.neg = 0;
          add_raw(plain, make_operand(KIND_SHARED, 0, 1), make_operand(KIND_SHARED, 1, 0), 0);
          move_count++;
          sources[i] = reg_operand(length - 1, sources[i].neg);
        end
      end
      add_raw(sources[0], sources[1], sources[2], sat);
      return length - 1;
    endfunction

    function operand_t negated(operand_t x);
      operand_t result;
      result = x;
      result.neg = !x.neg;
      return result;
    endfunction

    // An FP16 input or a constant can hold any value, so a stage result that reads one is clamped.
    function bit unbounded(operand_t x);
      return x.kind == KIND_FP16 || x.kind == KIND_CONST;
    endfunction

    function bit stage_saturates(int op, operand_t a1, operand_t a2, operand_t factor);
      case (op)
        OP_ADD, OP_ADDSIGNED: return 1;
        OP_MODULATE: return unbounded(a1) || unbounded(a2);
        OP_INTERPOLATE: return unbounded(a1) || unbounded(a2) || unbounded(factor);
        default: return unbounded(a1);
      endcase
    endfunction

    function int emit_component(int op, operand_t a1, operand_t a2, operand_t factor);
      int x;
      bit sat;
      operand_t one;
      operand_t minus_zero;
      one = make_operand(KIND_SHARED, 0, 1);
      minus_zero = make_operand(KIND_SHARED, 1, 0);
      sat = stage_saturates(op, a1, a2, factor);
      case (op)
        OP_MODULATE:
          return emit(a1, a2, minus_zero, sat);
        OP_ADD:
          return emit(a1, one, a2, sat);
        OP_ADDSIGNED: begin
          x = emit(a1, one, a2);
          return emit(reg_operand(x, 0), one, make_operand(KIND_SHARED, 1, 2), sat);
        end
        OP_INTERPOLATE: begin
          x = emit(a1, one, negated(a2));
          return emit(reg_operand(x, 0), factor, a2, sat);
        end
        default:
          return emit(a1, one, minus_zero, sat);
      endcase
    endfunction

    function bit plain_product(int index);
      operand_t c;
      if (index >= MAX_PROGRAM)
        return 0;
      c = operands[index][2];
      return !saturate[index] && c.kind == KIND_SHARED && c.neg && c.index == 0;
    endfunction

    function void expand();
      logic [31:0] control;
      int color_op [2];
      int alpha_op [2];
      int color_arg [2][3];
      int alpha_arg [2][3];
      bit run_stage1;
      int last_stage;
      operand_t current [4];
      operand_t next [4];
      int last_index [4];
      bit dot3;
      int dot_result;
      int u [3];
      int v [3];
      int p;
      int q;
      int fog_factor;
      int tinted [3];
      operand_t one;
      operand_t minus_zero;

      length = 0;
      move_count = 0;
      overflow = 0;
      slot_failure = 0;
      search_limited = 0;
      search_steps = 0;
      greedy = 0;
      control = registers[2];
      one = make_operand(KIND_SHARED, 0, 1);
      minus_zero = make_operand(KIND_SHARED, 1, 0);

      // Effective state
      for (int s = 0; s < 2; s++) begin
        color_op[s] = int'(registers[s][2:0]) == 7 ? OP_DISABLE : int'(registers[s][2:0]);
        alpha_op[s] = int'(registers[s][18:16]) == 7 ? OP_DISABLE : int'(registers[s][18:16]);
        color_arg[s][0] = int'(registers[s][5:4]);
        color_arg[s][1] = int'(registers[s][7:6]);
        color_arg[s][2] = int'(registers[s][9:8]);
        alpha_arg[s][0] = int'(registers[s][21:20]);
        alpha_arg[s][1] = int'(registers[s][23:22]);
        alpha_arg[s][2] = int'(registers[s][25:24]);
      end
      if (color_op[0] == OP_DISABLE) begin
        color_op[0] = OP_REPLACE;
        color_arg[0][0] = ARG_DIFFUSE;
        alpha_op[0] = OP_REPLACE;
        alpha_arg[0][0] = ARG_DIFFUSE;
        run_stage1 = 0;
      end else begin
        run_stage1 = color_op[1] != OP_DISABLE;
      end
      for (int s = 0; s < 2; s++)
        if (alpha_op[s] == OP_DISABLE || alpha_op[s] == OP_DOT3) begin
          alpha_op[s] = OP_REPLACE;
          alpha_arg[s][0] = ARG_CURRENT;
        end
      last_stage = run_stage1 ? 1 : 0;

      // Stages
      for (int c = 0; c < 4; c++)
        current[c] = make_operand(KIND_SHARED, 0, 0);
      dot3 = 0;
      dot_result = 0;
      for (int s = 0; s <= last_stage; s++) begin
        dot3 = color_op[s] == OP_DOT3;
        if (dot3) begin
          for (int c = 0; c < 3; c++)
            u[c] = emit(argument(s, color_arg[s][0], c, current), make_operand(KIND_SHARED, 0, 3),
                        make_operand(KIND_SHARED, 1, 1));
          for (int c = 0; c < 3; c++)
            v[c] = emit(argument(s, color_arg[s][1], c, current), make_operand(KIND_SHARED, 0, 3),
                        make_operand(KIND_SHARED, 1, 1));
          p = emit(reg_operand(u[0], 0), reg_operand(v[0], 0), minus_zero);
          q = emit(reg_operand(u[1], 0), reg_operand(v[1], 0), reg_operand(p, 0));
          dot_result = emit(reg_operand(u[2], 0), reg_operand(v[2], 0), reg_operand(q, 0), 1);
          for (int c = 0; c < 4; c++) begin
            last_index[c] = dot_result;
            next[c] = reg_operand(dot_result, 0);
          end
        end else begin
          for (int c = 0; c < 3; c++) begin
            last_index[c] = emit_component(color_op[s], argument(s, color_arg[s][0], c, current),
                                           argument(s, color_arg[s][1], c, current),
                                           argument(s, color_arg[s][2], 3, current));
            next[c] = reg_operand(last_index[c], 0);
          end
          last_index[3] = emit_component(alpha_op[s], argument(s, alpha_arg[s][0], 3, current),
                                         argument(s, alpha_arg[s][1], 3, current),
                                         argument(s, alpha_arg[s][2], 3, current));
          next[3] = reg_operand(last_index[3], 0);
        end
        current = next;
      end

      // Exports and fog
      if (!control[20]) begin
        if (dot3) begin
          for (int c = 0; c < 4; c++) begin
            add_raw(reg_operand(dot_result, 0), one, minus_zero, 0);
            mark_export(length - 1, c);
          end
        end else begin
          for (int c = 0; c < 4; c++)
            mark_export(last_index[c], c);
        end
      end else begin
        if (dot3) begin
          add_raw(reg_operand(dot_result, 0), one, minus_zero, 0);
          mark_export(length - 1, 3);
        end else begin
          mark_export(last_index[3], 3);
        end
        for (int c = 0; c < 3; c++) begin
          tinted[c] = -1;
          if (!dot3 && plain_product(last_index[c])) begin
            operands[last_index[c]][2] = make_operand(KIND_SHARED, 1, 6 + c);
            tinted[c] = last_index[c];
          end
        end
        for (int c = 0; c < 3; c++)
          if (tinted[c] < 0) begin
            add_raw(current[c], one, make_operand(KIND_SHARED, 1, 6 + c), 0);
            tinted[c] = length - 1;
          end
        add_raw(input_operand(int'(control[14:12]), control[15], 0), make_operand(KIND_SHARED, 0, 4),
                make_operand(KIND_SHARED, 0, 5), 1);
        fog_factor = length - 1;
        for (int c = 0; c < 3; c++) begin
          add_raw(reg_operand(tinted[c], 0), reg_operand(fog_factor, 0), make_operand(KIND_SHARED, 0, 6 + c), 0);
          mark_export(length - 1, c);
        end
      end

      if (length > 16)
        overflow = 1;
      else
        allocate_slots();
    endfunction

    function void mark_export(int index, int component);
      if (index >= MAX_PROGRAM)
        return;
      dst_kind[index] = DST_EXPORT;
      out_comp[index] = component;
      alpha_test[index] = component == 3;
    endfunction

    // SLOTS AND REGISTERS

    function bit reads(int reader, int producer);
      for (int k = 0; k < 3; k++)
        if (operands[reader][k].kind == KIND_REG && int'(operands[reader][k].index) == producer)
          return 1;
      return 0;
    endfunction

    // Banks that instruction i must avoid, from the slots of instructions 0 to i - 1
    function bit [3:0] blocked_banks(int i);
      bit [3:0] blocked;
      blocked = 4'b0;
      for (int k = 0; k < 3; k++)
        if (operands[i][k].kind == KIND_REG)
          blocked[slot[operands[i][k].index]] = 1;
      if (dst_kind[i] == DST_REG)
        for (int later = i + 1; later < length; later++)
          if (reads(later, i))
            for (int k = 0; k < 3; k++)
              if (operands[later][k].kind == KIND_REG && int'(operands[later][k].index) < i)
                blocked[slot[operands[later][k].index]] = 1;
      return blocked;
    endfunction

    // DEPTH-FIRST SLOT SEARCH
    // One step either places instruction i on its next untried candidate and
    // moves on, or goes back to i - 1.
    function void allocate_slots();
      int used [4];
      bit [3:0] tried [MAX_PROGRAM];
      bit [3:0] blocked;
      int i;
      int start;
      int chosen;
      search_steps = 0;
      search_limited = 0;
      greedy = 1;
      i = 0;
      tried[0] = 4'b0;
      while (i < length) begin
        if (search_steps >= SEARCH_STEPS) begin
          overflow = 1;
          slot_failure = 1;
          search_limited = 1;
          return;
        end
        search_steps++;
        blocked = blocked_banks(i);
        start = i == 0 ? 0 : (slot[i - 1] + 1) % 4;
        chosen = -1;
        for (int offset = 0; offset < 4; offset++)
          if (chosen < 0 && !blocked[(start + offset) % 4] && !tried[i][(start + offset) % 4])
            chosen = (start + offset) % 4;
        if (chosen >= 0) begin
          slot[i] = chosen;
          tried[i][chosen] = 1;
          i++;
          if (i < length)
            tried[i] = 4'b0;
        end else begin
          greedy = 0;
          if (i == 0) begin
            overflow = 1;
            slot_failure = 1;
            return;
          end
          i--;
        end
      end

      for (int b = 0; b < 4; b++)
        used[b] = 0;
      for (int n = 0; n < length; n++) begin
        register_number[n] = -1;
        if (dst_kind[n] == DST_REG) begin
          register_number[n] = 4 * used[slot[n]] + slot[n];
          used[slot[n]]++;
        end
      end
    endfunction

    // EXECUTION

    function logic [31:0] shared_value(int select);
      case (select)
        0: return 32'h0;
        1: return ONE_F32;
        2: return 32'h3F00_0000;
        3: return 32'h4000_0000;
        4: return registers[4];
        5: return registers[5];
        6: return unorm8_to_f32(registers[6][7:0]);
        7: return unorm8_to_f32(registers[6][15:8]);
        8: return unorm8_to_f32(registers[6][23:16]);
        default: return 32'h0;
      endcase
    endfunction

    function bit uses_unknown_constant();
      if (overflow)
        return 0;
      for (int i = 0; i < length; i++)
        for (int k = 0; k < 3; k++)
          if (operands[i][k].kind == KIND_CONST && !constant_known[operands[i][k].index])
            return 1;
      return 0;
    endfunction

    function int beat_count();
      return registers[2][17:16] == 2'd1 ? 2 : 1;
    endfunction

    // attributes[p][k] is attribute k of pixel p.
    function void run_group(input logic [31:0] attributes [8][8], input logic [7:0] mask,
                            output logic [255:0] data [2], output logic [7:0] kill);
      logic [31:0] values [MAX_PROGRAM];
      logic [31:0] outputs [4];
      logic [31:0] sources [3];
      logic [31:0] raw;
      logic [31:0] result;
      operand_t x;
      bit pass;
      int attribute;
      int byte_index;
      logic [1:0] format;

      format = registers[2][17:16];
      data[0] = '0;
      data[1] = '0;
      kill = 8'hFF;
      if (overflow)
        return;
      for (int p = 0; p < 8; p++) begin
        pass = 1;
        for (int c = 0; c < 4; c++)
          outputs[c] = 32'h0;
        for (int i = 0; i < length; i++) begin
          for (int k = 0; k < 3; k++) begin
            x = operands[i][k];
            attribute = int'(x.index[4:2]);
            byte_index = int'(x.index[1:0]);
            case (int'(x.kind))
              KIND_REG: raw = values[x.index];
              KIND_UNORM8: raw = unorm8_to_f32(attributes[p][attribute][8 * byte_index +: 8]);
              KIND_FP16: raw = fp16_to_f32(attributes[p][attribute][8 * byte_index +: 16]);
              KIND_CONST: raw = constants[x.index];
              default: raw = shared_value(int'(x.index));
            endcase
            if (x.neg)
              raw[31] = !raw[31];
            sources[k] = flush32(raw);
          end
          result = fma32(sources[0], sources[1], sources[2]);
          if (saturate[i])
            result = saturate32(result);
          values[i] = result;
          if (dst_kind[i] == DST_EXPORT) begin
            outputs[out_comp[i]] = result;
            if (alpha_test[i])
              pass = alpha_compare(int'(registers[2][26:24]), result, registers[3]);
          end
        end
        kill[p] = !mask[p] || !pass;
        if (!kill[p]) begin
          case (format)
            2'd1: begin
              data[0][32 * p +: 32] = {pack_fp16(outputs[1]), pack_fp16(outputs[0])};
              data[1][32 * p +: 32] = {pack_fp16(outputs[3]), pack_fp16(outputs[2])};
            end
            2'd2:
              data[0][32 * p +: 32] = {pack_float10(outputs[2]), pack_float11(outputs[1]), pack_float11(outputs[0])};
            default:
              data[0][32 * p +: 32] = {pack_unorm8(outputs[3]), pack_unorm8(outputs[2]),
                                       pack_unorm8(outputs[1]), pack_unorm8(outputs[0])};
          endcase
        end
      end
    endfunction

    function string describe();
      string text;
      string outcome;
      outcome = "";
      if (search_limited)
        outcome = " (search limit)";
      else if (slot_failure)
        outcome = " (no slot assignment)";
      text = $sformatf("STAGE0=%08h STAGE1=%08h CONTROL=%08h ALPHA_REF=%08h length=%0d moves=%0d overflow=%0d%s",
                       registers[0], registers[1], registers[2], registers[3], length, move_count, overflow, outcome);
      text = {text, $sformatf(" steps=%0d", search_steps)};
      return text;
    endfunction
  endclass

endpackage
