// Issue pipeline: instruction read, macro addresses, lane control and write-back control.
module helike_issue
  import helike_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // PROGRAM AND STATE
  input  instruction_t [PROGRAM_SIZE-1:0]  program_store,
  input  logic [31:0]                      fog_scale,
  input  logic [31:0]                      fog_offset,
  input  logic [31:0]                      fog_red,
  input  logic [31:0]                      fog_green,
  input  logic [31:0]                      fog_blue,

  // STAGE 1 FROM THE SCHEDULER
  input  logic                             issue_valid,
  input  logic [3:0]                       issue_group,
  input  logic [3:0]                       issue_pc,
  input  logic [$clog2(ENTRIES)-1:0]       issue_entry,

  // MACRO READS, CYCLE 1
  output logic [3:0]                       rf_read_enable,
  output logic [3:0][7:0]                  rf_read_row,
  output logic [3:0]                       ib_read_enable,
  output logic [3:0][6:0]                  ib_read_row,
  output logic                             cst_read_enable,
  output logic [7:0]                       cst_read_row,

  // LANE CONTROL, CYCLE 3
  output logic [2:0][2:0]                  operand_kind,     // a, b, c
  output logic [2:0][1:0]                  operand_bank,
  output logic [2:0][1:0]                  operand_macro,
  output logic [2:0]                       operand_negate,
  output logic [2:0][31:0]                 operand_shared,
  output logic                             saturate,
  output logic [1:0]                       out_comp,
  output logic                             lanes_active,     // an instruction is in cycles 3 to 8

  // SCOREBOARD RELEASE, CYCLE 7
  output logic                             clear_valid,
  output logic [3:0]                       clear_group,
  output logic [3:0]                       clear_pc,

  // WRITE-BACK, CYCLE 9
  output logic                             rf_write_enable,
  output logic [1:0]                       rf_write_bank,
  output logic [7:0]                       rf_write_row,
  output logic                             export_valid,
  output logic [$clog2(ENTRIES)-1:0]       export_entry,
  output logic [1:0]                       export_comp,
  output logic                             export_alpha_test,

  output logic                             pipeline_empty
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int LAST = 9;

  typedef struct packed {
    logic [3:0]            group;
    logic [3:0]            pc;
    logic [ENTRY_BITS-1:0] entry;
    logic [1:0]            dst_kind;
    logic [5:0]            dst_reg;
    logic [1:0]            slot;
    logic [1:0]            out_comp;
    logic                  alpha_test;
    logic                  saturate;
  } carry_t;

  // ---------------------------------------------------------------------------
  // RA, CYCLE 1
  // ---------------------------------------------------------------------------

  instruction_t instruction;
  operand_t     operands [3];
  logic [2:0][1:0] macro_of;

  assign instruction = program_store[issue_pc];
  assign operands[0] = instruction.a;
  assign operands[1] = instruction.b;
  assign operands[2] = instruction.c;

  // UNORM8 byte j of attribute k lives in macro (j + k) mod 4, an FP16 value also in the next one.
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      macro_of[x] = operands[x].index[1:0] + operands[x].index[3:2];
    end
  end

  // Operands are searched from c back to a, so a wins where two name the same resource. The
  // sequencer never lets two operands need one resource at different rows.
  always_comb begin
    rf_read_enable = '0;
    rf_read_row = '0;
    ib_read_enable = '0;
    ib_read_row = '0;
    cst_read_enable = 1'b0;
    cst_read_row = '0;
    for (int x = 2; x >= 0; x--) begin
      case (operands[x].kind)
        OPERAND_REG: begin
          rf_read_enable[operands[x].index[1:0]] = issue_valid;
          rf_read_row[operands[x].index[1:0]] = {issue_group, operands[x].index[5:2]};
        end
        OPERAND_UNORM8: begin
          ib_read_enable[macro_of[x]] = issue_valid;
          ib_read_row[macro_of[x]] = {issue_group, operands[x].index[4:2]};
        end
        OPERAND_FP16: begin
          ib_read_enable[macro_of[x]] = issue_valid;
          ib_read_row[macro_of[x]] = {issue_group, operands[x].index[4:2]};
          ib_read_enable[macro_of[x] + 2'd1] = issue_valid;
          ib_read_row[macro_of[x] + 2'd1] = {issue_group, operands[x].index[4:2]};
        end
        OPERAND_CONST: begin
          cst_read_enable = issue_valid;
          cst_read_row = operands[x].index[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // PIPELINE REGISTERS
  // ---------------------------------------------------------------------------

  logic [LAST:2]  valid;
  carry_t         carry [LAST:2];
  carry_t         carry_in;

  assign carry_in.group = issue_group;
  assign carry_in.pc = issue_pc;
  assign carry_in.entry = issue_entry;
  assign carry_in.dst_kind = instruction.dst_kind;
  assign carry_in.dst_reg = instruction.dst_reg;
  assign carry_in.slot = instruction.slot;
  assign carry_in.out_comp = instruction.out_comp;
  assign carry_in.alpha_test = instruction.alpha_test;
  assign carry_in.saturate = instruction.saturate;

  // One gate for the whole pipeline, open while any stage holds an instruction. Stages that are not
  // valid may then keep stale values, which is safe because every reader qualifies a stage by its
  // valid bit (the write-back and export enables of cycle 9, and clear_valid).
  logic pipeline_clk;

  helike_clock_gate u_gate (
    .clock       (clk),
    .enable      (reset | !pipeline_empty),
    .test_enable (scan_en),
    .gated_clock (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:2], issue_valid};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    carry[2] <= carry_in;
    for (int s = 3; s <= LAST; s++) begin
      carry[s] <= carry[s-1];
    end
  end

  // OPERAND CONTROL, CYCLES 2 AND 3
  logic [2:0][2:0] kind_2;
  logic [2:0][1:0] bank_2;
  logic [2:0][1:0] macro_2;
  logic [2:0]      negate_2;
  logic [2:0][3:0] select_2;
  logic [2:0][31:0] shared_2;

  always_ff @(posedge pipeline_clk) begin
    for (int x = 0; x < 3; x++) begin
      kind_2[x] <= operands[x].kind;
      bank_2[x] <= operands[x].index[1:0];
      macro_2[x] <= macro_of[x];
      negate_2[x] <= operands[x].negate;
      select_2[x] <= operands[x].index[3:0];
    end
  end

  // SHARED VALUES
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      case (select_2[x])
        SHARED_ONE:        shared_2[x] = 32'h3F80_0000;
        SHARED_HALF:       shared_2[x] = 32'h3F00_0000;
        SHARED_TWO:        shared_2[x] = 32'h4000_0000;
        SHARED_FOG_SCALE:  shared_2[x] = fog_scale;
        SHARED_FOG_OFFSET: shared_2[x] = fog_offset;
        SHARED_FOG_RED:    shared_2[x] = fog_red;
        SHARED_FOG_GREEN:  shared_2[x] = fog_green;
        SHARED_FOG_BLUE:   shared_2[x] = fog_blue;
        default:           shared_2[x] = 32'd0;
      endcase
    end
  end

  always_ff @(posedge pipeline_clk) begin
    operand_kind <= kind_2;
    operand_bank <= bank_2;
    operand_macro <= macro_2;
    operand_negate <= negate_2;
    operand_shared <= shared_2;
  end

  assign saturate = carry[3].saturate;
  assign out_comp = carry[3].out_comp;
  assign lanes_active = |valid[8:3];

  // ---------------------------------------------------------------------------
  // SCOREBOARD RELEASE
  // ---------------------------------------------------------------------------

  assign clear_valid = valid[7];
  assign clear_group = carry[7].group;
  assign clear_pc = carry[7].pc;

  // ---------------------------------------------------------------------------
  // WR, CYCLE 9
  // ---------------------------------------------------------------------------

  assign rf_write_enable = valid[LAST] && carry[LAST].dst_kind == DST_REG;
  assign rf_write_bank = carry[LAST].slot;
  assign rf_write_row = {carry[LAST].group, carry[LAST].dst_reg[5:2]};
  assign export_valid = valid[LAST] && carry[LAST].dst_kind == DST_OUT;
  assign export_entry = carry[LAST].entry;
  assign export_comp = carry[LAST].out_comp;
  assign export_alpha_test = carry[LAST].alpha_test;

  assign pipeline_empty = !issue_valid && valid == '0;

  // ---------------------------------------------------------------------------
  // ASSERTIONS
  // ---------------------------------------------------------------------------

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

  // A register source never sits in the bank of the instruction's own slot.
  assert property (@(posedge clk) disable iff (checks_off)
    issue_valid |-> !rf_read_enable[instruction.slot]);

  assert property (@(posedge clk) disable iff (checks_off)
    valid[LAST] && carry[LAST].dst_kind == DST_REG |-> carry[LAST].dst_reg[1:0] == carry[LAST].slot);

endmodule
