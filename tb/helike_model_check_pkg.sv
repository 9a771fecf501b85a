package helike_model_check_pkg;
  import helike_model_pkg::*;

  int checks;
  int failures;

  function automatic void expect_word(string what, logic [31:0] got, logic [31:0] want);
    checks++;
    if (got !== want) begin
      failures++;
      $display("BENCH FAIL: model %s gives %08h, expected %08h", what, got, want);
    end
  endfunction

  // KNOWN ANSWERS

  function automatic void check_unpack();
    expect_word("unorm8 0", unorm8_to_f32(8'd0), 32'h0000_0000);
    expect_word("unorm8 1", unorm8_to_f32(8'd1), 32'h3B80_8081);
    expect_word("unorm8 51", unorm8_to_f32(8'd51), 32'h3E4C_CCCD);
    expect_word("unorm8 128", unorm8_to_f32(8'd128), 32'h3F00_8081);
    expect_word("unorm8 255", unorm8_to_f32(8'd255), 32'h3F80_0000);
    expect_word("fp16 1.0", fp16_to_f32(16'h3C00), 32'h3F80_0000);
    expect_word("fp16 smallest denormal", fp16_to_f32(16'h0001), 32'h3380_0000);
    expect_word("fp16 largest denormal", fp16_to_f32(16'h03FF), 32'h387F_C000);
    expect_word("fp16 -0", fp16_to_f32(16'h8000), 32'h8000_0000);
    expect_word("fp16 max", fp16_to_f32(16'h7BFF), 32'h477F_E000);
    expect_word("fp16 -inf", fp16_to_f32(16'hFC00), 32'hFF80_0000);
    expect_word("fp16 NaN", fp16_to_f32(16'h7E00), 32'h7FC0_0000);
    expect_word("fp16 negative NaN", fp16_to_f32(16'hFC01), 32'h7FC0_0000);
  endfunction

  function automatic void check_fma();
    expect_word("tie to even down", fma32(32'h3F80_0000, 32'h3F80_0000, 32'h3380_0000), 32'h3F80_0000);
    expect_word("tie to even up", fma32(32'h3F80_0001, 32'h3F80_0000, 32'h3380_0000), 32'h3F80_0002);
    expect_word("inf times zero", fma32(32'h7F80_0000, 32'h0000_0000, 32'h3F80_0000), 32'h7FC0_0000);
    expect_word("inf minus inf", fma32(32'h7F80_0000, 32'h3F80_0000, 32'hFF80_0000), 32'h7FC0_0000);
    expect_word("NaN input", fma32(32'h3F80_0000, 32'hFFC1_2345, 32'h0), 32'h7FC0_0000);
    expect_word("move", fma32(32'hC049_0FDB, 32'h3F80_0000, 32'h8000_0000), 32'hC049_0FDB);
    expect_word("-0 + 0", fma32(32'h8000_0000, 32'h3F80_0000, 32'h0000_0000), 32'h0000_0000);
    expect_word("-0 + -0", fma32(32'h8000_0000, 32'h3F80_0000, 32'h8000_0000), 32'h8000_0000);
    expect_word("x - x", fma32(32'h4040_0000, 32'h3F80_0000, 32'hC040_0000), 32'h0000_0000);
    expect_word("under 2^-126", fma32(32'h0080_0000, 32'h3F00_0000, 32'h0), 32'h0000_0000);
    expect_word("under 2^-126 negative", fma32(32'h8080_0000, 32'h3F00_0000, 32'h0), 32'h8000_0000);
    expect_word("rounds to 2^-126", fma32(32'h00FF_FFFF, 32'h3F00_0001, 32'h0), 32'h0080_0000);
    expect_word("denormal input", fma32(32'h0000_0001, 32'h7F00_0000, 32'h3F80_0000), 32'h3F80_0000);
    expect_word("overflow", fma32(32'h7F7F_FFFF, 32'h4000_0000, 32'h0), 32'h7F80_0000);
    expect_word("cancellation", fma32(32'h3F80_0001, 32'h3F80_0001, 32'hBF80_0002), 32'h2880_0000);
    expect_word("far addend", fma32(32'h3F80_0000, 32'h3F80_0000, 32'h0080_0000), 32'h3F80_0000);
    expect_word("product sticky", fma32(32'h3F80_0001, 32'h3F80_0001, 32'h9F80_0000), 32'h3F80_0002);
  endfunction

  function automatic void check_number_rules();
    expect_word("saturate NaN", saturate32(32'h7FC0_0000), 32'h0);
    expect_word("saturate -0", saturate32(32'h8000_0000), 32'h0);
    expect_word("saturate above one", saturate32(32'h3F80_0001), 32'h3F80_0000);
    expect_word("saturate inf", saturate32(32'h7F80_0000), 32'h3F80_0000);
    expect_word("saturate half", saturate32(32'h3F00_0000), 32'h3F00_0000);
    expect_word("NaN not equal", 32'(alpha_compare(5, 32'h7FC0_0000, 32'h0)), 32'h1);
    expect_word("NaN equal", 32'(alpha_compare(2, 32'h7FC0_0000, 32'h7FC0_0000)), 32'h0);
    expect_word("NaN always", 32'(alpha_compare(7, 32'h7FC0_0000, 32'h0)), 32'h1);
    expect_word("-0 equal +0", 32'(alpha_compare(2, 32'h8000_0000, 32'h0)), 32'h1);
    expect_word("flushed reference", 32'(alpha_compare(2, 32'h0, 32'h0000_0001)), 32'h1);
    expect_word("greater", 32'(alpha_compare(4, 32'h3F00_0000, 32'h3E80_0000)), 32'h1);
    expect_word("-inf less", 32'(alpha_compare(1, 32'hFF80_0000, 32'hC000_0000)), 32'h1);
    expect_word("unorm8 half", 32'(pack_unorm8(32'h3F00_0000)), 32'd128);
    expect_word("unorm8 under half", 32'(pack_unorm8(32'h3EFF_FFFF)), 32'd127);
    expect_word("unorm8 1/255", 32'(pack_unorm8(32'h3B80_8081)), 32'd1);
    expect_word("unorm8 NaN", 32'(pack_unorm8(32'h7FC0_0000)), 32'd0);
    expect_word("unorm8 negative", 32'(pack_unorm8(32'hBF80_0000)), 32'd0);
    expect_word("unorm8 above one", 32'(pack_unorm8(32'h4000_0000)), 32'd255);
    expect_word("fp16 1.0", 32'(pack_fp16(32'h3F80_0000)), 32'h3C00);
    expect_word("fp16 65519", 32'(pack_fp16(32'h477F_EF00)), 32'h7BFF);
    expect_word("fp16 65520 tie", 32'(pack_fp16(32'h477F_F000)), 32'h7C00);
    expect_word("fp16 2^-24", 32'(pack_fp16(32'h3380_0000)), 32'h0001);
    expect_word("fp16 2^-25 tie", 32'(pack_fp16(32'h3300_0000)), 32'h0000);
    expect_word("fp16 3 x 2^-26", 32'(pack_fp16(32'h3340_0000)), 32'h0001);
    expect_word("fp16 2^-14", 32'(pack_fp16(32'h3880_0000)), 32'h0400);
    expect_word("fp16 -0", 32'(pack_fp16(32'h8000_0000)), 32'h8000);
    expect_word("fp16 NaN", 32'(pack_fp16(32'hFFC0_0000)), 32'h7E00);
    expect_word("fp16 -inf", 32'(pack_fp16(32'hFF80_0000)), 32'hFC00);
    expect_word("float11 1.0", 32'(pack_float11(32'h3F80_0000)), 32'h3C0);
    expect_word("float11 negative", 32'(pack_float11(32'hBF80_0000)), 32'h0);
    expect_word("float11 -0", 32'(pack_float11(32'h8000_0000)), 32'h0);
    expect_word("float11 NaN", 32'(pack_float11(32'h7FC0_0000)), 32'h7E0);
    expect_word("float11 inf", 32'(pack_float11(32'h7F80_0000)), 32'h7C0);
    expect_word("float11 max", 32'(pack_float11(32'h477E_0000)), 32'h7BF);
    expect_word("float11 overflow", 32'(pack_float11(32'h4780_0000)), 32'h7C0);
    expect_word("float11 2^-20", 32'(pack_float11(32'h3580_0000)), 32'h001);
    expect_word("float10 1.0", 32'(pack_float10(32'h3F80_0000)), 32'h1E0);
    expect_word("float10 NaN", 32'(pack_float10(32'h7FC0_0000)), 32'h3F0);
    expect_word("float10 inf", 32'(pack_float10(32'h7F80_0000)), 32'h3E0);
  endfunction

  // PROGRAMS

  function automatic void check_programs();
    helike_config state;
    int slots [12] = '{0, 1, 2, 3, 1, 2, 3, 0, 0, 2, 3, 1};
    int registers [12] = '{0, 1, 2, 3, 5, 6, 7, -1, 4, -1, -1, -1};

    state = new();
    expect_word("reset state length", 32'(state.length), 32'd4);
    expect_word("reset state overflow", 32'(state.overflow), 32'd0);

    state.registers[0] = 32'h0042_0042;
    state.registers[1] = 32'h0082_0082;
    state.registers[2] = 32'h0410_3210;
    state.expand();
    expect_word("standard length", 32'(state.length), 32'd12);
    for (int i = 0; i < 12; i++) begin
      expect_word($sformatf("standard slot %0d", i), 32'(state.slot[i]), 32'(slots[i]));
      expect_word($sformatf("standard register %0d", i), 32'(state.register_number[i]), 32'(registers[i]));
    end
    expect_word("standard alpha export", 32'(state.alpha_test[7]), 32'd1);

    // INTERPOLATE(TEXTURE0, DIFFUSE, DIFFUSE alpha) in both stages with fog
    state.registers[0] = 32'h0145_0145;
    state.registers[1] = 32'h0145_0145;
    state.expand();
    expect_word("interpolate twice overflow", 32'(state.overflow), 32'd1);

    // ADD of two RGBA8 inputs saturates, and the MODULATE of stage 1 on RGBA8 and CURRENT exports unsaturated.
    state.registers[0] = 32'h0043_0043;
    state.registers[1] = 32'h0082_0082;
    state.registers[2] = 32'h0700_3210;
    state.expand();
    expect_word("clamp length", 32'(state.length), 32'd8);
    for (int i = 0; i < 8; i++)
      expect_word($sformatf("clamp saturate %0d", i), 32'(state.saturate[i]), 32'(i < 4));

    // An FP16 TEXTURE1 saturates stage 1, which then takes no fog fold: three t_c are appended.
    state.registers[0] = 32'h0042_0042;
    state.registers[2] = 32'h0410_3a10;
    state.expand();
    expect_word("FP16 fog length", 32'(state.length), 32'd15);
    expect_word("FP16 alpha export saturate", 32'(state.saturate[7]), 32'd1);
    expect_word("FP16 alpha export", 32'(state.alpha_test[7]), 32'd1);
    expect_word("FP16 fog fold", 32'(state.operands[4][2].index), 32'd0);

    // REPLACE of a constant saturates its exports.
    state.registers[0] = 32'h0831_0031;
    state.registers[1] = 32'h0;
    state.registers[2] = 32'h0700_3210;
    state.expand();
    expect_word("constant length", 32'(state.length), 32'd4);
    for (int i = 0; i < 4; i++)
      expect_word($sformatf("constant export saturate %0d", i), 32'(state.saturate[i]), 32'd1);

    // The greedy descent takes one step an instruction. The search places this 12-instruction state, which
    // greedy could not.
    state.registers[0] = 32'h0042_0042;
    state.registers[1] = 32'h0082_0082;
    state.registers[2] = 32'h0410_3210;
    state.expand();
    expect_word("standard steps", 32'(state.search_steps), 32'd12);
    expect_word("standard greedy", 32'(state.greedy), 32'd1);
    state.registers[0] = 32'h0004_0001;
    state.registers[1] = 32'h0001_0285;
    state.registers[2] = 32'h0700_3000;
    state.expand();
    expect_word("search example overflow", 32'(state.overflow), 32'd0);
    expect_word("search example greedy", 32'(state.greedy), 32'd0);
    expect_word("search example length", 32'(state.length), 32'd12);

    // TEXTURE0 at attribute 0 and DIFFUSE at 4 share every macro.
    state.registers[0] = 32'h0042_0042;
    state.registers[1] = 32'h0;
    state.registers[2] = 32'h0700_3240;
    state.expand();
    expect_word("shared macro moves", 32'(state.move_count), 32'd4);
    expect_word("shared macro length", 32'(state.length), 32'd8);
  endfunction

  // VECTORS OF THE PYTHON MODEL

  int shown;

  function automatic void mismatch(string text);
    failures++;
    if (shown < 20)
      $display("BENCH FAIL: model differs from the vectors: %s", text);
    shown++;
  endfunction

  function automatic int open_case(string name);
    int fd;
    fd = $fopen({"tests/cases/", name}, "r");
    if (fd == 0) begin
      failures++;
      $display("BENCH FAIL: cannot read tests/cases/%s", name);
    end
    return fd;
  endfunction

  function automatic void check_fma_vectors();
    int fd;
    int lines;
    string line;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] r;
    logic [31:0] got;
    fd = open_case("fma_vectors.txt");
    if (fd == 0)
      return;
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      checks++;
      if ($sscanf(line, "%h %h %h %h", a, b, c, r) != 4) begin
        mismatch({"unreadable line ", line});
        continue;
      end
      lines++;
      got = fma32(a, b, c);
      if (got !== r)
        mismatch($sformatf("fma %08h %08h %08h gives %08h, vector %08h", a, b, c, got, r));
    end
    $fclose(fd);
    if (lines < 100)
      mismatch($sformatf("only %0d multiply-add vectors", lines));
  endfunction

  function automatic void check_pack_vectors();
    int fd;
    int lines;
    string line;
    logic [31:0] x;
    logic [7:0] unorm;
    logic [15:0] half;
    logic [10:0] eleven;
    logic [9:0] ten;
    fd = open_case("pack_vectors.txt");
    if (fd == 0)
      return;
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      checks++;
      if ($sscanf(line, "%h %h %h %h %h", x, unorm, half, eleven, ten) != 5) begin
        mismatch({"unreadable line ", line});
        continue;
      end
      lines++;
      if (pack_unorm8(x) !== unorm || pack_fp16(x) !== half || pack_float11(x) !== eleven || pack_float10(x) !== ten)
        mismatch($sformatf("pack %08h gives %02h %04h %03h %03h, vector %02h %04h %03h %03h", x, pack_unorm8(x),
                           pack_fp16(x), pack_float11(x), pack_float10(x), unorm, half, eleven, ten));
    end
    $fclose(fd);
    if (lines < 100)
      mismatch($sformatf("only %0d pack vectors", lines));
  endfunction

  function automatic void check_unpack_vectors();
    int fd;
    int lines;
    string line;
    string kind;
    logic [15:0] value;
    logic [31:0] x;
    logic [31:0] got;
    fd = open_case("unpack_vectors.txt");
    if (fd == 0)
      return;
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      checks++;
      if ($sscanf(line, "%s %h %h", kind, value, x) != 3 || (kind != "u8" && kind != "f16")) begin
        mismatch({"unreadable line ", line});
        continue;
      end
      lines++;
      got = kind == "u8" ? unorm8_to_f32(value[7:0]) : fp16_to_f32(value);
      if (got !== x)
        mismatch($sformatf("%s %04h gives %08h, vector %08h", kind, value, got, x));
    end
    $fclose(fd);
    if (lines < 100)
      mismatch($sformatf("only %0d unpack vectors", lines));
  endfunction

  function automatic void compare_program(helike_config state, int count, int listed [64][16], int length,
                                          bit overflow);
    int fields [16];
    logic [15:0] deps;
    string where;
    where = state.describe();
    if (state.overflow != overflow) begin
      mismatch($sformatf("%s: overflow %0d, vector %0d", where, state.overflow, overflow));
      return;
    end
    if (overflow)
      return;
    if (state.length != length || count != length) begin
      mismatch($sformatf("%s: length %0d, vector %0d", where, state.length, length));
      return;
    end
    for (int i = 0; i < length; i++) begin
      deps = 16'h0;
      fields[0] = state.slot[i];
      fields[1] = state.dst_kind[i];
      fields[2] = state.dst_kind[i] == DST_REG ? state.register_number[i] : 0;
      fields[3] = state.dst_kind[i] == DST_EXPORT ? state.out_comp[i] : 0;
      fields[4] = state.saturate[i];
      fields[5] = state.alpha_test[i];
      for (int k = 0; k < 3; k++) begin
        fields[6 + 3 * k] = int'(state.operands[i][k].kind);
        fields[7 + 3 * k] = int'(state.operands[i][k].neg);
        fields[8 + 3 * k] = int'(state.operands[i][k].index);
        if (state.operands[i][k].kind == KIND_REG) begin
          fields[8 + 3 * k] = state.register_number[state.operands[i][k].index];
          deps[state.operands[i][k].index] = 1;
        end
      end
      fields[15] = int'(deps);
      for (int f = 0; f < 16; f++)
        if (fields[f] != listed[i][f]) begin
          mismatch($sformatf("%s: instruction %0d field %0d is %0h, vector %0h", where, i, f, fields[f],
                             listed[i][f]));
          return;
        end
    end
  endfunction

  function automatic void check_program_vectors();
    int fd;
    int states;
    int count;
    int listed [64][16];
    int length;
    int overflow;
    string line;
    string word;
    logic [31:0] stage0;
    logic [31:0] stage1;
    logic [31:0] control;
    helike_config state;
    fd = open_case("programs.txt");
    if (fd == 0)
      return;
    states = 0;
    count = 0;
    state = new();
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", word));
      if (word == "state") begin
        if ($sscanf(line, "state %h %h %h", stage0, stage1, control) != 3)
          mismatch({"unreadable line ", line});
        state.registers[0] = stage0;
        state.registers[1] = stage1;
        state.registers[2] = control;
        state.expand();
        count = 0;
      end else if (word == "inst") begin
        if (count < 64 && $sscanf(line, "inst %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", listed[count][0],
                                  listed[count][1], listed[count][2], listed[count][3], listed[count][4],
                                  listed[count][5], listed[count][6], listed[count][7], listed[count][8],
                                  listed[count][9], listed[count][10], listed[count][11], listed[count][12],
                                  listed[count][13], listed[count][14], listed[count][15]) != 16)
          mismatch({"unreadable line ", line});
        count++;
      end else if (word == "end") begin
        if ($sscanf(line, "end %h %h", length, overflow) != 2)
          mismatch({"unreadable line ", line});
        checks++;
        states++;
        compare_program(state, count, listed, length, overflow != 0);
      end else begin
        mismatch({"unreadable line ", line});
      end
    end
    $fclose(fd);
    if (states < 10)
      mismatch($sformatf("only %0d programs", states));
    $display("model: %0d programs compared", states);
  endfunction

  function automatic int run_all();
    checks = 0;
    failures = 0;
    check_unpack();
    check_fma();
    check_number_rules();
    check_programs();
    shown = 0;
    check_fma_vectors();
    check_pack_vectors();
    check_unpack_vectors();
    check_program_vectors();
    if (shown > 20)
      $display("model: %0d further differences not shown", shown - 20);
    $display("model: %0d checks, %0d failed", checks, failures);
    return failures;
  endfunction

endpackage
