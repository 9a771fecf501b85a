// Scheduler: group slots, program counters, scoreboards, round-robin issue and staging grant.
module helike_sched
  import helike_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // PROGRAM
  input  instruction_t [PROGRAM_SIZE-1:0]      program_store,
  input  logic [4:0]                           length,

  // GROUP ARRIVAL AND RELEASE
  input  logic                                 arrive_valid,
  input  logic [3:0]                           arrive_slot,
  output logic                                 free_valid,
  output logic [3:0]                           free_slot,
  output logic                                 groups_empty,

  // STAGING GRANT
  input  logic                                 entry_available,
  input  logic [$clog2(ENTRIES)-1:0]           entry_tail,
  output logic                                 grant_valid,
  output logic [3:0]                           grant_slot,
  output logic [3:0]                           export_components,

  // ISSUE, STAGE 1
  output logic                                 issue_valid,
  output logic [3:0]                           issue_group,
  output logic [3:0]                           issue_pc,
  output logic [$clog2(ENTRIES)-1:0]           issue_entry,

  // SCOREBOARD RELEASE, STAGE 7
  input  logic                                 clear_valid,
  input  logic [3:0]                           clear_group,
  input  logic [3:0]                           clear_pc
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // ---------------------------------------------------------------------------
  // GROUP STATE
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]                         resident;
  logic [GROUPS-1:0][3:0]                    pc;
  logic [GROUPS-1:0][PROGRAM_SIZE-1:0]       pending;
  logic [GROUPS-1:0]                         has_entry;
  logic [GROUPS-1:0][ENTRY_BITS-1:0]         entry_of;

  // The fields of each group's next instruction are kept in flops, so that readiness needs no
  // instruction store read in the issue cycle.
  logic [GROUPS-1:0]                         next_valid;
  logic [GROUPS-1:0][1:0]                    next_slot;
  logic [GROUPS-1:0]                         next_export;
  logic [GROUPS-1:0][PROGRAM_SIZE-1:0]       next_deps;

  logic [GROUPS-1:0]                         ready;
  logic [GROUPS-1:0]                         ready_next;
  logic [1:0]                                cycle;

  // ---------------------------------------------------------------------------
  // ROUND-ROBIN ISSUE
  // ---------------------------------------------------------------------------

  logic [3:0]        round_robin;
  logic [GROUPS-1:0] upper_mask;
  logic [GROUPS-1:0] upper_ready;
  logic [GROUPS-1:0] upper_pick;
  logic [GROUPS-1:0] lower_pick;
  logic [GROUPS-1:0] grant;
  logic [3:0]        grant_group;
  logic              any_ready;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      upper_mask[g] = 4'(g) >= round_robin;
    end
  end

  assign upper_ready = ready & upper_mask;
  assign upper_pick = upper_ready & (~upper_ready + 1'b1);
  assign lower_pick = ready & (~ready + 1'b1);
  assign grant = (upper_ready != '0) ? upper_pick : lower_pick;
  assign any_ready = ready != '0;

  always_comb begin
    grant_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      grant_group = grant_group | ({4{grant[g]}} & 4'(g));
    end
  end

  // STAGE 1 REGISTERS
  logic [3:0]            granted_pc;
  logic [ENTRY_BITS-1:0] granted_entry;

  always_comb begin
    granted_pc = '0;
    granted_entry = '0;
    for (int g = 0; g < GROUPS; g++) begin
      granted_pc = granted_pc | ({4{grant[g]}} & pc[g]);
      granted_entry = granted_entry | ({ENTRY_BITS{grant[g]}} & entry_of[g]);
    end
  end

  // The issued group is also kept one-hot with its next pc, so the reload in cycle 1 needs no
  // decoder or adder.
  logic [GROUPS-1:0] issued;
  logic [3:0]        reload_pc;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= '0;
      reload_pc <= '0;
    end else begin
      issued <= grant;
      reload_pc <= granted_pc + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_group <= '0;
      issue_pc <= '0;
      issue_entry <= '0;
      round_robin <= '0;
      cycle <= '0;
    end else begin
      issue_valid <= any_ready;
      issue_group <= grant_group;
      issue_pc <= granted_pc;
      issue_entry <= granted_entry;
      if (any_ready) begin
        round_robin <= grant_group + 4'd1;
      end
      cycle <= cycle + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // NEXT INSTRUCTION
  // ---------------------------------------------------------------------------

  instruction_t reload_instruction;
  instruction_t first_instruction;

  assign reload_instruction = program_store[reload_pc];
  assign first_instruction = program_store[0];

  // ---------------------------------------------------------------------------
  // READINESS FOR THE NEXT CYCLE
  // ---------------------------------------------------------------------------

  // A group that issues now or issued in the last cycle waits, because its next instruction is
  // still being loaded. The dependency check uses the scoreboard as it stands, which makes a
  // dependent issue exactly 9 cycles after its producer.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      ready_next[g] = resident[g]
                    && next_valid[g]
                    && !grant[g]
                    && !issued[g]
                    && next_slot[g] == cycle + 2'd1
                    && (next_deps[g] & pending[g]) == '0
                    && (!next_export[g] || has_entry[g]);
    end
  end

  // ---------------------------------------------------------------------------
  // ARRIVAL ORDER AND STAGING GRANT
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0][3:0] arrival;
  logic [3:0]             arrival_head;
  logic [3:0]             arrival_tail;
  logic [4:0]             arrival_count;

  assign grant_valid = arrival_count != 5'd0 && entry_available;
  assign grant_slot = arrival[arrival_head];

  // The queue changes only when a group arrives or takes an entry.
  logic arrival_clk;

  helike_clock_gate u_arrival_gate (
    .clock       (clk),
    .enable      (reset | arrive_valid | grant_valid),
    .test_enable (scan_en),
    .gated_clock (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    if (arrive_valid) begin
      arrival[arrival_tail] <= arrive_slot;
    end
  end

  always_ff @(posedge arrival_clk) begin
    if (reset) begin
      arrival_head <= '0;
      arrival_tail <= '0;
      arrival_count <= '0;
    end else begin
      arrival_tail <= arrival_tail + 4'(arrive_valid);
      arrival_head <= arrival_head + 4'(grant_valid);
      arrival_count <= arrival_count + 5'(arrive_valid) - 5'(grant_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // RELEASE
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0] finished;
  logic [GROUPS-1:0] release_pick;
  logic [3:0]        release_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      finished[g] = resident[g] && has_entry[g] && !next_valid[g] && pending[g] == '0 && !issued[g];
    end
  end

  assign release_pick = finished & (~finished + 1'b1);

  always_comb begin
    release_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      release_group = release_group | ({4{release_pick[g]}} & 4'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      free_slot <= '0;
    end else begin
      free_valid <= finished != '0;
      free_slot <= release_group;
    end
  end

  assign groups_empty = resident == '0 && arrival_count == 5'd0 && !free_valid;

  // ---------------------------------------------------------------------------
  // GROUP STATE UPDATE
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
    end else begin
      ready <= ready_next;
    end
  end

  // Each slot changes only on its own group's events, so each has its own clock gate. The gate
  // also opens during reset so that the synchronous reset values load.
  for (genvar g = 0; g < GROUPS; g++) begin : g_slot
    logic arrive_here;
    logic claim_here;
    logic clear_here;
    logic slot_clk;

    assign arrive_here = arrive_valid && arrive_slot == 4'(g);
    assign claim_here = grant_valid && grant_slot == 4'(g);
    assign clear_here = clear_valid && clear_group == 4'(g);

    helike_clock_gate u_gate (
      .clock       (clk),
      .enable      (reset | arrive_here | claim_here | release_pick[g] | grant[g] | issued[g] | clear_here),
      .test_enable (scan_en),
      .gated_clock (slot_clk)
    );

    logic                    resident_q;
    logic [3:0]              pc_q;
    logic [PROGRAM_SIZE-1:0] pending_q;
    logic                    has_entry_q;
    logic [ENTRY_BITS-1:0]   entry_of_q;
    logic                    next_valid_q;
    logic [1:0]              next_slot_q;
    logic                    next_export_q;
    logic [PROGRAM_SIZE-1:0] next_deps_q;

    always_ff @(posedge slot_clk) begin
      if (reset) begin
        resident_q <= 1'b0;
        pc_q <= '0;
        pending_q <= '0;
        has_entry_q <= 1'b0;
        entry_of_q <= '0;
        next_valid_q <= 1'b0;
        next_slot_q <= '0;
        next_export_q <= 1'b0;
        next_deps_q <= '0;
      end else begin
        if (arrive_here) begin
          resident_q <= 1'b1;
          pc_q <= '0;
          has_entry_q <= 1'b0;
          next_valid_q <= length != 5'd0;
          next_slot_q <= first_instruction.slot;
          next_export_q <= first_instruction.dst_kind == DST_OUT;
          next_deps_q <= first_instruction.deps;
        end else if (release_pick[g]) begin
          resident_q <= 1'b0;
          has_entry_q <= 1'b0;
        end else begin
          if (grant[g]) begin
            pc_q <= pc_q + 4'd1;
          end
          if (issued[g]) begin
            next_valid_q <= 5'(reload_pc) < length && reload_pc != 4'd0;
            next_slot_q <= reload_instruction.slot;
            next_export_q <= reload_instruction.dst_kind == DST_OUT;
            next_deps_q <= reload_instruction.deps;
          end
          if (claim_here) begin
            has_entry_q <= 1'b1;
            entry_of_q <= entry_tail;
          end
        end

        // Scoreboard set at issue and cleared when the producer reaches stage 7.
        for (int i = 0; i < PROGRAM_SIZE; i++) begin
          if (grant[g] && pc_q == 4'(i)) begin
            pending_q[i] <= 1'b1;
          end else if (clear_here && clear_pc == 4'(i)) begin
            pending_q[i] <= 1'b0;
          end
        end
      end
    end

    assign resident[g] = resident_q;
    assign pc[g] = pc_q;
    assign pending[g] = pending_q;
    assign has_entry[g] = has_entry_q;
    assign entry_of[g] = entry_of_q;
    assign next_valid[g] = next_valid_q;
    assign next_slot[g] = next_slot_q;
    assign next_export[g] = next_export_q;
    assign next_deps[g] = next_deps_q;
  end

  // ---------------------------------------------------------------------------
  // EXPORTED COMPONENTS
  // ---------------------------------------------------------------------------

  logic [3:0] components;

  always_comb begin
    components = '0;
    for (int i = 0; i < PROGRAM_SIZE; i++) begin
      if (5'(i) < length && program_store[i].dst_kind == DST_OUT) begin
        components[program_store[i].out_comp] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      export_components <= '0;
    end else begin
      export_components <= components;
    end
  end

  // ---------------------------------------------------------------------------
  // ASSERTIONS
  // ---------------------------------------------------------------------------

  instruction_t issued_instruction;

  assign issued_instruction = program_store[granted_pc];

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

  // The registered readiness must match the instruction that actually issues.
  assert property (@(posedge clk) disable iff (checks_off)
    any_ready |-> issued_instruction.slot == cycle
                  && (issued_instruction.deps & pending[grant_group]) == '0
                  && 5'(granted_pc) < length
                  && (issued_instruction.dst_kind != DST_OUT || has_entry[grant_group]));

  // Every resident group without an entry waits in arrival order, and the oldest one takes the
  // next free entry, so no younger group can take an entry that the oldest was refused.
  assert property (@(posedge clk) disable iff (checks_off)
    arrival_count == 5'($countones(resident & ~has_entry)));

  assert property (@(posedge clk) disable iff (checks_off)
    arrival_count != 5'd0 && entry_available |-> grant_valid && resident[grant_slot] && !has_entry[grant_slot]);

  assert property (@(posedge clk) disable iff (checks_off)
    $onehot0(grant));

endmodule
