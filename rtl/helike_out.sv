// Output staging: entries in arrival order, kill mask and the result register.
module helike_out #(
  parameter int ENTRIES = 8
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // GRANT IN ARRIVAL ORDER
  input  logic                          grant_valid,
  input  logic [7:0]                    grant_mask,
  input  logic                          overflow,
  output logic                          entry_available,
  output logic [$clog2(ENTRIES)-1:0]    entry_tail,
  input  logic [3:0]                    export_components,

  // EXPORT WRITE, CYCLE 9
  input  logic                          export_valid,
  input  logic [$clog2(ENTRIES)-1:0]    export_entry,
  input  logic [1:0]                    export_comp,
  input  logic                          export_alpha_test,
  input  logic [7:0]                    alpha_pass,
  input  logic [7:0][15:0]              export_data,    // packed value of pixel p

  // RESULT PORT
  input  logic [1:0]                    out_format,
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic                          res_last,
  output logic [7:0]                    res_kill,
  output logic [255:0]                  res_data,

  output logic                          empty
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam logic [1:0] FORMAT_FP16 = 2'd1;
  localparam logic [1:0] FORMAT_FLOAT11 = 2'd2;

  // ---------------------------------------------------------------------------
  // ENTRY CONTROL
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]          in_use;
  logic [ENTRIES-1:0]          complete;
  logic [ENTRIES-1:0][3:0]     written;
  logic [ENTRIES-1:0][7:0]     kill_base;
  logic [ENTRIES-1:0][7:0]     failed;
  logic [ENTRY_BITS-1:0]       head;
  logic [ENTRY_BITS:0]         count;
  logic                        beat;
  logic                        load_enable;
  logic                        head_ready;
  logic                        last_beat;
  logic                        leave;

  assign entry_available = count < (ENTRY_BITS + 1)'(ENTRIES);
  assign load_enable = ~res_valid | res_ready;
  assign head_ready = complete[head];
  assign last_beat = out_format != FORMAT_FP16 || beat;
  assign leave = load_enable && head_ready && last_beat;

  logic [ENTRY_BITS:0] count_after_grant;

  assign count_after_grant = count + (ENTRY_BITS + 1)'(grant_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use <= '0;
      complete <= '0;
      entry_tail <= '0;
      head <= '0;
      count <= '0;
      beat <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (grant_valid && entry_tail == ENTRY_BITS'(e)) begin
          in_use[e] <= 1'b1;
          complete[e] <= export_components == 4'd0;
        end else if (leave && head == ENTRY_BITS'(e)) begin
          in_use[e] <= 1'b0;
          complete[e] <= 1'b0;
        end else if (export_valid && export_entry == ENTRY_BITS'(e)) begin
          complete[e] <= (written[e] | (4'd1 << export_comp)) == export_components;
        end
      end
      entry_tail <= entry_tail + ENTRY_BITS'(grant_valid);
      head <= head + ENTRY_BITS'(leave);
      count <= leave ? count_after_grant - 1'b1 : count_after_grant;
      if (load_enable && head_ready) begin
        beat <= ~last_beat;
      end
    end
  end

  // ENTRY MASKS
  // An entry's written, kill and failed bits change only on a reset, a grant to the entry or an export to it,
  // so each entry's 20 flops sit behind a clock gate of their own that opens in exactly those cycles; idle,
  // they draw no clock power. They never change in the cycle an entry leaves, so they do not wait for res_ready.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_mask
    logic granted;
    logic exported;
    logic mask_clk;

    assign granted = grant_valid && entry_tail == ENTRY_BITS'(e);
    assign exported = export_valid && export_entry == ENTRY_BITS'(e);

    helike_clock_gate u_gate (
      .clock       (clk),
      .enable      (reset || granted || exported),
      .test_enable (scan_en),
      .gated_clock (mask_clk)
    );

    logic [3:0] written_q;
    logic [7:0] kill_q;
    logic [7:0] failed_q;

    // The gate opens only on a reset, a grant or an export, so a clock edge that is neither a reset nor a
    // grant is an export to the entry, and there is no arm in which the flops would hold.
    always_ff @(posedge mask_clk) begin
      if (reset) begin
        written_q <= '0;
        kill_q <= '0;
        failed_q <= '0;
      end else if (granted) begin
        written_q <= '0;
        kill_q <= ~grant_mask | {8{overflow}};
        failed_q <= '0;
      end else begin
        written_q[export_comp] <= 1'b1;
        if (export_alpha_test) begin
          failed_q <= ~alpha_pass;
        end
      end
    end

    assign written[e] = written_q;
    assign kill_base[e] = kill_q;
    assign failed[e] = failed_q;
  end

  // ---------------------------------------------------------------------------
  // ENTRY DATA
  // ---------------------------------------------------------------------------

  // One clock gate per entry and component, so an export loads its 128 flops with no data mux.
  logic [ENTRIES-1:0][3:0][7:0][15:0] staged;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar c = 0; c < 4; c++) begin : g_comp
      logic gated_clk;

      helike_clock_gate u_gate (
        .clock       (clk),
        .enable      (export_valid && export_entry == ENTRY_BITS'(e) && export_comp == 2'(c)),
        .test_enable (scan_en),
        .gated_clock (gated_clk)
      );

      logic [7:0][15:0] value;

      always_ff @(posedge gated_clk) begin
        value <= export_data;
      end

      assign staged[e][c] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // RESULT REGISTER
  // ---------------------------------------------------------------------------

  logic [3:0][7:0][15:0] head_data;
  logic [7:0]            head_kill;
  logic [255:0]          beat_data;

  assign head_data = staged[head];
  assign head_kill = kill_base[head] | failed[head];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      case (out_format)
        FORMAT_FP16: begin
          if (beat) begin
            beat_data[32*p +: 32] = {head_data[3][p], head_data[2][p]};
          end else begin
            beat_data[32*p +: 32] = {head_data[1][p], head_data[0][p]};
          end
        end
        FORMAT_FLOAT11: begin
          beat_data[32*p +: 32] = {head_data[2][p][9:0], head_data[1][p][10:0], head_data[0][p][10:0]};
        end
        default: begin
          beat_data[32*p +: 32] = {head_data[3][p][7:0], head_data[2][p][7:0], head_data[1][p][7:0],
                                   head_data[0][p][7:0]};
        end
      endcase
      if (head_kill[p]) begin
        beat_data[32*p +: 32] = '0;
      end
    end
  end

  // The received ready goes straight into the load enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_kill <= '0;
    end else if (load_enable) begin
      res_valid <= head_ready;
      res_last <= last_beat;
      res_kill <= head_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (load_enable) begin
      res_data <= beat_data;
    end
  end

  assign empty = count == '0 && !res_valid;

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

  assert property (@(posedge clk) disable iff (checks_off)
    export_valid |-> in_use[export_entry] && !written[export_entry][export_comp]);

  assert property (@(posedge clk) disable iff (checks_off)
    grant_valid |-> entry_available && !in_use[entry_tail]);

  assert property (@(posedge clk) disable iff (checks_off)
    res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_kill) && $stable(res_last));

endmodule
