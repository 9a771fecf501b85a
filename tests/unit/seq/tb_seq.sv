// Unit testbench of the sequencer against hand-derived and reference programs.
module tb_seq;
  import helike_pkg::*;

  // STATE WORDS
  localparam logic [31:0] MODULATE_TEXTURE_DIFFUSE = 32'h0042_0042;
  localparam logic [31:0] MODULATE_TEXTURE_CURRENT = 32'h0082_0082;
  localparam logic [31:0] DOT3_TEXTURE_DIFFUSE = 32'h0000_0046;
  localparam logic [31:0] INTERPOLATE_COLOR_MODULATE_ALPHA = 32'h0042_0145;
  localparam logic [31:0] INTERPOLATE_BOTH = 32'h0145_0145;
  localparam logic [31:0] INTERPOLATE_ALPHA = 32'h0045_0042;
  localparam logic [31:0] INTERPOLATE_BY_CURRENT = 32'h0001_0285;
  localparam logic [31:0] STANDARD_CONTROL = 32'h0410_3210;
  localparam logic [31:0] REPLACE_ADDSIGNED = 32'h0004_0001;
  localparam logic [31:0] WORST_STAGE0 = 32'h0105_0001;   // the longest search, 24 steps
  localparam logic [31:0] WORST_STAGE1 = 32'h0045_0285;
  localparam logic [31:0] WORST_CONTROL = 32'h0700_3404;

  logic                            clk;
  logic                            dut_clk;
  logic                            reset;
  logic                            start;
  logic [31:0]                     stage0;
  logic [31:0]                     stage1;
  logic [31:0]                     control;
  logic                            busy;
  instruction_t [PROGRAM_SIZE-1:0] program_store;
  logic [4:0]                      length;
  logic                            overflow;

  helike_seq dut (
    .clk           (dut_clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .start         (start),
    .stage0        (stage0),
    .stage1        (stage1),
    .control       (control),
    .busy          (busy),
    .program_store (program_store),
    .length        (length),
    .overflow      (overflow)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // The sequencer is clocked one time unit ahead of the bench, so that no stimulus changes at its
  // clock edge. Verilator performs an initial block's nonblocking assignments at once, and the gated
  // clocks of the sequencer would otherwise see the new values at the edge that sets them.
  initial begin
    dut_clk = 1'b0;
    #4 dut_clk = 1'b1;
    forever #5 dut_clk = ~dut_clk;
  end

  // OPERAND BUILDERS
  function automatic operand_t unorm(input int attribute, input int byte_index);
    return '{kind: OPERAND_UNORM8, negate: 1'b0, index: 9'(attribute * 4 + byte_index)};
  endfunction

  function automatic operand_t half(input int attribute, input int low_byte);
    return '{kind: OPERAND_FP16, negate: 1'b0, index: 9'(attribute * 4 + low_byte)};
  endfunction

  function automatic operand_t register(input int number);
    return '{kind: OPERAND_REG, negate: 1'b0, index: 9'(number)};
  endfunction

  function automatic operand_t constant(input int row);
    return '{kind: OPERAND_CONST, negate: 1'b0, index: 9'(row)};
  endfunction

  function automatic operand_t shared(input logic [3:0] select, input bit negate = 1'b0);
    return '{kind: OPERAND_SHARED, negate: negate, index: {5'd0, select}};
  endfunction

  function automatic operand_t negated(input operand_t operand);
    operand_t result;
    result = operand;
    result.negate = ~operand.negate;
    return result;
  endfunction

  function automatic logic [PROGRAM_SIZE-1:0] deps(input int first = -1, input int second = -1, input int third = -1);
    logic [PROGRAM_SIZE-1:0] result;
    result = '0;
    if (first >= 0) result[first] = 1'b1;
    if (second >= 0) result[second] = 1'b1;
    if (third >= 0) result[third] = 1'b1;
    return result;
  endfunction

  function automatic instruction_t to_register(input int slot, input int number, input operand_t a, input operand_t b,
                                               input operand_t c, input logic [PROGRAM_SIZE-1:0] producers, input bit saturate = 1'b0);
    instruction_t instruction;
    instruction = '0;
    instruction.slot = 2'(slot);
    instruction.dst_kind = DST_REG;
    instruction.dst_reg = 6'(number);
    instruction.saturate = saturate;
    instruction.a = a;
    instruction.b = b;
    instruction.c = c;
    instruction.deps = producers;
    return instruction;
  endfunction

  function automatic instruction_t to_output(input int slot, input int component, input operand_t a, input operand_t b,
                                             input operand_t c, input logic [PROGRAM_SIZE-1:0] producers);
    instruction_t instruction;
    instruction = '0;
    instruction.slot = 2'(slot);
    instruction.dst_kind = DST_OUT;
    instruction.out_comp = 2'(component);
    instruction.alpha_test = component == 3;
    instruction.a = a;
    instruction.b = b;
    instruction.c = c;
    instruction.deps = producers;
    return instruction;
  endfunction

  // REFERENCE EXPANSION
  // Written as plain software from the expansion rules: programs are built as lists with producer
  // indices, moves are found by claiming macros and the constant row, and slots are found by a
  // depth-first search over the instructions, each avoiding the banks of its sources and of its
  // later readers' other sources.
  typedef struct {
    bit           overflow;
    bit           slot_overflow;
    bit           searched;
    int           steps;
    int           length;
    instruction_t entries[PROGRAM_SIZE];
  } expected_t;

  typedef struct {
    int op;
    int arg1;
    int arg2;
    int factor;
  } combine_t;

  function automatic operand_t input_component(input logic [3:0] source, input int component);
    if (source[3]) return half((int'(source[2:0]) + component / 2) % 8, 2 * (component % 2));
    return unorm(int'(source[2:0]), component);
  endfunction

  function automatic operand_t argument(input logic [31:0] state_control, input int stage, input int code,
                                        input int component, input int stage0_results[4], input int constant_number);
    case (code)
      0: return input_component(stage == 0 ? state_control[3:0] : state_control[11:8], component);
      1: return input_component(state_control[7:4], component);
      2: return stage == 0 ? input_component(state_control[7:4], component) : register(stage0_results[component]);
      default: return constant(constant_number * 4 + component);
    endcase
  endfunction

  function automatic bit unbounded(input operand_t operand);
    return operand.kind == OPERAND_FP16 || operand.kind == OPERAND_CONST;
  endfunction

  function automatic void append(ref instruction_t instructions[$], input instruction_t instruction);
    int claim_attribute[4];
    int claim_row;
    operand_t operands[3];
    claim_attribute = '{-1, -1, -1, -1};
    claim_row = -1;
    operands = '{instruction.a, instruction.b, instruction.c};
    for (int n = 0; n < 3; n++) begin
      bit need_move;
      int first_macro;
      int attribute;
      int span;
      need_move = 1'b0;
      if (operands[n].kind == OPERAND_UNORM8 || operands[n].kind == OPERAND_FP16) begin
        attribute = int'(operands[n].index[4:2]);
        first_macro = (int'(operands[n].index[1:0]) + attribute) % 4;
        span = operands[n].kind == OPERAND_FP16 ? 2 : 1;
        for (int m = 0; m < span; m++) begin
          int macro = (first_macro + m) % 4;
          if (claim_attribute[macro] >= 0 && claim_attribute[macro] != attribute) need_move = 1'b1;
        end
        if (!need_move) begin
          for (int m = 0; m < span; m++) claim_attribute[(first_macro + m) % 4] = attribute;
        end
      end else if (operands[n].kind == OPERAND_CONST) begin
        if (claim_row >= 0 && claim_row != int'(operands[n].index[7:0])) begin
          need_move = 1'b1;
        end else begin
          claim_row = int'(operands[n].index[7:0]);
        end
      end
      if (need_move) begin
        operand_t source;
        source = operands[n];
        source.negate = 1'b0;
        instructions.push_back(to_register(0, 0, source, shared(SHARED_ONE), shared(SHARED_ZERO, 1'b1), deps()));
        source = register(instructions.size() - 1);
        source.negate = operands[n].negate;
        operands[n] = source;
      end
    end
    instruction.a = operands[0];
    instruction.b = operands[1];
    instruction.c = operands[2];
    instructions.push_back(instruction);
  endfunction

  function automatic expected_t reference(input logic [31:0] word0, input logic [31:0] word1,
                                          input logic [31:0] state_control);
    expected_t expected;
    instruction_t instructions[$];
    combine_t combine[2][4];
    int color_op[2];
    int constant_number[2];
    int results[2][4];
    int runs;
    int last;
    bit fog;
    int banks[PROGRAM_SIZE];
    int counts[4];
    bit folded[4];
    bit [3:0] tried[PROGRAM_SIZE];
    int position;

    // effective state
    for (int s = 0; s < 2; s++) begin
      logic [31:0] word;
      int alpha_op;
      word = s == 0 ? word0 : word1;
      color_op[s] = word[2:0] == 3'd7 ? 0 : int'(word[2:0]);
      constant_number[s] = int'(word[31:26]);
      for (int c = 0; c < 3; c++) combine[s][c] = '{color_op[s], int'(word[5:4]), int'(word[7:6]), int'(word[9:8])};
      alpha_op = int'(word[18:16]);
      if (alpha_op == 0 || alpha_op >= 6) combine[s][3] = '{1, 2, 0, 0};
      else combine[s][3] = '{alpha_op, int'(word[21:20]), int'(word[23:22]), int'(word[25:24])};
    end
    runs = color_op[0] == 0 ? 1 : (color_op[1] == 0 ? 1 : 2);
    if (color_op[0] == 0) begin
      color_op[0] = 1;
      for (int c = 0; c < 4; c++) combine[0][c] = '{1, 1, 0, 0};
    end
    last = runs - 1;
    fog = state_control[20];

    // stages
    for (int s = 0; s < runs; s++) begin
      if (color_op[s] == 6) begin
        int u[3];
        int v[3];
        int p;
        int q;
        for (int c = 0; c < 3; c++) begin
          append(instructions, to_register(0, 0, argument(state_control, s, combine[s][0].arg1, c, results[0], constant_number[s]),
                                      shared(SHARED_TWO), shared(SHARED_ONE, 1'b1), deps()));
          u[c] = instructions.size() - 1;
        end
        for (int c = 0; c < 3; c++) begin
          append(instructions, to_register(0, 0, argument(state_control, s, combine[s][0].arg2, c, results[0], constant_number[s]),
                                      shared(SHARED_TWO), shared(SHARED_ONE, 1'b1), deps()));
          v[c] = instructions.size() - 1;
        end
        append(instructions, to_register(0, 0, register(u[0]), register(v[0]), shared(SHARED_ZERO, 1'b1), deps()));
        p = instructions.size() - 1;
        append(instructions, to_register(0, 0, register(u[1]), register(v[1]), register(p), deps()));
        q = instructions.size() - 1;
        append(instructions, to_register(0, 0, register(u[2]), register(v[2]), register(q), deps(), 1'b1));
        for (int c = 0; c < 4; c++) results[s][c] = instructions.size() - 1;
      end else begin
        for (int c = 0; c < 4; c++) begin
          combine_t term;
          operand_t a1;
          operand_t a2;
          operand_t f;
          instruction_t result;
          term = combine[s][c];
          a1 = argument(state_control, s, term.arg1, c, results[0], constant_number[s]);
          a2 = argument(state_control, s, term.arg2, c, results[0], constant_number[s]);
          f = argument(state_control, s, term.factor, 3, results[0], constant_number[s]);
          folded[c] = 1'b0;
          case (term.op)
            1: result = to_register(0, 0, a1, shared(SHARED_ONE), shared(SHARED_ZERO, 1'b1), deps());
            2: result = to_register(0, 0, a1, a2, shared(SHARED_ZERO, 1'b1), deps());
            3: result = to_register(0, 0, a1, shared(SHARED_ONE), a2, deps());
            4: begin
              append(instructions, to_register(0, 0, a1, shared(SHARED_ONE), a2, deps()));
              result = to_register(0, 0, register(instructions.size() - 1), shared(SHARED_ONE), shared(SHARED_HALF, 1'b1), deps());
            end
            default: begin
              append(instructions, to_register(0, 0, a1, shared(SHARED_ONE), negated(a2), deps()));
              result = to_register(0, 0, register(instructions.size() - 1), f, a2, deps());
            end
          endcase
          // An FP16 input or a constant can leave [0, 1], and so can a sum.
          case (term.op)
            3, 4: result.saturate = 1'b1;
            1: result.saturate = unbounded(a1);
            2: result.saturate = unbounded(a1) || unbounded(a2);
            default: result.saturate = unbounded(a1) || unbounded(a2) || unbounded(f);
          endcase
          if (s == last && (!fog || c == 3)) begin
            result.dst_kind = DST_OUT;
            result.out_comp = 2'(c);
            result.alpha_test = c == 3;
          end else if (s == last && (term.op == 1 || term.op == 2) && !result.saturate) begin
            result.c = shared(SHARED_FOG_RED + 4'(c), 1'b1);
            folded[c] = 1'b1;
          end
          append(instructions, result);
          results[s][c] = instructions.size() - 1;
        end
      end
    end

    // exports and fog
    if (color_op[last] == 6) begin
      for (int c = fog ? 3 : 0; c < 4; c++) begin
        append(instructions, to_output(0, c, register(results[last][c]), shared(SHARED_ONE), shared(SHARED_ZERO, 1'b1), deps()));
      end
    end
    if (fog) begin
      int factor;
      for (int c = 0; c < 3; c++) begin
        if (color_op[last] == 6 || !folded[c]) begin
          append(instructions, to_register(0, 0, register(results[last][c]), shared(SHARED_ONE),
                                      shared(SHARED_FOG_RED + 4'(c), 1'b1), deps()));
          results[last][c] = instructions.size() - 1;
        end
      end
      append(instructions, to_register(0, 0, input_component(state_control[15:12], 0), shared(SHARED_FOG_SCALE),
                                  shared(SHARED_FOG_OFFSET), deps(), 1'b1));
      factor = instructions.size() - 1;
      for (int c = 0; c < 3; c++) begin
        append(instructions, to_output(0, c, register(results[last][c]), register(factor), shared(SHARED_FOG_RED + 4'(c)), deps()));
      end
    end

    expected.overflow = instructions.size() > PROGRAM_SIZE;
    expected.slot_overflow = 1'b0;
    expected.length = 0;
    if (expected.overflow) return expected;

    // slots: one step places instruction i on its next untried candidate, or goes back to i - 1
    expected.steps = 0;
    expected.searched = 1'b0;
    position = 0;
    tried[0] = 4'b0;
    while (position < instructions.size()) begin
      bit blocked[4];
      int slot;
      int start;
      operand_t sources[3];
      if (expected.steps >= SEARCH_STEPS) begin
        expected.overflow = 1'b1;
        expected.slot_overflow = 1'b1;
        return expected;
      end
      expected.steps++;
      blocked = '{0, 0, 0, 0};
      sources = '{instructions[position].a, instructions[position].b, instructions[position].c};
      foreach (sources[n]) if (sources[n].kind == OPERAND_REG) blocked[banks[sources[n].index]] = 1'b1;
      if (instructions[position].dst_kind == DST_REG) begin
        for (int j = position + 1; j < instructions.size(); j++) begin
          operand_t reads[3];
          bit reads_this;
          reads = '{instructions[j].a, instructions[j].b, instructions[j].c};
          reads_this = 1'b0;
          foreach (reads[n]) if (reads[n].kind == OPERAND_REG && reads[n].index == position) reads_this = 1'b1;
          if (reads_this) begin
            foreach (reads[n])
              if (reads[n].kind == OPERAND_REG && reads[n].index < position) blocked[banks[reads[n].index]] = 1'b1;
          end
        end
      end
      start = position == 0 ? 0 : (banks[position - 1] + 1) % 4;
      slot = -1;
      for (int offset = 0; offset < 4 && slot < 0; offset++) begin
        if (!blocked[(start + offset) % 4] && !tried[position][(start + offset) % 4]) slot = (start + offset) % 4;
      end
      if (slot >= 0) begin
        banks[position] = slot;
        tried[position][slot] = 1'b1;
        position++;
        if (position < instructions.size()) tried[position] = 4'b0;
      end else begin
        expected.searched = 1'b1;
        if (position == 0) begin
          expected.overflow = 1'b1;
          expected.slot_overflow = 1'b1;
          return expected;
        end
        position--;
      end
    end

    // registers in program order
    counts = '{0, 0, 0, 0};
    foreach (instructions[i]) begin
      instructions[i].slot = 2'(banks[i]);
      if (instructions[i].dst_kind == DST_REG) begin
        instructions[i].dst_reg = 6'(4 * counts[banks[i]] + banks[i]);
        counts[banks[i]]++;
      end
    end

    // register numbers and deps
    foreach (instructions[i]) begin
      operand_t sources[3];
      sources = '{instructions[i].a, instructions[i].b, instructions[i].c};
      instructions[i].deps = '0;
      foreach (sources[n]) begin
        if (sources[n].kind == OPERAND_REG) begin
          instructions[i].deps[sources[n].index] = 1'b1;
          sources[n].index = {3'd0, instructions[sources[n].index].dst_reg};
        end
      end
      instructions[i].a = sources[0];
      instructions[i].b = sources[1];
      instructions[i].c = sources[2];
      expected.entries[i] = instructions[i];
    end
    expected.length = instructions.size();
    return expected;
  endfunction

  // CHECKING
  int passed;
  int failed;
  int cycles;
  int worst_cycles;
  logic [31:0] worst_state[3];
  int busy_cycles;

  // Cycles from the edge that takes start to the edge after which busy is low.
  always_ff @(posedge clk) begin
    if (start) busy_cycles <= 0;
    else if (busy) busy_cycles <= busy_cycles + 1;
  end

  function automatic string show(input instruction_t instruction);
    return $sformatf("slot %0d dst %0d r%0d comp %0d sat %0d at %0d a %0d/%0d/%0d b %0d/%0d/%0d c %0d/%0d/%0d deps %04h",
                     instruction.slot, instruction.dst_kind, instruction.dst_reg, instruction.out_comp,
                     instruction.saturate, instruction.alpha_test,
                     instruction.a.kind, instruction.a.negate, instruction.a.index,
                     instruction.b.kind, instruction.b.negate, instruction.b.index,
                     instruction.c.kind, instruction.c.negate, instruction.c.index, instruction.deps);
  endfunction

  function automatic bit same(input expected_t expected, input expected_t actual, input string name);
    bit equal;
    equal = (expected.overflow == actual.overflow) && (expected.length == actual.length);
    for (int i = 0; i < expected.length && i < actual.length; i++) begin
      if (expected.entries[i] !== actual.entries[i]) equal = 1'b0;
    end
    if (!equal) begin
      $display("MISMATCH %s: expected length %0d overflow %0d, got length %0d overflow %0d",
               name, expected.length, expected.overflow, actual.length, actual.overflow);
      for (int i = 0; i < expected.length || i < actual.length; i++) begin
        if (i < expected.length) $display("  expected %2d %s", i, show(expected.entries[i]));
        if (i < actual.length) $display("  got      %2d %s", i, show(actual.entries[i]));
      end
    end
    return equal;
  endfunction

  function automatic expected_t observed();
    expected_t result;
    result.overflow = overflow;
    result.slot_overflow = 1'b0;
    result.length = int'(length);
    for (int i = 0; i < PROGRAM_SIZE; i++) result.entries[i] = program_store[i];
    return result;
  endfunction

  task automatic tally(input bit ok);
    if (ok) passed++;
    else failed++;
  endtask

  task automatic expand(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] state_control);
    stage0 <= word0;
    stage1 <= word1;
    control <= state_control;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    @(posedge clk);
    while (busy) begin
      cycles++;
      if (cycles > 1000) begin
        $display("MISMATCH expansion of %08h %08h %08h never ends", word0, word1, state_control);
        break;
      end
      @(posedge clk);
    end
    if (busy_cycles > worst_cycles) begin
      worst_cycles = busy_cycles;
      worst_state = '{word0, word1, state_control};
    end
  endtask

  task automatic directed(input string name, input logic [31:0] word0, input logic [31:0] word1,
                          input logic [31:0] state_control, input expected_t expected);
    expand(word0, word1, state_control);
    tally(same(expected, observed(), {name, " (design)"}));
    tally(same(expected, reference(word0, word1, state_control), {name, " (reference)"}));
  endtask

  // A state that the greedy descent cannot place, against the reference with its step count (0 for any).
  task automatic searched(input string name, input logic [31:0] word0, input logic [31:0] word1,
                          input logic [31:0] state_control, input int steps);
    expected_t expected;
    expected = reference(word0, word1, state_control);
    expand(word0, word1, state_control);
    tally(same(expected, observed(), {name, " (design)"}));
    tally(!expected.overflow && expected.searched && (steps == 0 || expected.steps == steps));
    if (expected.overflow || !expected.searched || (steps != 0 && expected.steps != steps))
      $display("MISMATCH %s (reference): overflow %0d, searched %0d, %0d steps, expected %0d", name, expected.overflow,
               expected.searched, expected.steps, steps);
  endtask

  // DIRECTED PROGRAMS
  function automatic expected_t standard_program();
    expected_t e;
    e.overflow = 1'b0;
    e.length = 12;
    for (int c = 0; c < 4; c++) begin
      e.entries[c] = to_register(c, c, unorm(0, c), unorm(1, c), shared(SHARED_ZERO, 1'b1), deps());
    end
    e.entries[4] = to_register(1, 5, unorm(2, 0), register(0), shared(SHARED_FOG_RED, 1'b1), deps(0));
    e.entries[5] = to_register(2, 6, unorm(2, 1), register(1), shared(SHARED_FOG_GREEN, 1'b1), deps(1));
    e.entries[6] = to_register(3, 7, unorm(2, 2), register(2), shared(SHARED_FOG_BLUE, 1'b1), deps(2));
    e.entries[7] = to_output(0, 3, unorm(2, 3), register(3), shared(SHARED_ZERO, 1'b1), deps(3));
    e.entries[8] = to_register(0, 4, unorm(3, 0), shared(SHARED_FOG_SCALE), shared(SHARED_FOG_OFFSET), deps(), 1'b1);
    e.entries[9] = to_output(2, 0, register(5), register(4), shared(SHARED_FOG_RED), deps(4, 8));
    e.entries[10] = to_output(3, 1, register(6), register(4), shared(SHARED_FOG_GREEN), deps(5, 8));
    e.entries[11] = to_output(1, 2, register(7), register(4), shared(SHARED_FOG_BLUE), deps(6, 8));
    return e;
  endfunction

  function automatic expected_t reset_program();
    expected_t e;
    e.overflow = 1'b0;
    e.length = 4;
    for (int c = 0; c < 4; c++) begin
      e.entries[c] = to_output(c, c, unorm(1, c), shared(SHARED_ONE), shared(SHARED_ZERO, 1'b1), deps());
    end
    return e;
  endfunction

  function automatic expected_t dot3_program();
    expected_t e;
    operand_t minus_one;
    minus_one = shared(SHARED_ONE, 1'b1);
    e.overflow = 1'b0;
    e.length = 13;
    e.entries[0] = to_register(0, 0, unorm(0, 0), shared(SHARED_TWO), minus_one, deps());
    e.entries[1] = to_register(1, 1, unorm(0, 1), shared(SHARED_TWO), minus_one, deps());
    e.entries[2] = to_register(2, 2, unorm(0, 2), shared(SHARED_TWO), minus_one, deps());
    e.entries[3] = to_register(3, 3, unorm(1, 0), shared(SHARED_TWO), minus_one, deps());
    e.entries[4] = to_register(0, 4, unorm(1, 1), shared(SHARED_TWO), minus_one, deps());
    e.entries[5] = to_register(1, 5, unorm(1, 2), shared(SHARED_TWO), minus_one, deps());
    e.entries[6] = to_register(2, 6, register(0), register(3), shared(SHARED_ZERO, 1'b1), deps(0, 3));
    e.entries[7] = to_register(3, 7, register(1), register(4), register(6), deps(1, 4, 6));
    e.entries[8] = to_register(0, 8, register(2), register(5), register(7), deps(2, 5, 7), 1'b1);
    for (int c = 0; c < 4; c++) begin
      e.entries[9 + c] = to_output(c == 3 ? 1 : c + 1, c, register(8), shared(SHARED_ONE), shared(SHARED_ZERO, 1'b1), deps(8));
    end
    return e;
  endfunction

  function automatic expected_t interpolate_program();
    expected_t e;
    e.overflow = 1'b0;
    e.length = 14;
    e.entries[0] = to_register(0, 0, unorm(0, 0), shared(SHARED_ONE), negated(unorm(1, 0)), deps());
    e.entries[1] = to_register(1, 1, register(0), unorm(1, 3), unorm(1, 0), deps(0));
    e.entries[2] = to_register(2, 2, unorm(0, 1), shared(SHARED_ONE), negated(unorm(1, 1)), deps());
    e.entries[3] = to_register(3, 3, register(2), unorm(1, 3), unorm(1, 1), deps(2));
    e.entries[4] = to_register(0, 4, unorm(0, 2), shared(SHARED_ONE), negated(unorm(1, 2)), deps());
    e.entries[5] = to_register(1, 5, register(4), unorm(1, 3), unorm(1, 2), deps(4));
    e.entries[6] = to_output(2, 3, unorm(0, 3), unorm(1, 3), shared(SHARED_ZERO, 1'b1), deps());
    e.entries[7] = to_register(3, 7, register(1), shared(SHARED_ONE), shared(SHARED_FOG_RED, 1'b1), deps(1));
    e.entries[8] = to_register(0, 8, register(3), shared(SHARED_ONE), shared(SHARED_FOG_GREEN, 1'b1), deps(3));
    e.entries[9] = to_register(2, 6, register(5), shared(SHARED_ONE), shared(SHARED_FOG_BLUE, 1'b1), deps(5));
    e.entries[10] = to_register(1, 9, unorm(3, 0), shared(SHARED_FOG_SCALE), shared(SHARED_FOG_OFFSET), deps(), 1'b1);
    e.entries[11] = to_output(2, 0, register(7), register(9), shared(SHARED_FOG_RED), deps(7, 10));
    e.entries[12] = to_output(3, 1, register(8), register(9), shared(SHARED_FOG_GREEN), deps(8, 10));
    e.entries[13] = to_output(0, 2, register(6), register(9), shared(SHARED_FOG_BLUE), deps(9, 10));
    return e;
  endfunction

  // TEXTURE0 is FP16 at attribute 0 and DIFFUSE RGBA8 at attribute 1, so r and g clash in macros 1 and 2.
  function automatic expected_t half_conflict_program();
    expected_t e;
    e.overflow = 1'b0;
    e.length = 6;
    e.entries[0] = to_register(0, 0, unorm(1, 0), shared(SHARED_ONE), shared(SHARED_ZERO, 1'b1), deps());
    e.entries[1] = to_output(1, 0, half(0, 0), register(0), shared(SHARED_ZERO, 1'b1), deps(0));
    e.entries[2] = to_register(2, 2, unorm(1, 1), shared(SHARED_ONE), shared(SHARED_ZERO, 1'b1), deps());
    e.entries[3] = to_output(3, 1, half(0, 2), register(2), shared(SHARED_ZERO, 1'b1), deps(2));
    e.entries[4] = to_output(0, 2, half(1, 0), unorm(1, 2), shared(SHARED_ZERO, 1'b1), deps());
    e.entries[5] = to_output(1, 3, half(1, 2), unorm(1, 3), shared(SHARED_ZERO, 1'b1), deps());
    // An FP16 argument saturates every export.
    for (int i = 1; i < 6; i++) if (e.entries[i].dst_kind == DST_OUT) e.entries[i].saturate = 1'b1;
    return e;
  endfunction

  function automatic expected_t overflow_outcome();
    expected_t e;
    e.overflow = 1'b1;
    e.length = 0;
    return e;
  endfunction

  // RANDOM STATES
  // Half of the states draw attributes from 0 to 2 to make macro and constant clashes common.
  function automatic logic [31:0] random_control(input bit crowded);
    logic [31:0] word;
    word = $urandom;
    if (crowded) begin
      word[2:0] = 3'($urandom_range(0, 2));
      word[6:4] = 3'($urandom_range(0, 2));
      word[10:8] = 3'($urandom_range(0, 2));
    end
    return word;
  endfunction

  // Chained stages keep every stage enabled and favour CURRENT, so that stage 1 reads several
  // stage 0 results at once and the slot search runs out of banks.
  function automatic logic [1:0] chained_argument();
    return $urandom_range(0, 1) ? 2'd2 : 2'($urandom);
  endfunction

  function automatic logic [31:0] random_stage(input bit crowded, input bit chained);
    logic [31:0] word;
    word = $urandom;
    if (crowded) word[31:26] = 6'($urandom_range(0, 1));
    if (chained) begin
      word[2:0] = 3'($urandom_range(1, 6));
      word[18:16] = 3'($urandom_range(1, 5));
      word[7:6] = chained_argument();
      word[9:8] = chained_argument();
      word[23:22] = chained_argument();
      word[25:24] = chained_argument();
    end
    return word;
  endfunction

  // MODEL PROGRAMS
  // Every block of the model's file is one test, and a line that does not parse fails the run.
  task automatic model_programs(input string path);
    int file;
    int line_number;
    int states;
    string line;
    logic [31:0] words[3];
    expected_t expected;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MISMATCH model programs: cannot open %s", path);
      failed++;
      return;
    end
    line_number = 0;
    states = 0;
    while ($fgets(line, file) != 0) begin
      int fields[16];
      int count;
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      if (line.substr(0, 5) == "state ") begin
        count = $sscanf(line, "state %h %h %h", words[0], words[1], words[2]);
        expected.overflow = 1'b0;
        expected.length = 0;
      end else if (line.substr(0, 4) == "inst ") begin
        count = $sscanf(line, "inst %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], fields[6], fields[7],
                        fields[8], fields[9], fields[10], fields[11], fields[12], fields[13], fields[14], fields[15]);
        if (count == 16 && expected.length < PROGRAM_SIZE) begin
          instruction_t entry;
          entry.slot = 2'(fields[0]);
          entry.dst_kind = 2'(fields[1]);
          entry.dst_reg = 6'(fields[2]);
          entry.out_comp = 2'(fields[3]);
          entry.saturate = 1'(fields[4]);
          entry.alpha_test = 1'(fields[5]);
          entry.a = '{kind: 3'(fields[6]), negate: 1'(fields[7]), index: 9'(fields[8])};
          entry.b = '{kind: 3'(fields[9]), negate: 1'(fields[10]), index: 9'(fields[11])};
          entry.c = '{kind: 3'(fields[12]), negate: 1'(fields[13]), index: 9'(fields[14])};
          entry.deps = 16'(fields[15]);
          expected.entries[expected.length] = entry;
          expected.length++;
          count = 3;
        end
      end else if (line.substr(0, 3) == "end ") begin
        count = $sscanf(line, "end %h %h", fields[0], fields[1]);
        if (count == 2 && fields[0] == expected.length && (fields[1] == 0 || expected.length == 0)) begin
          expected.overflow = fields[1] != 0;
          expand(words[0], words[1], words[2]);
          tally(same(expected, observed(), $sformatf("model state %08h %08h %08h", words[0], words[1], words[2])));
          states++;
          count = 3;
        end
      end else begin
        count = 0;
      end
      if (count != 3) begin
        $display("MISMATCH model programs: line %0d does not parse: %s", line_number, line);
        failed++;
      end
    end
    $fclose(file);
    if (states == 0) begin
      $display("MISMATCH model programs: no state in %s", path);
      failed++;
    end
    $display("model programs: %0d states from %s", states, path);
  endtask

  int random_count;
  int overflow_count;
  int slot_overflow_count;
  int searched_count;

  initial begin
    int seed;
    string programs_path;
    expected_t expected;
    passed = 0;
    failed = 0;
    worst_cycles = 0;
    random_count = 2000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    void'($value$plusargs("states=%d", random_count));

    // reset state, expanded without a start
    reset <= 1'b1;
    start <= 1'b0;
    stage0 <= RESET_STAGE0;
    stage1 <= RESET_STAGE1;
    control <= RESET_CONTROL;
    repeat (3) @(posedge clk);
    tally(busy === 1'b1 && length === 5'd0 && overflow === 1'b0);
    reset <= 1'b0;
    cycles = 0;
    @(posedge clk);
    while (busy && cycles < 1000) begin
      cycles++;
      @(posedge clk);
    end
    tally(same(reset_program(), observed(), "reset state after reset (design)"));
    tally(same(reset_program(), reference(RESET_STAGE0, RESET_STAGE1, RESET_CONTROL), "reset state (reference)"));

    // directed states
    directed("standard workload", MODULATE_TEXTURE_DIFFUSE, MODULATE_TEXTURE_CURRENT, STANDARD_CONTROL,
             standard_program());
    directed("reset state after start", RESET_STAGE0, RESET_STAGE1, RESET_CONTROL, reset_program());
    directed("DOT3", DOT3_TEXTURE_DIFFUSE, 32'h0, RESET_CONTROL, dot3_program());
    directed("INTERPOLATE with fog", INTERPOLATE_COLOR_MODULATE_ALPHA, 32'h0, 32'h0110_3210, interpolate_program());
    directed("FP16 conflict", MODULATE_TEXTURE_DIFFUSE, 32'h0, 32'h0700_3218, half_conflict_program());
    directed("overflow", INTERPOLATE_BOTH, INTERPOLATE_BOTH, STANDARD_CONTROL, overflow_outcome());

    // Stage 1 reads the stage 0 alpha with each of r, g and b (banks 0 to 2), and the alpha itself
    // reads its temporary in bank 3, so greedy finds no slot and the search goes back.
    searched("search after greedy", INTERPOLATE_ALPHA, INTERPOLATE_BY_CURRENT, RESET_CONTROL, 0);
    searched("search example", REPLACE_ADDSIGNED, INTERPOLATE_BY_CURRENT, 32'h0700_3000, 14);
    searched("longest search", WORST_STAGE0, WORST_STAGE1, WORST_CONTROL, 24);

    // reset in the middle of an expansion
    stage0 <= INTERPOLATE_COLOR_MODULATE_ALPHA;
    stage1 <= MODULATE_TEXTURE_CURRENT;
    control <= STANDARD_CONTROL;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    repeat (20) @(posedge clk);
    reset <= 1'b1;
    stage0 <= RESET_STAGE0;
    stage1 <= RESET_STAGE1;
    control <= RESET_CONTROL;
    repeat (2) @(posedge clk);
    tally(busy === 1'b1);
    reset <= 1'b0;
    cycles = 0;
    @(posedge clk);
    while (busy && cycles < 1000) begin
      cycles++;
      @(posedge clk);
    end
    tally(same(reset_program(), observed(), "reset during expansion"));

    // programs of the reference model
    if ($value$plusargs("programs=%s", programs_path)) model_programs(programs_path);

    // random states against the reference
    overflow_count = 0;
    slot_overflow_count = 0;
    searched_count = 0;
    for (int n = 0; n < random_count; n++) begin
      logic [31:0] word0;
      logic [31:0] word1;
      logic [31:0] state_control;
      bit crowded;
      bit chained;
      crowded = n % 2 == 1;
      chained = n % 4 >= 2;
      word0 = random_stage(crowded, chained);
      word1 = random_stage(crowded, chained);
      state_control = random_control(crowded);
      expected = reference(word0, word1, state_control);
      if (expected.overflow) overflow_count++;
      if (expected.slot_overflow) slot_overflow_count++;
      if (!expected.overflow && expected.searched) searched_count++;
      expand(word0, word1, state_control);
      tally(same(expected, observed(), $sformatf("random state %0d: %08h %08h %08h", n, word0, word1, state_control)));
    end

    $display("random states %0d, overflow %0d (no slot assignment %0d), placed only by the search %0d", random_count,
             overflow_count, slot_overflow_count, searched_count);
    $display("worst expansion %0d cycles from start to busy low (%08h %08h %08h)",
             worst_cycles, worst_state[0], worst_state[1], worst_state[2]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sequencer unit test failed");
    $finish;
  end

endmodule
