// Sequencer: expands the combine, fog and alpha-test state into the instruction store.
module helike_seq
  import helike_pkg::*;
(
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

  typedef enum logic [3:0] {
    DECODE,
    SELECT,
    GENERATE,
    CHECK,
    EMIT,
    FETCH,
    SCAN,
    COMMIT,
    DONE
  } state_t;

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
  state_t     state;
  logic [2:0] phase;
  logic       stage_index;
  logic [3:0] step;
  logic [3:0] slot_index;      // instruction being placed
  logic [4:0] scan_index;      // later instruction being searched for partners
  logic [3:0] partner_banks;
  logic [1:0] previous_slot;
  logic [3:0] bank_count [4];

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

  assign store_full = length == 5'(PROGRAM_SIZE);
  assign advance = ((state == GENERATE) && template_skip) || ((state == EMIT) && !store_full && !move_b && !move_c);

  // BANK SEARCH
  logic [3:0]              slot_bank [PROGRAM_SIZE];
  instruction_t            reader;
  instruction_t            current;
  logic [PROGRAM_SIZE-1:0] earlier_mask;
  logic [3:0]              reader_banks;
  logic [3:0]              current_banks;
  instruction_t            fetched;
  logic [3:0]              source_banks;
  logic [3:0]              blocked_banks;
  logic                    writes_register;
  logic                    scan_active;

  always_comb begin
    for (int k = 0; k < PROGRAM_SIZE; k++) begin
      slot_bank[k] = 4'd1 << program_store[k].slot;
    end
  end

  assign reader = program_store[scan_index[3:0]];
  assign current = program_store[slot_index];
  assign earlier_mask = one_hot(slot_index) - PROGRAM_SIZE'(1);

  always_comb begin
    reader_banks = 4'd0;
    current_banks = 4'd0;
    for (int k = 0; k < PROGRAM_SIZE; k++) begin
      if (reader.deps[k] && earlier_mask[k]) reader_banks |= slot_bank[k];
      if (current.deps[k]) current_banks |= slot_bank[k];
    end
  end

  assign writes_register = fetched.dst_kind == DST_REG;
  assign scan_active = writes_register && (scan_index < length);
  assign blocked_banks = source_banks | partner_banks;

  // Producers are placed before their readers, so their register numbers are final here.
  function automatic operand_t renamed(input operand_t operand);
    operand_t result;
    result = operand;
    if (operand.kind == OPERAND_REG) begin
      result.index = {3'd0, program_store[operand.index[3:0]].dst_reg};
    end
    return result;
  endfunction

  always_ff @(posedge expansion_clk) begin
    if (state == FETCH) begin
      fetched <= current;
      fetched.a <= renamed(current.a);
      fetched.b <= renamed(current.b);
      fetched.c <= renamed(current.c);
      source_banks <= current_banks;
    end
  end

  // SLOT CHOICE
  logic [1:0] first_slot;
  logic [1:0] chosen_slot;
  logic       slot_found;

  assign first_slot = previous_slot + 2'd1;

  always_comb begin
    chosen_slot = first_slot;
    slot_found = 1'b0;
    for (int offset = 3; offset >= 0; offset--) begin
      logic [1:0] candidate;
      candidate = first_slot + 2'(offset);
      if (!blocked_banks[candidate]) begin
        chosen_slot = candidate;
        slot_found = 1'b1;
      end
    end
  end

  instruction_t placed;

  always_comb begin
    placed = fetched;
    placed.slot = chosen_slot;
    if (writes_register) begin
      placed.dst_reg = {bank_count[chosen_slot], chosen_slot};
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

    if (state == EMIT && !store_full) begin
      write_enable = 1'b1;
      if (move_b) begin
        write_data = move(pending.b);
      end else if (move_c) begin
        write_data = move(pending.c);
      end
    end

    if (state == COMMIT && slot_found) begin
      write_enable = 1'b1;
      write_address = slot_index;
      write_data = placed;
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

    if (state == EMIT && !store_full) begin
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

  // CONTROL
  always_ff @(posedge expansion_clk) begin
    if (reset || start) begin
      state <= DECODE;
      phase <= 3'd0;
      stage_index <= 1'b0;
      step <= 4'd0;
      move_b <= 1'b0;
      move_c <= 1'b0;
      slot_index <= 4'd0;
      scan_index <= 5'd1;
      partner_banks <= 4'd0;
      previous_slot <= 2'd3;
      for (int b = 0; b < 4; b++) begin
        bank_count[b] <= 4'd0;
      end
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
            state <= finished ? FETCH : SELECT;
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
              state <= finished ? FETCH : SELECT;
            end
          end
        end

        FETCH: begin
          state <= SCAN;
        end

        SCAN: begin
          if (scan_active) begin
            if (reader.deps[slot_index]) partner_banks <= partner_banks | reader_banks;
            scan_index <= scan_index + 5'd1;
          end else begin
            state <= COMMIT;
          end
        end

        COMMIT: begin
          if (!slot_found) begin
            state <= DONE;
            busy <= 1'b0;
            length <= 5'd0;
            overflow <= 1'b1;
          end else begin
            previous_slot <= chosen_slot;
            if (writes_register) bank_count[chosen_slot] <= bank_count[chosen_slot] + 4'd1;
            slot_index <= slot_index + 4'd1;
            scan_index <= {1'b0, slot_index} + 5'd2;
            partner_banks <= 4'd0;
            if ({1'b0, slot_index} + 5'd1 == length) begin
              state <= DONE;
              busy <= 1'b0;
            end else begin
              state <= FETCH;
            end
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

  two_memory_operands: assert property (@(posedge clk) disable iff (reset)
    state == CHECK |-> !(memory_kind(pending.a) && memory_kind(pending.b) && memory_kind(pending.c)));

  for (genvar e = 0; e < PROGRAM_SIZE; e++) begin : g_invariant
    logic checked;

    assign checked = !busy && (5'(e) < length);

    source_bank: assert property (@(posedge clk) disable iff (reset)
      checked |-> sources_outside_slot(program_store[e]));

    source_pairs: assert property (@(posedge clk) disable iff (reset)
      checked |-> distinct_banks(program_store[e].a, program_store[e].b)
                  && distinct_banks(program_store[e].a, program_store[e].c)
                  && distinct_banks(program_store[e].b, program_store[e].c));

    destination_bank: assert property (@(posedge clk) disable iff (reset)
      checked && program_store[e].dst_kind == DST_REG |-> program_store[e].dst_reg[1:0] == program_store[e].slot);

    backward_deps: assert property (@(posedge clk) disable iff (reset)
      checked |-> (program_store[e].deps >> e) == '0);

    // The fog color is folded only into an unclamped result, and the fog terms and exports never clamp.
    fog_unsaturated: assert property (@(posedge clk) disable iff (reset)
      checked && fog_color_addend(program_store[e].c) |-> !program_store[e].saturate);
  end

endmodule
