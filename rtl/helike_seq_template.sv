// One step of the state expansion: the instruction it gives and the step after it.
module helike_seq_template
  import helike_pkg::*;
(
  input  logic                  clk,
  input  logic                  capture,        // load the state words
  input  logic                  select,         // resolve the arguments of the step
  input  logic                  advance,        // the step registers take the next step
  input  logic [31:0]           stage0,
  input  logic [31:0]           stage1,
  input  logic [31:0]           control,
  input  logic [2:0]            phase,
  input  logic                  stage_index,
  input  logic [3:0]            step,
  input  logic [1:0][3:0][3:0]  result_index,   // producer of each component, by stage
  input  logic [3:0]            temp_index,
  input  logic [7:0][3:0]       dot_index,      // u r g b, v r g b, p, q
  input  logic [3:0]            fog_index,
  output logic                  skip,           // the step gives no instruction
  output instruction_t          instruction,    // REG operands hold producer indices
  output logic                  record_temp,
  output logic                  record_dot,
  output logic                  record_fog,
  output logic [3:0]            record_result,
  output logic [2:0]            next_phase,
  output logic                  next_stage_index,
  output logic [3:0]            next_step,
  output logic                  finished
);

  // STATE ENCODINGS
  localparam logic [2:0] OP_DISABLE = 3'd0;
  localparam logic [2:0] OP_REPLACE = 3'd1;
  localparam logic [2:0] OP_MODULATE = 3'd2;
  localparam logic [2:0] OP_ADD = 3'd3;
  localparam logic [2:0] OP_ADDSIGNED = 3'd4;
  localparam logic [2:0] OP_INTERPOLATE = 3'd5;
  localparam logic [2:0] OP_DOT3 = 3'd6;

  localparam logic [1:0] ARG_TEXTURE = 2'd0;
  localparam logic [1:0] ARG_DIFFUSE = 2'd1;
  localparam logic [1:0] ARG_CURRENT = 2'd2;

  // Phase zero at step zero of stage 0 is where every expansion begins.
  localparam logic [2:0] PHASE_STAGE = 3'd0;
  localparam logic [2:0] PHASE_DOT_EXPORT = 3'd1;
  localparam logic [2:0] PHASE_FOG_TERM = 3'd2;
  localparam logic [2:0] PHASE_FOG_FACTOR = 3'd3;
  localparam logic [2:0] PHASE_FOG_EXPORT = 3'd4;

  function automatic operand_t shared_operand(input logic [3:0] code, input logic negate);
    operand_t operand;
    operand.kind = OPERAND_SHARED;
    operand.negate = negate;
    operand.index = {5'd0, code};
    return operand;
  endfunction

  function automatic operand_t register_operand(input logic [3:0] producer);
    operand_t operand;
    operand.kind = OPERAND_REG;
    operand.negate = 1'b0;
    operand.index = {5'd0, producer};
    return operand;
  endfunction

  // Component c of an RGBA8 input is byte c of its attribute. An FP16 input
  // keeps r and g in its attribute and b and a in the next one.
  function automatic operand_t input_operand(input logic [3:0] source, input logic [1:0] component);
    operand_t operand;
    operand.negate = 1'b0;
    if (source[3]) begin
      operand.kind = OPERAND_FP16;
      operand.index = {4'd0, source[2:0] + {2'd0, component[1]}, component[0], 1'b0};
    end else begin
      operand.kind = OPERAND_UNORM8;
      operand.index = {4'd0, source[2:0], component};
    end
    return operand;
  endfunction

  // EFFECTIVE STATE
  typedef struct packed {
    logic [2:0] color_op;
    logic [1:0] color_arg1;
    logic [1:0] color_arg2;
    logic [1:0] color_factor;
    logic [2:0] alpha_op;
    logic [1:0] alpha_arg1;
    logic [1:0] alpha_arg2;
    logic [1:0] alpha_factor;
    logic [5:0] constant_number;
  } stage_state_t;

  stage_state_t [1:0] decoded;
  logic               decoded_stage1_runs;
  stage_state_t       stage1_state;
  logic               stage1_runs;
  logic               fog_enable;
  logic [3:0]         texture0_source;     // attribute, FP16 in bit 3
  logic [3:0]         diffuse_source;
  logic [3:0]         texture1_source;
  logic [3:0]         fog_source;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [31:0] word;
      word = (s == 0) ? stage0 : stage1;
      decoded[s].color_op = (word[2:0] == 3'd7) ? OP_DISABLE : word[2:0];
      decoded[s].color_arg1 = word[5:4];
      decoded[s].color_arg2 = word[7:6];
      decoded[s].color_factor = word[9:8];
      decoded[s].alpha_op = word[18:16];
      decoded[s].alpha_arg1 = word[21:20];
      decoded[s].alpha_arg2 = word[23:22];
      decoded[s].alpha_factor = word[25:24];
      decoded[s].constant_number = word[31:26];

      if ((word[18:16] == OP_DISABLE) || (word[18:16] == OP_DOT3) || (word[18:16] == 3'd7)) begin
        decoded[s].alpha_op = OP_REPLACE;
        decoded[s].alpha_arg1 = ARG_CURRENT;
      end
    end

    decoded_stage1_runs = (decoded[0].color_op != OP_DISABLE) && (decoded[1].color_op != OP_DISABLE);

    if (decoded[0].color_op == OP_DISABLE) begin
      decoded[0].color_op = OP_REPLACE;
      decoded[0].color_arg1 = ARG_DIFFUSE;
      decoded[0].alpha_op = OP_REPLACE;
      decoded[0].alpha_arg1 = ARG_DIFFUSE;
    end
  end

  // The decoded state is held for the whole expansion, so the templates start from flops.
  // The stage being expanded gets its own copy to keep the stage index off the argument paths.
  stage_state_t active;

  always_ff @(posedge clk) begin
    if (capture) begin
      active <= decoded[0];
    end else if (advance && next_stage_index) begin
      active <= stage1_state;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      stage1_state <= decoded[1];
      stage1_runs <= decoded_stage1_runs;
      fog_enable <= control[20];
      texture0_source <= control[3:0];
      diffuse_source <= control[7:4];
      texture1_source <= control[11:8];
      fog_source <= control[15:12];
    end
  end

  // CURRENT STEP
  logic       dot_stage;
  logic       last_stage;
  logic [1:0] component;
  logic [2:0] op;
  logic [1:0] arg1;
  logic [1:0] arg2;
  logic [1:0] factor;
  logic       two_part;
  logic       result_step;
  logic       foldable;
  logic       clamped;

  logic [3:0] second_vector_step;
  logic [1:0] second_vector_component;

  assign dot_stage = active.color_op == OP_DOT3;
  assign second_vector_step = step - 4'd3;
  assign second_vector_component = second_vector_step[1:0];
  assign last_stage = stage_index | ~stage1_runs;

  // A combine step is {component, part}. A post step is the component alone.
  assign component = (phase == PHASE_STAGE) ? step[2:1] : step[1:0];

  always_comb begin
    if (component == 2'd3) begin
      op = active.alpha_op;
      arg1 = active.alpha_arg1;
      arg2 = active.alpha_arg2;
      factor = active.alpha_factor;
    end else begin
      op = active.color_op;
      arg1 = active.color_arg1;
      arg2 = active.color_arg2;
      factor = active.color_factor;
    end
  end

  assign two_part = (op == OP_ADDSIGNED) || (op == OP_INTERPOLATE);
  assign result_step = step[0] | ~two_part;
  assign foldable = ~dot_stage && ((op == OP_REPLACE) || (op == OP_MODULATE));

  // ARGUMENTS
  function automatic operand_t argument(input logic [1:0] code, input logic [1:0] part);
    operand_t operand;
    case (code)
      ARG_TEXTURE: operand = input_operand(stage_index ? texture1_source : texture0_source, part);
      ARG_DIFFUSE: operand = input_operand(diffuse_source, part);
      ARG_CURRENT: begin
        if (stage_index) begin
          operand = register_operand(result_index[0][part]);
        end else begin
          operand = input_operand(diffuse_source, part);
        end
      end
      default: begin
        operand.kind = OPERAND_CONST;
        operand.negate = 1'b0;
        operand.index = {1'b0, active.constant_number, part};
      end
    endcase
    return operand;
  endfunction

  // The arguments are resolved a cycle ahead of the instruction to keep the stage and
  // component selection out of the template logic.
  logic [1:0] select_code;
  logic [1:0] select_component;
  operand_t   first_argument;
  operand_t   second_argument;
  operand_t   factor_argument;

  always_comb begin
    select_code = arg1;
    select_component = component;
    if (dot_stage) begin
      select_code = (step < 4'd3) ? active.color_arg1 : active.color_arg2;
      select_component = (step < 4'd3) ? step[1:0] : second_vector_component;
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      first_argument <= argument(select_code, select_component);
      second_argument <= argument(arg2, component);
      factor_argument <= argument(factor, 2'd3);
    end
  end

  // STAGE RESULT CLAMP
  // Only an FP16 input or a constant can take a stage result out of [0, 1], apart from the sums.
  function automatic logic unbounded(input operand_t operand);
    return (operand.kind == OPERAND_FP16) || (operand.kind == OPERAND_CONST);
  endfunction

  always_comb begin
    case (op)
      OP_REPLACE:   clamped = unbounded(first_argument);
      OP_MODULATE:  clamped = unbounded(first_argument) || unbounded(second_argument);
      OP_ADD,
      OP_ADDSIGNED: clamped = 1'b1;
      default:      clamped = unbounded(first_argument) || unbounded(second_argument) || unbounded(factor_argument);
    endcase
  end

  operand_t fog_coordinate;
  operand_t negated_fog_color;

  always_comb begin
    fog_coordinate = input_operand(fog_source, 2'd0);
    negated_fog_color = shared_operand(SHARED_FOG_RED + {2'd0, component}, 1'b1);
  end

  // INSTRUCTION
  always_comb begin
    instruction = '0;
    instruction.dst_kind = DST_REG;
    instruction.b = shared_operand(SHARED_ONE, 1'b0);
    instruction.c = shared_operand(SHARED_ZERO, 1'b1);
    skip = 1'b0;
    record_temp = 1'b0;
    record_dot = 1'b0;
    record_fog = 1'b0;
    record_result = 4'd0;

    case (phase)
      PHASE_STAGE: begin
        if (dot_stage) begin
          if (step < 4'd6) begin
            instruction.a = first_argument;
            instruction.b = shared_operand(SHARED_TWO, 1'b0);
            instruction.c = shared_operand(SHARED_ONE, 1'b1);
            record_dot = 1'b1;
          end else if (step == 4'd6) begin
            instruction.a = register_operand(dot_index[0]);
            instruction.b = register_operand(dot_index[3]);
            record_dot = 1'b1;
          end else if (step == 4'd7) begin
            instruction.a = register_operand(dot_index[1]);
            instruction.b = register_operand(dot_index[4]);
            instruction.c = register_operand(dot_index[6]);
            record_dot = 1'b1;
          end else begin
            instruction.a = register_operand(dot_index[2]);
            instruction.b = register_operand(dot_index[5]);
            instruction.c = register_operand(dot_index[7]);
            instruction.saturate = 1'b1;
            record_result = 4'b1111;
          end
        end else if (!result_step) begin
          instruction.a = first_argument;
          instruction.c = second_argument;
          instruction.c.negate = op == OP_INTERPOLATE;
          record_temp = 1'b1;
        end else begin
          case (op)
            OP_REPLACE: begin
              instruction.a = first_argument;
            end
            OP_MODULATE: begin
              instruction.a = first_argument;
              instruction.b = second_argument;
            end
            OP_ADD: begin
              instruction.a = first_argument;
              instruction.c = second_argument;
            end
            OP_ADDSIGNED: begin
              instruction.a = register_operand(temp_index);
              instruction.c = shared_operand(SHARED_HALF, 1'b1);
            end
            default: begin
              instruction.a = register_operand(temp_index);
              instruction.b = factor_argument;
              instruction.c = second_argument;
            end
          endcase
          instruction.saturate = clamped;

          // Last stage: exports, or the fog color folded into the addend of an unclamped result
          if (last_stage && (!fog_enable || (component == 2'd3))) begin
            instruction.dst_kind = DST_OUT;
            instruction.out_comp = component;
            instruction.alpha_test = component == 2'd3;
          end else begin
            if (last_stage && foldable && !clamped) begin
              instruction.c = negated_fog_color;
            end
            record_result[component] = 1'b1;
          end
        end
      end

      PHASE_DOT_EXPORT: begin
        instruction.a = register_operand(result_index[stage_index][component]);
        instruction.dst_kind = DST_OUT;
        instruction.out_comp = component;
        instruction.alpha_test = component == 2'd3;
      end

      PHASE_FOG_TERM: begin
        skip = foldable && !clamped;
        instruction.a = register_operand(result_index[stage_index][component]);
        instruction.c = negated_fog_color;
        record_result[component] = 1'b1;
      end

      PHASE_FOG_FACTOR: begin
        instruction.a = fog_coordinate;
        instruction.b = shared_operand(SHARED_FOG_SCALE, 1'b0);
        instruction.c = shared_operand(SHARED_FOG_OFFSET, 1'b0);
        instruction.saturate = 1'b1;
        record_fog = 1'b1;
      end

      default: begin
        instruction.a = register_operand(result_index[stage_index][component]);
        instruction.b = register_operand(fog_index);
        instruction.c = shared_operand(SHARED_FOG_RED + {2'd0, component}, 1'b0);
        instruction.dst_kind = DST_OUT;
        instruction.out_comp = component;
      end
    endcase
  end

  // NEXT STEP
  logic stage_done;

  assign stage_done = dot_stage ? (step == 4'd8) : ((component == 2'd3) && result_step);

  always_comb begin
    next_phase = phase;
    next_stage_index = stage_index;
    next_step = step + 4'd1;
    finished = 1'b0;

    case (phase)
      PHASE_STAGE: begin
        if (!dot_stage && result_step) begin
          next_step = {1'b0, component + 2'd1, 1'b0};
        end

        if (stage_done) begin
          if (!last_stage) begin
            next_stage_index = 1'b1;
            next_step = 4'd0;
          end else if (dot_stage) begin
            next_phase = PHASE_DOT_EXPORT;
            next_step = fog_enable ? 4'd3 : 4'd0;
          end else if (fog_enable) begin
            next_phase = PHASE_FOG_TERM;
            next_step = 4'd0;
          end else begin
            finished = 1'b1;
          end
        end
      end

      PHASE_DOT_EXPORT: begin
        if (component == 2'd3) begin
          next_phase = PHASE_FOG_TERM;
          next_step = 4'd0;
          finished = ~fog_enable;
        end
      end

      PHASE_FOG_TERM: begin
        if (component == 2'd2) begin
          next_phase = PHASE_FOG_FACTOR;
          next_step = 4'd0;
        end
      end

      PHASE_FOG_FACTOR: begin
        next_phase = PHASE_FOG_EXPORT;
        next_step = 4'd0;
      end

      default: begin
        finished = component == 2'd2;
      end
    endcase
  end

endmodule
