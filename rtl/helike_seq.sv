// Sequencer: expands the combine, fog and alpha-test state into the instruction store.
module helike_seq
  import helike_pkg::*;
#(
  parameter int SEARCH_STEPS = helike_pkg::SEARCH_STEPS
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,
  input  logic                            start,
  input  logic [31:0]                     stage0,
  input  logic [31:0]                     stage1,
  input  logic [31:0]                     control,
  output logic                            busy,
  output instruction_t [PROGRAM_SIZE-1:0] program_store,
  output logic [4:0]                      length,
  output logic                            overflow
);

  typedef enum logic [2:0] {
    DECODE,
    SELECT,
    GENERATE,
    CHECK,
    EMIT,
    SEARCH,
    NUMBER,
    DONE
  } state_t;

  localparam int STEP_WIDTH = $clog2(SEARCH_STEPS + 1);
  localparam int PAIRS = PROGRAM_SIZE * (PROGRAM_SIZE - 1) / 2;

  // Instruction i and an earlier instruction k share bit i * (i - 1) / 2 + k of the bank constraints.
  function automatic int pair(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  function automatic logic [PROGRAM_SIZE-1:0] one_hot(input logic [3:0] position);
    return PROGRAM_SIZE'(1) << position;
  endfunction

  function automatic logic attribute_kind(input operand_t operand);
    return (operand.kind == OPERAND_UNORM8) || (operand.kind == OPERAND_FP16);
  endfunction

  // Byte j of attribute k sits in input buffer macro (j + k) mod 4, and FP16 takes the next one too.
  function automatic logic [3:0] macros(input operand_t operand);
    logic [1:0] low;
    logic [1:0] high;
    low = operand.index[1:0] + operand.index[3:2];
    high = low + 2'd1;
    return (4'd1 << low) | ((operand.kind == OPERAND_FP16) ? (4'd1 << high) : 4'd0);
  endfunction

  // Reads of one attribute share a row, so only another attribute in the same macro conflicts.
  function automatic logic conflict(input operand_t earlier, input operand_t later);
    logic attribute_clash;
    logic constant_clash;
    attribute_clash = attribute_kind(earlier) && attribute_kind(later)
                      && ((macros(earlier) & macros(later)) != 4'd0)
                      && (earlier.index[4:2] != later.index[4:2]);
    constant_clash = (earlier.kind == OPERAND_CONST) && (later.kind == OPERAND_CONST)
                     && (earlier.index[7:0] != later.index[7:0]);
    return attribute_clash || constant_clash;
  endfunction

  function automatic instruction_t move(input operand_t source);
    instruction_t instruction;
    instruction = '0;
    instruction.dst_kind = DST_REG;
    instruction.a = source;
    instruction.a.negate = 1'b0;
    instruction.b = '{kind: OPERAND_SHARED, negate: 1'b0, index: {5'd0, SHARED_ONE}};
    instruction.c = '{kind: OPERAND_SHARED, negate: 1'b1, index: {5'd0, SHARED_ZERO}};
    return instruction;
  endfunction

  function automatic operand_t moved(input operand_t operand, input logic [3:0] producer);
    operand_t result;
    result.kind = OPERAND_REG;
    result.negate = operand.negate;
    result.index = {5'd0, producer};
    return result;
  endfunction

  function automatic logic [PROGRAM_SIZE-1:0] register_reads(input instruction_t instruction);
    logic [PROGRAM_SIZE-1:0] reads;
    reads = '0;
    if (instruction.a.kind == OPERAND_REG) reads |= one_hot(instruction.a.index[3:0]);
    if (instruction.b.kind == OPERAND_REG) reads |= one_hot(instruction.b.index[3:0]);
    if (instruction.c.kind == OPERAND_REG) reads |= one_hot(instruction.c.index[3:0]);
    return reads;
  endfunction

  // CONTROL REGISTERS
  state_t                  state;
  logic [2:0]              phase;
  logic                    stage_index;
  logic [3:0]              step;
  logic [3:0]              position;        // instruction being placed or numbered
  logic [1:0]              first_slot;      // first candidate of position
  logic [2:0]              first_untried;   // offset from first_slot of the next candidate to try
  logic [STEP_WIDTH-1:0]   steps;
  logic [3:0][3:0]         bank_count;

  // CLOCK GATES
  // Apart from the store, every register here and in the template loads only while an expansion
  // runs. The gate also opens for reset and start so that their synchronous values load.
  logic expansion_clk;

  helike_clock_gate u_expansion_gate (
    .clock       (clk),
    .enable      (reset | start | (state != DONE)),
    .test_enable (scan_en),
    .gated_clock (expansion_clk)
  );

  // EXPANSION DATA
  logic [1:0][3:0][3:0] result_index;
  logic [3:0]           temp_index;
  logic [7:0][3:0]      dot_index;
  logic [3:0]           fog_index;
  instruction_t         pending;
  logic                 pending_temp;
  logic                 pending_dot;
  logic                 pending_fog;
  logic [3:0]           pending_result;

  // TEMPLATES
  logic         advance;
  logic         template_skip;
  instruction_t template_instruction;
  logic         template_temp;
  logic         template_dot;
  logic         template_fog;
  logic [3:0]   template_result;
  logic [2:0]   next_phase;
  logic         next_stage_index;
  logic [3:0]   next_step;
  logic         finished;

  helike_seq_template u_template (
    .clk              (expansion_clk),
    .capture          (state == DECODE),
    .select           (state == SELECT),
    .advance          (advance),
    .stage0           (stage0),
    .stage1           (stage1),
    .control          (control),
    .phase            (phase),
    .stage_index      (stage_index),
    .step             (step),
    .result_index     (result_index),
    .temp_index       (temp_index),
    .dot_index        (dot_index),
    .fog_index        (fog_index),
    .skip             (template_skip),
    .instruction      (template_instruction),
    .record_temp      (template_temp),
    .record_dot       (template_dot),
    .record_fog       (template_fog),
    .record_result    (template_result),
    .next_phase       (next_phase),
    .next_stage_index (next_stage_index),
    .next_step        (next_step),
    .finished         (finished)
  );

  // OPERAND RESOURCES
  logic store_full;
  logic move_b;
  logic move_c;
  logic emit;

  assign store_full = length == 5'(PROGRAM_SIZE);
  assign emit = (state == EMIT) && !store_full;
  assign advance = ((state == GENERATE) && template_skip) || (emit && !move_b && !move_c);

  // BANK CONSTRAINTS
  // Which earlier instructions an instruction must keep out of its bank is known at emission, so it is
  // collected then and the search only looks up their present slots.
  logic [PAIRS-1:0]        avoided;
  logic [PROGRAM_SIZE-1:0] emitted_reads;

  // SEARCH
  logic [PROGRAM_SIZE-1:0][1:0] slots;
  logic [PROGRAM_SIZE-1:0]      avoided_row;
  logic [3:0]                   blocked_banks;
  logic [1:0]                   chosen_slot;
  logic                         slot_found;
  logic                         last_position;
  logic                         step_limit;
  logic [1:0]                   back_first_slot;
  logic [1:0]                   back_offset;

  always_comb begin
    avoided_row = '0;
    for (int i = 1; i < PROGRAM_SIZE; i++) begin
      for (int k = 0; k < i; k++) begin
        if (position == 4'(i)) avoided_row[k] = avoided[pair(i, k)];
      end
    end
  end

  always_comb begin
    blocked_banks = 4'd0;
    for (int k = 0; k < PROGRAM_SIZE; k++) begin
      if (avoided_row[k]) blocked_banks |= 4'd1 << slots[k];
    end
  end

  // The candidates run from first_slot, and an instruction that is gone back to skips those up to its
  // present slot.
  always_comb begin
    chosen_slot = first_slot;
    slot_found = 1'b0;
    for (int offset = 3; offset >= 0; offset--) begin
      logic [1:0] candidate;
      candidate = first_slot + 2'(offset);
      if (3'(offset) >= first_untried && !blocked_banks[candidate]) begin
        chosen_slot = candidate;
        slot_found = 1'b1;
      end
    end
  end

  assign last_position = {1'b0, position} + 5'd1 == length;
  assign step_limit = steps == STEP_WIDTH'(SEARCH_STEPS - 1);

  // Going back to position - 1 restores its first candidate and the offset of its present slot.
  assign back_first_slot = (position == 4'd1) ? 2'd0 : slots[position - 4'd2] + 2'd1;
  assign back_offset = slots[position - 4'd1] - back_first_slot;

  // NUMBERING
  // Producers are numbered before their readers, so their register numbers are final here.
  function automatic operand_t renamed(input operand_t operand);
    operand_t result;
    result = operand;
    if (operand.kind == OPERAND_REG) begin
      result.index = {3'd0, program_store[operand.index[3:0]].dst_reg};
    end
    return result;
  endfunction

  instruction_t current;
  instruction_t numbered;
  logic [1:0]   numbered_slot;
  logic         writes_register;

  assign current = program_store[position];
  assign numbered_slot = slots[position];
  assign writes_register = current.dst_kind == DST_REG;

  always_comb begin
    numbered = current;
    numbered.slot = numbered_slot;
    numbered.a = renamed(current.a);
    numbered.b = renamed(current.b);
    numbered.c = renamed(current.c);
    if (writes_register) begin
      numbered.dst_reg = {bank_count[numbered_slot], numbered_slot};
    end
  end

  // STORE WRITE PORT
  logic         write_enable;
  logic [3:0]   write_address;
  instruction_t write_data;

  always_comb begin
    write_enable = 1'b0;
    write_address = length[3:0];
    write_data = pending;
    write_data.deps = register_reads(pending);

    if (emit) begin
      write_enable = 1'b1;
      if (move_b) begin
        write_data = move(pending.b);
      end else if (move_c) begin
        write_data = move(pending.c);
      end
    end

    if (state == NUMBER) begin
      write_enable = 1'b1;
      write_address = position;
      write_data = numbered;
    end
  end

  // One gate serves every entry, since the store is written only during an expansion.
  logic store_clk;

  helike_clock_gate u_store_gate (
    .clock       (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clock (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int e = 0; e < PROGRAM_SIZE; e++) begin
      if (write_enable && (write_address == 4'(e))) begin
        program_store[e] <= write_data;
      end
    end
  end

  // EXPANSION DATA UPDATE
  always_ff @(posedge expansion_clk) begin
    if (state == GENERATE) begin
      pending <= template_instruction;
      pending_temp <= template_temp;
      pending_dot <= template_dot;
      pending_fog <= template_fog;
      pending_result <= template_result;
    end

    if (emit) begin
      if (move_b) begin
        pending.b <= moved(pending.b, length[3:0]);
      end else if (move_c) begin
        pending.c <= moved(pending.c, length[3:0]);
      end else begin
        if (pending_temp) temp_index <= length[3:0];
        if (pending_dot) dot_index[step[2:0]] <= length[3:0];
        if (pending_fog) fog_index <= length[3:0];
        for (int c = 0; c < 4; c++) begin
          if (pending_result[c]) result_index[stage_index][c] <= length[3:0];
        end
      end
    end
  end

  // A new entry avoids the producers it reads, and each of those producers also avoids the other
  // producers that the new entry reads with it.
  assign emitted_reads = write_data.deps;

  always_ff @(posedge expansion_clk) begin
    if (emit) begin
      for (int i = 1; i < PROGRAM_SIZE; i++) begin
        for (int k = 0; k < i; k++) begin
          if (length[3:0] == 4'(i)) begin
            avoided[pair(i, k)] <= emitted_reads[k];
          end else if (emitted_reads[i]) begin
            avoided[pair(i, k)] <= avoided[pair(i, k)] | emitted_reads[k];
          end
        end
      end
    end
  end

  always_ff @(posedge expansion_clk) begin
    if (state == SEARCH && slot_found) begin
      slots[position] <= chosen_slot;
    end
  end

  // CONTROL
  always_ff @(posedge expansion_clk) begin
    if (reset || start) begin
      state <= DECODE;
      phase <= 3'd0;
      stage_index <= 1'b0;
      step <= 4'd0;
      move_b <= 1'b0;
      move_c <= 1'b0;
      position <= 4'd0;
      first_slot <= 2'd0;
      first_untried <= 3'd0;
      steps <= '0;
      bank_count <= '0;
      busy <= 1'b1;
      length <= 5'd0;
      overflow <= 1'b0;
    end else begin
      case (state)
        DECODE: begin
          state <= SELECT;
        end

        SELECT: begin
          state <= GENERATE;
        end

        GENERATE: begin
          if (!template_skip) begin
            state <= CHECK;
          end else begin
            phase <= next_phase;
            stage_index <= next_stage_index;
            step <= next_step;
            state <= finished ? SEARCH : SELECT;
          end
        end

        // No template has more than two operands in the input buffer or the constant memory, so
        // b and c are never moved together and c is checked against b as written.
        CHECK: begin
          move_b <= conflict(pending.a, pending.b);
          move_c <= conflict(pending.a, pending.c) || conflict(pending.b, pending.c);
          state <= EMIT;
        end

        EMIT: begin
          if (store_full) begin
            state <= DONE;
            busy <= 1'b0;
            length <= 5'd0;
            overflow <= 1'b1;
          end else begin
            length <= length + 5'd1;
            if (move_b) begin
              move_b <= 1'b0;
            end else if (move_c) begin
              move_c <= 1'b0;
            end else begin
              phase <= next_phase;
              stage_index <= next_stage_index;
              step <= next_step;
              state <= finished ? SEARCH : SELECT;
            end
          end
        end

        // One step a cycle: place the instruction and go on, or go back when it has no candidate left.
        SEARCH: begin
          steps <= steps + STEP_WIDTH'(1);
          if (slot_found && last_position) begin
            position <= 4'd0;
            state <= NUMBER;
          end else if (step_limit || (!slot_found && position == 4'd0)) begin
            state <= DONE;
            busy <= 1'b0;
            length <= 5'd0;
            overflow <= 1'b1;
          end else if (slot_found) begin
            position <= position + 4'd1;
            first_slot <= chosen_slot + 2'd1;
            first_untried <= 3'd0;
          end else begin
            position <= position - 4'd1;
            first_slot <= back_first_slot;
            first_untried <= {1'b0, back_offset} + 3'd1;
          end
        end

        NUMBER: begin
          if (writes_register) bank_count[numbered_slot] <= bank_count[numbered_slot] + 4'd1;
          position <= position + 4'd1;
          if (last_position) begin
            state <= DONE;
            busy <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // PROGRAM INVARIANTS
  function automatic logic sources_outside_slot(input instruction_t instruction);
    logic legal;
    legal = 1'b1;
    if (instruction.a.kind == OPERAND_REG && instruction.a.index[1:0] == instruction.slot) legal = 1'b0;
    if (instruction.b.kind == OPERAND_REG && instruction.b.index[1:0] == instruction.slot) legal = 1'b0;
    if (instruction.c.kind == OPERAND_REG && instruction.c.index[1:0] == instruction.slot) legal = 1'b0;
    return legal;
  endfunction

  function automatic logic distinct_banks(input operand_t first, input operand_t second);
    return (first.kind != OPERAND_REG) || (second.kind != OPERAND_REG)
           || (first.index[5:0] == second.index[5:0]) || (first.index[1:0] != second.index[1:0]);
  endfunction

  function automatic logic fog_color_addend(input operand_t operand);
    return (operand.kind == OPERAND_SHARED) && (operand.index[3:0] >= SHARED_FOG_RED) && (operand.index[3:0] <= SHARED_FOG_BLUE);
  endfunction

  function automatic logic memory_kind(input operand_t operand);
    return attribute_kind(operand) || (operand.kind == OPERAND_CONST);
  endfunction

  // The longest expansion: decode, four cycles an instruction and one a move for the templates, two for
  // each of the three fog terms that a fold skips, the search, and one cycle an entry for the numbering.
  // With I instructions and M moves in at most PROGRAM_SIZE entries, 5 * I + 2 * M is largest for M = 0.
  localparam int EXPANSION_CYCLES = 1 + 5 * PROGRAM_SIZE + 2 * 3 + SEARCH_STEPS;

  // Only the assertion reads the count, so synthesis removes it.
  logic [7:0] expansion_count;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      expansion_count <= 8'd0;
    end else if (busy && expansion_count != 8'hFF) begin
      expansion_count <= expansion_count + 8'd1;
    end
  end

  // Checks stay off until the reset is known, since the reset flops power up unknown, and from a scan
  // shift until the next reset has acted, since a shift loads every register.
  logic shifted;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (reset) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  assign checks_off = reset !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0;

  expansion_time: assert property (@(posedge clk) disable iff (checks_off)
    busy && !start |-> expansion_count < 8'(EXPANSION_CYCLES));

  two_memory_operands: assert property (@(posedge clk) disable iff (checks_off)
    state == CHECK |-> !(memory_kind(pending.a) && memory_kind(pending.b) && memory_kind(pending.c)));

  for (genvar e = 0; e < PROGRAM_SIZE; e++) begin : g_invariant
    logic checked;

    assign checked = !busy && (5'(e) < length);

    source_bank: assert property (@(posedge clk) disable iff (checks_off)
      checked |-> sources_outside_slot(program_store[e]));

    source_pairs: assert property (@(posedge clk) disable iff (checks_off)
      checked |-> distinct_banks(program_store[e].a, program_store[e].b)
                  && distinct_banks(program_store[e].a, program_store[e].c)
                  && distinct_banks(program_store[e].b, program_store[e].c));

    destination_bank: assert property (@(posedge clk) disable iff (checks_off)
      checked && program_store[e].dst_kind == DST_REG |-> program_store[e].dst_reg[1:0] == program_store[e].slot);

    backward_deps: assert property (@(posedge clk) disable iff (checks_off)
      checked |-> (program_store[e].deps >> e) == '0);

    // The fog color is folded only into an unclamped result, and the fog terms and exports never clamp.
    fog_unsaturated: assert property (@(posedge clk) disable iff (checks_off)
      checked && fog_color_addend(program_store[e].c) |-> !program_store[e].saturate);
  end

endmodule
