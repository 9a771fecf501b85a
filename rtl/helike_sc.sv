// Helike-SC fragment shader core, top level.
module helike_sc
  import helike_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   cfg_id,

  // PIXEL INPUT
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic         pix_first,
  input  logic         pix_last,
  input  logic [7:0]   pix_mask,
  input  logic [255:0] pix_data,

  // RESULT OUTPUT
  output logic         res_valid,
  input  logic         res_ready,
  output logic         res_last,
  output logic [7:0]   res_kill,
  output logic [255:0] res_data,

  // CONFIGURATION CHAIN
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic         cfg_in_first,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic         cfg_out_first,
  output logic [31:0]  cfg_out_data,

  // SCAN
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENTRIES = 8;

  // Only eight lanes are implemented; the bank timing would also allow four.
  if (LANES != 8) begin : g_lanes_check
    $fatal(1, "helike_sc supports LANES = 8 only");
  end

  // The flow stitches the chains and drives these.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // RESET
  // ---------------------------------------------------------------------------

  localparam int RESET_CFG = 0;
  localparam int RESET_STATE = 1;
  localparam int RESET_SEQ = 2;
  localparam int RESET_SCHED = 3;
  localparam int RESET_IB = 4;
  localparam int RESET_OUT = 5;

  logic [5:0] reset;
  logic       release_next;

  helike_reset_pipe #(
    .COPIES (6)
  ) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset        (reset),
    .release_next (release_next)
  );

  // ---------------------------------------------------------------------------
  // CONFIGURATION AND STATE
  // ---------------------------------------------------------------------------

  logic         core_idle;
  logic         seq_busy;
  logic         hold_pixels;
  logic         state_write;
  logic [1:0]   state_index;
  logic [127:0] state_data;
  logic         const_write;
  logic [7:0]   const_row;
  logic [31:0]  const_data;
  logic         seq_start;

  helike_cfg u_cfg (
    .clk           (clk),
    .reset         (reset[RESET_CFG]),
    .scan_en       (scan_en),
    .release_next  (release_next),
    .cfg_id        (cfg_id),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_first (cfg_out_first),
    .cfg_out_data  (cfg_out_data),
    .core_idle     (core_idle),
    .seq_busy      (seq_busy),
    .hold_pixels   (hold_pixels),
    .state_write   (state_write),
    .state_index   (state_index),
    .state_data    (state_data),
    .const_write   (const_write),
    .const_row     (const_row),
    .const_data    (const_data),
    .seq_start     (seq_start)
  );

  logic [31:0] stage0;
  logic [31:0] stage1;
  logic [31:0] control;
  logic [31:0] alpha_ref;
  logic [31:0] fog_scale;
  logic [31:0] fog_offset;
  logic [31:0] fog_red;
  logic [31:0] fog_green;
  logic [31:0] fog_blue;

  helike_state u_state (
    .clk        (clk),
    .reset      (reset[RESET_STATE]),
    .scan_en    (scan_en),
    .write      (state_write),
    .index      (state_index),
    .data       (state_data),
    .stage0     (stage0),
    .stage1     (stage1),
    .control    (control),
    .alpha_ref  (alpha_ref),
    .fog_scale  (fog_scale),
    .fog_offset (fog_offset),
    .fog_red    (fog_red),
    .fog_green  (fog_green),
    .fog_blue   (fog_blue)
  );

  // ---------------------------------------------------------------------------
  // SEQUENCER
  // ---------------------------------------------------------------------------

  instruction_t [PROGRAM_SIZE-1:0] program_store;
  logic [4:0]                      length;
  logic                            overflow;

  helike_seq u_seq (
    .clk           (clk),
    .reset         (reset[RESET_SEQ]),
    .scan_en       (scan_en),
    .start         (seq_start),
    .stage0        (stage0),
    .stage1        (stage1),
    .control       (control),
    .busy          (seq_busy),
    .program_store (program_store),
    .length        (length),
    .overflow      (overflow)
  );

  // ---------------------------------------------------------------------------
  // INPUT BUFFER
  // ---------------------------------------------------------------------------

  logic                   free_valid;
  logic [3:0]             free_slot;
  logic                   arrive_valid;
  logic [3:0]             arrive_slot;
  logic [GROUPS-1:0][7:0] group_mask;
  logic                   ib_empty;
  logic [3:0]             ib_read_enable;
  logic [3:0][6:0]        ib_read_row;
  logic [3:0][63:0]       ib_read_data;

  helike_ib u_ib (
    .clk           (clk),
    .reset         (reset[RESET_IB]),
    .release_next  (release_next),
    .scan_en       (scan_en),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_mask      (pix_mask),
    .pix_data      (pix_data),
    .program_ready (!seq_busy),
    .hold_pixels   (hold_pixels),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .arrive_valid  (arrive_valid),
    .arrive_slot   (arrive_slot),
    .group_mask    (group_mask),
    .empty         (ib_empty),
    .read_enable   (ib_read_enable),
    .read_row      (ib_read_row),
    .read_data     (ib_read_data)
  );

  // ---------------------------------------------------------------------------
  // SCHEDULER AND ISSUE PIPELINE
  // ---------------------------------------------------------------------------

  logic                       groups_empty;
  logic                       entry_available;
  logic [$clog2(ENTRIES)-1:0] entry_tail;
  logic                       grant_valid;
  logic [3:0]                 grant_slot;
  logic [3:0]                 export_components;
  logic                       issue_valid;
  logic [3:0]                 issue_group;
  logic [3:0]                 issue_pc;
  logic [$clog2(ENTRIES)-1:0] issue_entry;
  logic                       clear_valid;
  logic [3:0]                 clear_group;
  logic [3:0]                 clear_pc;

  helike_sched #(
    .ENTRIES (ENTRIES)
  ) u_sched (
    .clk               (clk),
    .reset             (reset[RESET_SCHED]),
    .scan_en           (scan_en),
    .program_store     (program_store),
    .length            (length),
    .arrive_valid      (arrive_valid),
    .arrive_slot       (arrive_slot),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .groups_empty      (groups_empty),
    .entry_available   (entry_available),
    .entry_tail        (entry_tail),
    .grant_valid       (grant_valid),
    .grant_slot        (grant_slot),
    .export_components (export_components),
    .issue_valid       (issue_valid),
    .issue_group       (issue_group),
    .issue_pc          (issue_pc),
    .issue_entry       (issue_entry),
    .clear_valid       (clear_valid),
    .clear_group       (clear_group),
    .clear_pc          (clear_pc)
  );

  logic [3:0]                 rf_read_enable;
  logic [3:0][7:0]            rf_read_row;
  logic                       cst_read_enable;
  logic [7:0]                 cst_read_row;
  logic [2:0][2:0]            operand_kind;
  logic [2:0][1:0]            operand_bank;
  logic [2:0][1:0]            operand_macro;
  logic [2:0]                 operand_negate;
  logic [2:0][31:0]           operand_shared;
  logic                       saturate;
  logic [1:0]                 out_comp;
  logic                       lanes_active;
  logic                       rf_write_enable;
  logic [1:0]                 rf_write_bank;
  logic [7:0]                 rf_write_row;
  logic                       export_valid;
  logic [$clog2(ENTRIES)-1:0] export_entry;
  logic [1:0]                 export_comp;
  logic                       export_alpha_test;
  logic                       pipeline_empty;

  helike_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk               (clk),
    .reset             (reset[RESET_SCHED]),
    .scan_en           (scan_en),
    .program_store     (program_store),
    .fog_scale         (fog_scale),
    .fog_offset        (fog_offset),
    .fog_red           (fog_red),
    .fog_green         (fog_green),
    .fog_blue          (fog_blue),
    .issue_valid       (issue_valid),
    .issue_group       (issue_group),
    .issue_pc          (issue_pc),
    .issue_entry       (issue_entry),
    .rf_read_enable    (rf_read_enable),
    .rf_read_row       (rf_read_row),
    .ib_read_enable    (ib_read_enable),
    .ib_read_row       (ib_read_row),
    .cst_read_enable   (cst_read_enable),
    .cst_read_row      (cst_read_row),
    .operand_kind      (operand_kind),
    .operand_bank      (operand_bank),
    .operand_macro     (operand_macro),
    .operand_negate    (operand_negate),
    .operand_shared    (operand_shared),
    .saturate          (saturate),
    .out_comp          (out_comp),
    .lanes_active      (lanes_active),
    .clear_valid       (clear_valid),
    .clear_group       (clear_group),
    .clear_pc          (clear_pc),
    .rf_write_enable   (rf_write_enable),
    .rf_write_bank     (rf_write_bank),
    .rf_write_row      (rf_write_row),
    .export_valid      (export_valid),
    .export_entry      (export_entry),
    .export_comp       (export_comp),
    .export_alpha_test (export_alpha_test),
    .pipeline_empty    (pipeline_empty)
  );

  // ---------------------------------------------------------------------------
  // REGISTER FILE AND CONSTANTS
  // ---------------------------------------------------------------------------

  logic [7:0][31:0]  lane_result;
  logic [7:0][127:0] lane_bank_data;
  logic [31:0]       cst_read_data;

  helike_rf u_rf (
    .clk          (clk),
    .reset        (reset[RESET_SCHED]),
    .scan_en      (scan_en),
    .read_enable  (rf_read_enable),
    .read_row     (rf_read_row),
    .write_enable (rf_write_enable),
    .write_bank   (rf_write_bank),
    .write_row    (rf_write_row),
    .write_data   (lane_result),
    .lane_data    (lane_bank_data)
  );

  helike_cst u_cst (
    .clk          (clk),
    .reset        (reset[RESET_CFG]),
    .scan_en      (scan_en),
    .read_enable  (cst_read_enable),
    .read_row     (cst_read_row),
    .write_enable (const_write),
    .write_row    (const_row),
    .write_data   (const_data),
    .read_data    (cst_read_data)
  );

  // ---------------------------------------------------------------------------
  // LANES
  // ---------------------------------------------------------------------------

  // One gate for each half of the lane array, open while an instruction is in cycles 3 to 8.
  logic [1:0]       lane_clk;
  logic [7:0]       lane_alpha_pass;
  logic [7:0][15:0] lane_packed;

  helike_clock_gate u_lane_gate_south (
    .clock       (clk),
    .enable      (lanes_active),
    .test_enable (scan_en),
    .gated_clock (lane_clk[0])
  );

  helike_clock_gate u_lane_gate_north (
    .clock       (clk),
    .enable      (lanes_active),
    .test_enable (scan_en),
    .gated_clock (lane_clk[1])
  );

  // INSTRUCTION KIND BY CYCLE
  // The kind is read from the store at issue and follows the instruction to cycle 8. The store does not
  // change while an instruction is in flight, since a program is expanded only when the core is idle.
  instruction_t     issued;
  logic [8:2]       export_stage;
  logic [7:2]       alpha_stage;

  assign issued = program_store[issue_pc];

  always_ff @(posedge clk) begin
    if (reset[RESET_SCHED]) begin
      export_stage <= '0;
      alpha_stage <= '0;
    end else begin
      export_stage <= {export_stage[7:2], issue_valid && issued.dst_kind == DST_OUT};
      alpha_stage <= {alpha_stage[6:2], issue_valid && issued.alpha_test};
    end
  end

  // EXPORT AND ALPHA TEST CLOCKS
  // Each half gate feeds one gate for each cycle and kind. Every enable implies lanes_active, so a
  // child opens only with its parent.
  logic [1:0][8:3] export_clk;
  logic [1:0][7:3] alpha_clk;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar s = 3; s <= 8; s++) begin : g_export
      helike_clock_gate u_gate (
        .clock       (lane_clk[h]),
        .enable      (export_stage[s]),
        .test_enable (scan_en),
        .gated_clock (export_clk[h][s])
      );
    end

    for (genvar s = 3; s <= 7; s++) begin : g_alpha
      helike_clock_gate u_gate (
        .clock       (lane_clk[h]),
        .enable      (alpha_stage[s]),
        .test_enable (scan_en),
        .gated_clock (alpha_clk[h][s])
      );
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    helike_lane u_lane (
      .clk        (lane_clk[l / 4]),
      .export_clk (export_clk[l / 4]),
      .alpha_clk  (alpha_clk[l / 4]),
      .bank_data  (lane_bank_data[l]),
      .ib_data    ({ib_read_data[3][8*l +: 8], ib_read_data[2][8*l +: 8], ib_read_data[1][8*l +: 8],
                    ib_read_data[0][8*l +: 8]}),
      .const_data (cst_read_data),
      .a_kind     (operand_kind[0]),
      .b_kind     (operand_kind[1]),
      .c_kind     (operand_kind[2]),
      .a_bank     (operand_bank[0]),
      .b_bank     (operand_bank[1]),
      .c_bank     (operand_bank[2]),
      .a_macro    (operand_macro[0]),
      .b_macro    (operand_macro[1]),
      .c_macro    (operand_macro[2]),
      .a_neg      (operand_negate[0]),
      .b_neg      (operand_negate[1]),
      .c_neg      (operand_negate[2]),
      .a_shared   (operand_shared[0]),
      .b_shared   (operand_shared[1]),
      .c_shared   (operand_shared[2]),
      .saturate   (saturate),
      .alpha_func (control[26:24]),
      .alpha_ref  (alpha_ref),
      .out_format (control[17:16]),
      .out_comp   (out_comp),
      .result     (lane_result[l]),
      .alpha_pass (lane_alpha_pass[l]),
      .packed_value (lane_packed[l])
    );
  end

  // ---------------------------------------------------------------------------
  // OUTPUT
  // ---------------------------------------------------------------------------

  logic out_empty;

  helike_out #(
    .ENTRIES (ENTRIES)
  ) u_out (
    .clk               (clk),
    .reset             (reset[RESET_OUT]),
    .scan_en           (scan_en),
    .grant_valid       (grant_valid),
    .grant_mask        (group_mask[grant_slot]),
    .overflow          (overflow),
    .entry_available   (entry_available),
    .entry_tail        (entry_tail),
    .export_components (export_components),
    .export_valid      (export_valid),
    .export_entry      (export_entry),
    .export_comp       (export_comp),
    .export_alpha_test (export_alpha_test),
    .alpha_pass        (lane_alpha_pass),
    .export_data       (lane_packed),
    .out_format        (control[17:16]),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_last          (res_last),
    .res_kill          (res_kill),
    .res_data          (res_data),
    .empty             (out_empty)
  );

  // ---------------------------------------------------------------------------
  // IDLE
  // ---------------------------------------------------------------------------

  // Idle is registered to keep it off the apply path, so it is a cycle late. At the edge that ends the
  // reset state's expansion, which no waiting packet holds the port for, pix_ready can rise as idle is set.
  // A packet is therefore applied only while pix_ready is also low, so that no group starts as it is
  // applied. An expansion counts as busy, so that no packet changes the state it reads.
  logic idle_registered;

  always_ff @(posedge clk) begin
    if (reset[RESET_CFG]) begin
      idle_registered <= 1'b0;
    end else begin
      idle_registered <= ib_empty & groups_empty & pipeline_empty & out_empty & ~seq_busy;
    end
  end

  assign core_idle = idle_registered & ~pix_ready;

  // ---------------------------------------------------------------------------
  // ASSERTIONS
  // ---------------------------------------------------------------------------

  // Checks stay off until the reset is known, since the reset flops power up unknown, and from a scan
  // shift until the next reset has acted, since a shift loads every register.
  logic shifted;
  logic checks_off;

  always_ff @(posedge clk) begin
    if (|reset) begin
      shifted <= 1'b0;
    end else if (scan_en) begin
      shifted <= 1'b1;
    end
  end

  assign checks_off = (|reset) !== 1'b0 || scan_en !== 1'b0 || shifted !== 1'b0;

  // The kind bits agree with the write-back control that the issue pipeline carries.
  assert property (@(posedge clk) disable iff (checks_off)
    export_valid == $past(export_stage[8]));

  assert property (@(posedge clk) disable iff (checks_off)
    export_valid && export_alpha_test |-> $past(alpha_stage[7], 2));

  // No packet is applied while the sequencer expands a program.
  assert property (@(posedge clk) disable iff (checks_off)
    (state_write || const_write) |-> !seq_busy);

endmodule
