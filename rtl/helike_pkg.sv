// Types and sizes shared by the units of the shader core.
package helike_pkg;

  // SIZES
  localparam int GROUPS = 16;              // resident thread groups
  localparam int PROGRAM_SIZE = 16;        // instruction store entries
  localparam int ATTRIBUTES = 8;           // attributes per pixel
  localparam int REGISTERS = 64;           // FP32 temporaries per pixel
  localparam int SEARCH_STEPS = 32;        // slot search limit, the reference model's

  // OPERANDS
  localparam logic [2:0] OPERAND_REG = 3'd0;
  localparam logic [2:0] OPERAND_UNORM8 = 3'd1;
  localparam logic [2:0] OPERAND_FP16 = 3'd2;
  localparam logic [2:0] OPERAND_CONST = 3'd3;
  localparam logic [2:0] OPERAND_SHARED = 3'd4;

  // index: REG [5:0] register; UNORM8 and FP16 [4:2] attribute, [1:0] byte;
  // CONST [7:0] row; SHARED [3:0] select
  typedef struct packed {
    logic [2:0] kind;
    logic negate;
    logic [8:0] index;
  } operand_t;

  localparam logic [3:0] SHARED_ZERO = 4'd0;
  localparam logic [3:0] SHARED_ONE = 4'd1;
  localparam logic [3:0] SHARED_HALF = 4'd2;
  localparam logic [3:0] SHARED_TWO = 4'd3;
  localparam logic [3:0] SHARED_FOG_SCALE = 4'd4;
  localparam logic [3:0] SHARED_FOG_OFFSET = 4'd5;
  localparam logic [3:0] SHARED_FOG_RED = 4'd6;
  localparam logic [3:0] SHARED_FOG_GREEN = 4'd7;
  localparam logic [3:0] SHARED_FOG_BLUE = 4'd8;

  // DESTINATIONS
  localparam logic [1:0] DST_NONE = 2'd0;
  localparam logic [1:0] DST_REG = 2'd1;
  localparam logic [1:0] DST_OUT = 2'd2;

  typedef struct packed {
    logic [1:0] slot;
    logic [1:0] dst_kind;
    logic [5:0] dst_reg;                   // bank in [1:0], equal to slot
    logic [1:0] out_comp;                  // 0 r, 1 g, 2 b, 3 a
    logic saturate;
    logic alpha_test;
    operand_t a;
    operand_t b;
    operand_t c;
    logic [PROGRAM_SIZE-1:0] deps;         // producers whose registers it reads
  } instruction_t;

  // STATE REGISTERS
  localparam int STATE_WORDS = 16;
  localparam int STATE_STAGE0 = 0;
  localparam int STATE_STAGE1 = 1;
  localparam int STATE_CONTROL = 2;
  localparam int STATE_ALPHA_REF = 3;
  localparam int STATE_FOG_SCALE = 4;
  localparam int STATE_FOG_OFFSET = 5;
  localparam int STATE_FOG_COLOR = 6;

  localparam logic [31:0] RESET_STAGE0 = 32'h0011_0011;
  localparam logic [31:0] RESET_STAGE1 = 32'h0000_0000;
  localparam logic [31:0] RESET_CONTROL = 32'h0700_3210;

  // CONFIGURATION PACKETS
  localparam logic [3:0] PACKET_STATE = 4'd1;
  localparam logic [3:0] PACKET_CONST = 4'd2;

endpackage
