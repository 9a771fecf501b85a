// Configuration decoder: skid buffer, packet framing, gather, apply and forwarding.
module helike_cfg
  import helike_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         release_next,
  input  logic [2:0]   cfg_id,

  // CHAIN IN
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  input  logic         cfg_in_first,
  input  logic [31:0]  cfg_in_data,

  // CHAIN OUT
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  output logic         cfg_out_first,
  output logic [31:0]  cfg_out_data,

  // CORE
  input  logic         core_idle,
  input  logic         seq_busy,
  output logic         hold_pixels,     // a packet waits to be applied or its program is being expanded
  output logic         state_write,
  output logic [1:0]   state_index,
  output logic [127:0] state_data,
  output logic         const_write,
  output logic [7:0]   const_row,
  output logic [31:0]  const_data,
  output logic         seq_start
);

  typedef enum logic [2:0] {
    OUT_OF_FRAME,
    IN_PACKET,
    WAIT_IDLE,
    WRITE_CONST,
    START_EXPAND,
    WAIT_EXPAND,
    FORWARD_LAST
  } decoder_t;

  // ---------------------------------------------------------------------------
  // SKID BUFFER
  // ---------------------------------------------------------------------------

  logic [1:0][31:0] skid_data;
  logic [1:0]  skid_first;
  logic        write_ptr;
  logic        read_ptr;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic        head_first;
  logic [31:0] head_data;
  logic        stays_full;
  logic [1:0]  count_after_push;

  assign push = cfg_in_valid & cfg_in_ready;

  // The pins go straight into the entries, each behind a gate that the write pointer steers. The enable
  // takes cfg_in_valid from the pin, so it is the latest enable of the unit.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;

    helike_clock_gate u_gate (
      .clock       (clk),
      .enable      (push && write_ptr == 1'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      skid_data[i] <= cfg_in_data;
      skid_first[i] <= cfg_in_first;
    end
  end

  assign count_after_push = skid_count + 2'(push);
  assign skid_count_next = pop ? count_after_push - 2'd1 : count_after_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      skid_count <= '0;
      cfg_in_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      skid_count <= skid_count_next;
      cfg_in_ready <= release_next && (pop || !stays_full);
    end
  end

  // The buffer stays full unless a word leaves, and the pop is the last term to arrive.
  assign stays_full = skid_count == 2'd2 || (skid_count == 2'd1 && push);

  assign head_valid = skid_count != 2'd0;
  assign head_first = skid_first[read_ptr];
  assign head_data = skid_data[read_ptr];

  // ---------------------------------------------------------------------------
  // FRAMING AND GATHER
  // ---------------------------------------------------------------------------

  decoder_t    state_q;
  decoder_t    state_next;
  logic [2:0]  word_count;
  logic        addressed;
  logic [3:0]  packet_kind;
  logic [5:0]  packet_index;
  logic [3:0][31:0] gathered;
  logic [1:0]  const_step;
  logic        forward_enable;
  logic        forward;
  logic        forward_first;
  logic [31:0] forward_data;
  logic        start_packet;
  logic        take_word;
  logic        needs_apply;
  logic        header_addressed;

  assign forward_enable = ~cfg_out_valid | cfg_out_ready;
  assign header_addressed = head_data[31:29] == cfg_id || head_data[28];
  assign needs_apply = addressed && (packet_kind == PACKET_STATE || packet_kind == PACKET_CONST);

  // Each branch says what happens with and without room in the forwarding register, and the late
  // cfg_out_ready only chooses between the two at the end.
  decoder_t state_on_forward;
  decoder_t state_alone;
  logic     forward_request;
  logic     pop_on_forward;
  logic     pop_alone;
  logic     start_on_forward;
  logic     take_on_forward;
  logic     take_alone;

  always_comb begin
    state_on_forward = state_q;
    state_alone = state_q;
    forward_request = 1'b0;
    pop_on_forward = 1'b0;
    pop_alone = 1'b0;
    start_on_forward = 1'b0;
    take_on_forward = 1'b0;
    take_alone = 1'b0;
    forward_first = head_first;
    forward_data = head_data;
    state_write = 1'b0;
    const_write = 1'b0;
    seq_start = 1'b0;

    case (state_q)
      OUT_OF_FRAME,
      IN_PACKET: begin
        if (head_valid && head_first) begin
          forward_request = 1'b1;
          pop_on_forward = 1'b1;
          start_on_forward = 1'b1;
          state_on_forward = IN_PACKET;
        end else if (head_valid && state_q == IN_PACKET && word_count != 3'd4) begin
          forward_request = 1'b1;
          pop_on_forward = 1'b1;
          take_on_forward = 1'b1;
        end else if (head_valid && state_q == IN_PACKET && needs_apply) begin
          // The fifth word waits in the gather flops until the packet is applied.
          pop_alone = 1'b1;
          take_alone = 1'b1;
          state_alone = WAIT_IDLE;
        end else if (head_valid && state_q == IN_PACKET) begin
          forward_request = 1'b1;
          pop_on_forward = 1'b1;
          state_on_forward = OUT_OF_FRAME;
        end else if (head_valid) begin
          pop_alone = 1'b1;
        end
      end

      WAIT_IDLE: begin
        if (core_idle && packet_kind == PACKET_STATE) begin
          // Indices 4 to 63 reach no register, so they write nothing. The expansion still follows.
          state_write = packet_index[5:2] == 4'd0;
          state_alone = START_EXPAND;
        end else if (core_idle) begin
          state_alone = WRITE_CONST;
        end
      end

      WRITE_CONST: begin
        const_write = 1'b1;
        if (const_step == 2'd3) begin
          state_alone = FORWARD_LAST;
        end
      end

      START_EXPAND: begin
        seq_start = 1'b1;
        state_alone = WAIT_EXPAND;
      end

      WAIT_EXPAND: begin
        if (!seq_busy) begin
          state_alone = FORWARD_LAST;
        end
      end

      FORWARD_LAST: begin
        forward_request = 1'b1;
        forward_first = 1'b0;
        forward_data = gathered[3];
        state_on_forward = OUT_OF_FRAME;
      end

      default: begin
        state_alone = OUT_OF_FRAME;
      end
    endcase
  end

  assign forward = forward_request & forward_enable;
  assign pop = pop_alone | (pop_on_forward & forward_enable);
  assign start_packet = start_on_forward & forward_enable;
  assign take_word = take_alone | (take_on_forward & forward_enable);
  assign state_next = forward ? state_on_forward : state_alone;

  // DECODER CLOCK
  // Out of frame with the skid buffer empty, no decoder register changes. The gate opens in reset too.
  logic decoder_clk;

  helike_clock_gate u_decoder_gate (
    .clock       (clk),
    .enable      (reset || head_valid || state_q != OUT_OF_FRAME),
    .test_enable (scan_en),
    .gated_clock (decoder_clk)
  );

  always_ff @(posedge decoder_clk) begin
    if (reset) begin
      state_q <= OUT_OF_FRAME;
      word_count <= '0;
      addressed <= 1'b0;
      packet_kind <= '0;
      packet_index <= '0;
      const_step <= '0;
    end else begin
      state_q <= state_next;
      if (start_packet) begin
        word_count <= 3'd1;
      end else if (take_word) begin
        word_count <= word_count + 3'd1;
      end
      if (head_valid && head_first && (state_q == OUT_OF_FRAME || state_q == IN_PACKET)) begin
        addressed <= header_addressed;
        packet_kind <= head_data[27:24];
        packet_index <= head_data[21:16];
      end
      if (const_write) begin
        const_step <= const_step + 2'd1;
      end
    end
  end

  // GATHER FLOPS
  // The head word is written while it waits, so the load enable does not wait for the late
  // cfg_out_ready. The index only moves when the word is taken.
  logic       gather;
  logic [1:0] gather_index;

  assign gather = head_valid && !head_first && state_q == IN_PACKET && addressed;
  assign gather_index = word_count[1:0] - 2'd1;

  for (genvar i = 0; i < 4; i++) begin : g_gather
    logic word_clk;

    helike_clock_gate u_gate (
      .clock       (clk),
      .enable      (gather && gather_index == 2'(i)),
      .test_enable (scan_en),
      .gated_clock (word_clk)
    );

    always_ff @(posedge word_clk) begin
      gathered[i] <= head_data;
    end
  end

  assign hold_pixels = state_q == WAIT_IDLE || state_q == WRITE_CONST || state_q == START_EXPAND
                       || state_q == WAIT_EXPAND;

  // ---------------------------------------------------------------------------
  // APPLY
  // ---------------------------------------------------------------------------

  assign state_index = packet_index[1:0];
  assign state_data = {gathered[3], gathered[2], gathered[1], gathered[0]};
  assign const_row = {packet_index, const_step};
  assign const_data = gathered[const_step];

  // ---------------------------------------------------------------------------
  // FORWARDING REGISTER
  // ---------------------------------------------------------------------------

  // No gate here. The load enable is high whenever cfg_out_valid is low, so a gate that keeps the data
  // pins as they are would stay open on an idle chain.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_out_valid <= 1'b0;
      cfg_out_first <= 1'b0;
    end else if (forward_enable) begin
      cfg_out_valid <= forward;
      cfg_out_first <= forward & forward_first;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_enable) begin
      cfg_out_data <= forward_data;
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

  // A held word stays on the chain output until the neighbor takes it.
  assert property (@(posedge clk) disable iff (checks_off)
    cfg_out_valid && !cfg_out_ready |=> cfg_out_valid && $stable(cfg_out_data) && $stable(cfg_out_first));

  assert property (@(posedge clk) disable iff (checks_off)
    !(pop && !head_valid));

  assert property (@(posedge clk) disable iff (checks_off)
    (state_write || const_write) |-> core_idle || state_q == WRITE_CONST);

endmodule
