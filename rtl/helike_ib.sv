// Input buffer: pixel port framing, group slots and four byte-sliced macros.
module helike_ib
  import helike_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      release_next,
  input  logic                      scan_en,

  // PIXEL PORT
  input  logic                      pix_valid,
  output logic                      pix_ready,
  input  logic                      pix_first,
  input  logic                      pix_last,
  input  logic [7:0]                pix_mask,
  input  logic [255:0]              pix_data,

  // CONTROL
  input  logic                      program_ready,
  input  logic                      hold_pixels,
  input  logic                      free_valid,     // a group has finished and its slot is free
  input  logic [3:0]                free_slot,
  output logic                      arrive_valid,   // a group is complete in the buffer
  output logic [3:0]                arrive_slot,
  output logic [GROUPS-1:0][7:0]    group_mask,
  output logic                      empty,

  // READ PORTS
  input  logic [3:0]                read_enable,
  input  logic [3:0][6:0]           read_row,
  output logic [3:0][63:0]          read_data
);

  // ---------------------------------------------------------------------------
  // FRAMING
  // ---------------------------------------------------------------------------

  logic              transfer;
  logic              start;
  logic              new_group;
  logic              receiving;
  logic              receiving_next;
  logic [3:0]        receive_slot;
  logic [3:0]        beat_count;
  logic              write_beat;
  logic              complete;
  logic [GROUPS-1:0] busy;
  logic [3:0]        first_free;
  logic [3:0]        other_free;
  logic              one_free;
  logic              two_free;
  logic [3:0]        next_free;
  logic              any_free_next;

  assign transfer = pix_valid & pix_ready;
  assign start = transfer & pix_first;
  assign new_group = start & ~receiving;
  assign write_beat = start | (transfer & receiving & ~beat_count[3]);
  assign complete = transfer & pix_last & (start | receiving);
  assign receiving_next = (start & ~pix_last) | (receiving & ~(transfer & pix_last));

  // FREE SLOT SEARCH
  // Both candidates come from flops only, so the pins reach the ready flop through one mux. A start takes
  // next_free, which need not be the lowest free slot when a lower one was freed at the edge before, so the
  // slot after a start is the lowest free one other than next_free.
  always_comb begin
    first_free = '0;
    other_free = '0;
    one_free = 1'b0;
    two_free = 1'b0;
    for (int i = GROUPS - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        two_free = one_free;
        first_free = 4'(i);
        one_free = 1'b1;
      end
      if (!busy[i] && next_free != 4'(i)) begin
        other_free = 4'(i);
      end
    end
  end

  assign any_free_next = new_group ? two_free : one_free;

  // NEXT READY
  // Both outcomes come from flops, and the beat's own bits only choose between them, because the
  // pins arrive late in the cycle.
  logic accept_base;
  logic accept_one;
  logic accept_two;
  logic ready_without_beat;
  logic ready_after_beat;

  assign accept_base = release_next & program_ready;
  assign accept_one = accept_base & one_free & ~hold_pixels;
  assign accept_two = accept_base & two_free & ~hold_pixels;
  assign ready_without_beat = receiving ? accept_base : accept_one;

  always_comb begin
    if (!pix_last && (pix_first || receiving)) begin
      ready_after_beat = accept_base;
    end else if (pix_first && !receiving) begin
      ready_after_beat = accept_two;
    end else begin
      ready_after_beat = accept_one;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      receiving <= 1'b0;
      beat_count <= '0;
      next_free <= '0;
      pix_ready <= 1'b0;
    end else begin
      receiving <= receiving_next;
      if (start) begin
        beat_count <= 4'd1;
      end else if (write_beat) begin
        beat_count <= beat_count + 4'd1;
      end
      next_free <= new_group ? other_free : first_free;
      pix_ready <= transfer ? ready_after_beat : ready_without_beat;
    end
  end

  // SLOT CLOCK
  // The busy bits and the receive slot change only when a group starts or a slot is freed, and the gate
  // opens in reset too. The enable takes pix_valid and pix_first from the pins, so it opens on every
  // start, leaving out the receiving term of new_group to keep the path from the pins short.
  logic slot_clk;

  helike_clock_gate u_slot_gate (
    .clock       (clk),
    .enable      (reset | start | free_valid),
    .test_enable (scan_en),
    .gated_clock (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (reset) begin
      receive_slot <= '0;
      busy <= '0;
    end else begin
      if (new_group) begin
        receive_slot <= next_free;
      end
      for (int i = 0; i < GROUPS; i++) begin
        if (new_group && next_free == 4'(i)) begin
          busy[i] <= 1'b1;
        end else if (free_valid && free_slot == 4'(i)) begin
          busy[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // WRITE STAGE
  // ---------------------------------------------------------------------------

  logic         write_valid;
  logic         write_first;
  logic         write_complete;
  logic [3:0]   write_slot;
  logic [2:0]   write_attribute;
  logic [255:0] beat_data;
  logic [7:0]   beat_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_first <= 1'b0;
      write_complete <= 1'b0;
      write_slot <= '0;
      write_attribute <= '0;
    end else begin
      write_valid <= write_beat;
      write_first <= start;
      write_complete <= complete;
      write_slot <= new_group ? next_free : receive_slot;
      write_attribute <= start ? 3'd0 : beat_count[2:0];
    end
  end

  // BEAT AND MASK CLOCKS
  // The beat is captured in every cycle with a transfer, a superset of the written beats, and is used
  // only when write_valid is set. The enable takes pix_valid from the pin.
  logic beat_clk;
  logic mask_clk;

  helike_clock_gate u_beat_gate (
    .clock       (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clock (beat_clk)
  );

  helike_clock_gate u_mask_gate (
    .clock       (clk),
    .enable      (write_valid & write_first),
    .test_enable (scan_en),
    .gated_clock (mask_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pix_data;
    beat_mask <= pix_mask;
  end

  always_ff @(posedge mask_clk) begin
    for (int i = 0; i < GROUPS; i++) begin
      if (write_valid && write_first && write_slot == 4'(i)) begin
        group_mask[i] <= beat_mask;
      end
    end
  end

  assign arrive_valid = write_complete;
  assign arrive_slot = write_slot;
  assign empty = ~receiving & ~|busy & ~pix_ready & ~write_valid;

  // ---------------------------------------------------------------------------
  // SLICES
  // ---------------------------------------------------------------------------

  // Macro m holds byte (m - k) mod 4 of attribute k for all eight pixels, pixel p in bits [8p+7:8p].
  logic [3:0][63:0] slice_data;
  logic [3:0][63:0] macro_data;

  logic [3:0][1:0] slice_byte;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      slice_byte[m] = 2'(m) - write_attribute[1:0];
      for (int p = 0; p < 8; p++) begin
        slice_data[m][8*p +: 8] = beat_data[32*p + 8*slice_byte[m] +: 8];
      end
    end
  end

  helike_sram_ib u_slice0 (
    .rclk      (clk),
    .wclk      (clk),
    .scan_en   (scan_en),
    .ren_in    (read_enable[0]),
    .wen_in    (write_valid),
    .raddr_in  (read_row[0]),
    .waddr_in  ({write_slot, write_attribute}),
    .wdata_in  (slice_data[0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data[0])
  );

  helike_sram_ib u_slice1 (
    .rclk      (clk),
    .wclk      (clk),
    .scan_en   (scan_en),
    .ren_in    (read_enable[1]),
    .wen_in    (write_valid),
    .raddr_in  (read_row[1]),
    .waddr_in  ({write_slot, write_attribute}),
    .wdata_in  (slice_data[1]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data[1])
  );

  helike_sram_ib u_slice2 (
    .rclk      (clk),
    .wclk      (clk),
    .scan_en   (scan_en),
    .ren_in    (read_enable[2]),
    .wen_in    (write_valid),
    .raddr_in  (read_row[2]),
    .waddr_in  ({write_slot, write_attribute}),
    .wdata_in  (slice_data[2]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data[2])
  );

  helike_sram_ib u_slice3 (
    .rclk      (clk),
    .wclk      (clk),
    .scan_en   (scan_en),
    .ren_in    (read_enable[3]),
    .wen_in    (write_valid),
    .raddr_in  (read_row[3]),
    .waddr_in  ({write_slot, write_attribute}),
    .wdata_in  (slice_data[3]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (macro_data[3])
  );

  // READ CAPTURE
  // A macro's read data change only on a read, so each slice's capture is clocked only in the cycle after
  // its slice was read.
  logic [3:0] read_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= '0;
    end else begin
      read_taken <= read_enable;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_slice
    logic capture_clk;

    helike_clock_gate u_gate (
      .clock       (clk),
      .enable      (read_taken[m]),
      .test_enable (scan_en),
      .gated_clock (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      read_data[m] <= macro_data[m];
    end
  end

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
    new_group |-> !busy[next_free]);

  assert property (@(posedge clk) disable iff (checks_off)
    free_valid |-> busy[free_slot] && !(receiving && receive_slot == free_slot));

endmodule
