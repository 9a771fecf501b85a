`timescale 1ns / 1ps

module helike_tb;
  import helike_model_pkg::*;
  import helike_bench_pkg::*;

  localparam logic [2:0] INSTANCE = 3'd5;
  localparam logic [2:0] OTHER_INSTANCE = 3'd2;

  localparam int KIND_STATE = 1;
  localparam int KIND_CONSTANT = 2;

  localparam int FUNC_GREATER = 4;
  localparam int FUNC_ALWAYS = 7;

  localparam logic [31:0] STAGE_FIELDS = 32'hFFF7_03F7;
  localparam logic [31:0] CONTROL_FIELDS = 32'h0713_FFFF;

  localparam logic [31:0] F32_ZERO = 32'h0000_0000;
  localparam logic [31:0] F32_QUARTER = 32'h3E80_0000;
  localparam logic [31:0] F32_HALF = 32'h3F00_0000;
  localparam logic [31:0] F32_ONE = 32'h3F80_0000;
  localparam logic [31:0] F32_MINUS_ONE = 32'hBF80_0000;

  // CLOCK AND RESET
  real  period_ns = 0.851;
  logic clk = 0;
  logic rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // DUT PORTS
  logic         pix_valid;
  logic         pix_ready;
  logic         pix_first;
  logic         pix_last;
  logic [7:0]   pix_mask;
  logic [255:0] pix_data;
  logic         res_valid;
  logic         res_ready = 1;
  logic         res_last;
  logic [7:0]   res_kill;
  logic [255:0] res_data;
  logic         cfg_in_valid;
  logic         cfg_in_ready;
  logic         cfg_in_first;
  logic [31:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1;
  logic         cfg_out_first;
  logic [31:0]  cfg_out_data;
  logic [15:0]  scan_out;

  helike_sc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_id        (INSTANCE),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_mask      (pix_mask),
    .pix_data      (pix_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_kill      (res_kill),
    .res_data      (res_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_first (cfg_out_first),
    .cfg_out_data  (cfg_out_data),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  helike_pixel_source pixels (
    .clk       (clk),
    .pix_ready (pix_ready),
    .pix_valid (pix_valid),
    .pix_first (pix_first),
    .pix_last  (pix_last),
    .pix_mask  (pix_mask),
    .pix_data  (pix_data)
  );

  helike_cfg_source chain (
    .clk       (clk),
    .cfg_ready (cfg_in_ready),
    .cfg_valid (cfg_in_valid),
    .cfg_first (cfg_in_first),
    .cfg_data  (cfg_in_data)
  );

  helike_monitor monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_id        (INSTANCE),
    .fatal         (1'b1),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_mask      (pix_mask),
    .pix_data      (pix_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_kill      (res_kill),
    .res_data      (res_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_first (cfg_out_first),
    .cfg_out_data  (cfg_out_data)
  );

  // READY GENERATORS
  int res_ready_percent = 100;
  int cfg_out_ready_percent = 100;

  always @(posedge clk) begin
    res_ready <= $urandom_range(99) < res_ready_percent;
    cfg_out_ready <= $urandom_range(99) < cfg_out_ready_percent;
  end

  // WATCHDOG
  int cycle_limit = 60000;

  always @(posedge clk)
    if (monitor.cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));

  // HELPERS

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, monitor.cycle);
    $error("%s", message);
    $finish;
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_core(int low_cycles = 10);
    @(posedge clk);
    rst_n <= 0;
    step(low_cycles);
    rst_n <= 1;
    step(1);
  endtask

  function automatic void send_packet(logic [31:0] head, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2,
                                      logic [31:0] w3);
    chain.queue.push(1, head);
    chain.queue.push(0, w0);
    chain.queue.push(0, w1);
    chain.queue.push(0, w2);
    chain.queue.push(0, w3);
  endfunction

  function automatic void send_state(int group, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2, logic [31:0] w3);
    send_packet(stimulus::header(INSTANCE, 0, KIND_STATE, group), w0, w1, w2, w3);
  endfunction

  function automatic void send_constant(int index, logic [31:0] x, logic [31:0] y, logic [31:0] z, logic [31:0] w);
    send_packet(stimulus::header(INSTANCE, 0, KIND_CONSTANT, index), x, y, z, w);
  endfunction

  // Sets the whole state once every queued beat has been taken, and waits
  // until both packets have left cfg_out. Groups pushed before then run on the
  // old state and groups pushed afterwards on the new one, whatever priority
  // the core gives to packets.
  task automatic set_state(logic [31:0] stage0, logic [31:0] stage1, logic [31:0] control, logic [31:0] alpha_ref,
                           logic [31:0] fog_scale, logic [31:0] fog_offset, logic [31:0] fog_color);
    int target;
    int waited;
    waited = 0;
    while (pixels.queue.size() > 0) begin
      step(1);
      waited++;
      if (waited > 4000)
        fail("queued beats not taken within 4000 cycles");
    end
    target = monitor.packets_confirmed + 2;
    send_state(0, stage0, stage1, control, alpha_ref);
    send_state(1, fog_scale, fog_offset, fog_color, 32'h0);
    wait_confirmed(target);
  endtask

  task automatic wait_confirmed(int target, int limit = 4000);
    int waited;
    waited = 0;
    while (monitor.packets_confirmed < target) begin
      step(1);
      waited++;
      if (waited > limit)
        fail($sformatf("packet not applied and forwarded within %0d cycles", limit));
    end
  endtask

  task automatic drain(int limit = 6000);
    int waited;
    waited = 0;
    while (pixels.queue.size() > 0 || chain.queue.size() > 0 || pix_valid || cfg_in_valid || !monitor.drained()) begin
      step(1);
      waited++;
      if (waited > limit)
        fail($sformatf({"not drained within %0d cycles: %0d beats and %0d words queued, ",
                        "%0d groups and %0d words outstanding"},
                       limit, pixels.queue.size(), chain.queue.size(), monitor.expected.size(),
                       monitor.forwards.size()));
    end
  endtask

  task automatic wait_accepted(int target, int limit = 4000);
    int waited;
    waited = 0;
    while (monitor.groups_accepted < target) begin
      step(1);
      waited++;
      if (waited > limit)
        fail($sformatf("group %0d not accepted within %0d cycles", target, limit));
    end
  endtask

  // DATA

  task automatic push_random_groups(int count, int fp16_percent, int special_percent);
    attributes_t attributes;
    for (int i = 0; i < count; i++) begin
      stimulus::random_attributes(attributes, fp16_percent, special_percent);
      pixels.queue.push_group(attributes, stimulus::random_mask());
    end
  endtask

  // Pushes count beats of random data, the first with pix_first if asked and
  // the last with pix_last if asked.
  function automatic void random_beats(int count, bit first, bit last);
    logic [255:0] data;
    for (int i = 0; i < count; i++) begin
      for (int w = 0; w < 8; w++)
        data[32 * w +: 32] = $urandom;
      pixels.queue.push(first && i == 0, last && i == count - 1, 8'hFF, data);
    end
  endfunction

  function automatic logic [31:0] standard_stage0();
    return stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_DIFFUSE, 0, OP_MODULATE, ARG_TEXTURE, ARG_DIFFUSE, 0,
                                0);
  endfunction

  function automatic logic [31:0] standard_stage1();
    return stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_CURRENT, 0, OP_MODULATE, ARG_TEXTURE, ARG_CURRENT, 0,
                                0);
  endfunction

  function automatic logic [31:0] standard_control();
    return stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 1, FUNC_GREATER);
  endfunction

  task automatic set_standard_state();
    set_state(standard_stage0(), standard_stage1(), standard_control(), F32_QUARTER, F32_MINUS_ONE, F32_ONE,
              32'h0040_80C0);
  endtask

  task automatic write_constants(int first, int count);
    int target;
    target = monitor.packets_confirmed + count;
    for (int i = first; i < first + count; i++)
      send_constant(i, stimulus::random_float(), stimulus::random_float(), stimulus::random_float(),
                    stimulus::random_float());
    wait_confirmed(target, 200 * count);
  endtask

  // RUNS

  task automatic run_workload();
    int base;
    int first_group;
    int last_group;
    int window_cycles;
    real rate;
    set_standard_state();
    drain();
    base = monitor.completion_cycle.size();
    push_random_groups(300, 0, 0);
    drain(8000);
    first_group = base + 40;
    last_group = base + 280;
    window_cycles = monitor.completion_cycle[last_group] - monitor.completion_cycle[first_group];
    rate = 100.0 * 12.0 * real'(last_group - first_group) / real'(window_cycles);
    $display("FIGURE sustained_rate_pct %0.1f", rate);
    $display("FIGURE steady_from_ns %0.1f", real'(monitor.completion_cycle[first_group]) * period_ns);
    $display("FIGURE steady_to_ns %0.1f", real'(monitor.completion_cycle[last_group]) * period_ns);
    if (rate < 95.0)
      fail($sformatf("sustained rate %0.1f%% is under 95%% of 8 pixels per 12 cycles", rate));
  endtask

  task automatic run_combine();
    int constant;
    logic [31:0] stages [2];
    write_constants(0, 64);
    drain();
    for (int op = OP_REPLACE; op <= OP_DOT3; op++)
      for (int stage = 0; stage < 2; stage++)
        for (int v = 0; v < 4; v++) begin
          constant = $urandom_range(63);
          stages[0] = standard_stage0();
          stages[1] = standard_stage1();
          stages[stage] = stimulus::stage_word(op, v, (v + 1) % 4, (v + 2) % 4, op, (v + 3) % 4, v, (v + 1) % 4,
                                               constant);
          set_state(stages[0], stages[1],
                    stimulus::control_word($urandom_range(7), $urandom_range(1), $urandom_range(7), $urandom_range(1),
                                 $urandom_range(7), $urandom_range(1), $urandom_range(7), $urandom_range(1),
                                 $urandom_range(3), $urandom_range(1), $urandom_range(7)),
                    stimulus::random_float(), stimulus::random_float(), stimulus::random_float(), $urandom);
          push_random_groups(2, 50, 5);
        end
    // Products of full-width operands that differ from lane to lane: the fog
    // factor is kept inside (0, 1) and multiplies the tinted color.
    for (int i = 0; i < 8; i++) begin
      set_state(stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_CONSTANT, 0, OP_MODULATE, ARG_TEXTURE,
                                     ARG_DIFFUSE, 0, 2 * i),
                stimulus::stage_word(OP_MODULATE, ARG_CURRENT, ARG_CONSTANT, 0, OP_INTERPOLATE, ARG_CURRENT,
                                     ARG_TEXTURE, ARG_DIFFUSE, 2 * i + 1),
                stimulus::control_word(0, 1, 2, 1, 4, 1, 6, 1, 1, 1, FUNC_ALWAYS), F32_ZERO,
                {1'b0, 8'($urandom_range(125, 123)), 23'($urandom)},
                {1'b0, 8'($urandom_range(123, 118)), 23'($urandom)}, $urandom);
      push_random_groups(6, 100, 2);
    end

    for (int i = 0; i < 48; i++) begin
      set_state($urandom & STAGE_FIELDS, $urandom & STAGE_FIELDS, $urandom & CONTROL_FIELDS, stimulus::random_float(),
                stimulus::random_float(), stimulus::random_float(), $urandom);
      push_random_groups(2, 50, 5);
    end
    drain();
  endtask

  task automatic run_alpha();
    logic [31:0] references [6] = '{F32_HALF, 32'h8000_0000, 32'h0040_0000, 32'h7FC0_0000, 32'hBF00_0000,
                                    32'hFF80_0000};
    logic [15:0] alphas [15] = '{16'h7E00, 16'h7C01, 16'h7C00, 16'hFC00, 16'h8000, 16'h0000, 16'h3800, 16'h0001,
                                 16'h3C00, 16'h3400, 16'h3A00, 16'hB800, 16'hBC00, 16'hB400, 16'hBA00};
    logic [7:0] masks [4] = '{8'h00, 8'h0F, 8'hFF, 8'hA5};
    attributes_t attributes;
    int pick;
    for (int func = 0; func < 8; func++)
      for (int r = 0; r < 6; r++) begin
        set_state(stimulus::stage_word(OP_REPLACE, ARG_DIFFUSE, 0, 0, OP_REPLACE, ARG_DIFFUSE, 0, 0, 0), 32'h0,
                  stimulus::control_word(0, 0, 1, 1, 2, 0, 3, 0, 1, 0,
                                         func), references[r], F32_ZERO, F32_ZERO, 32'h0);
        for (int g = 0; g < 4; g++) begin
          stimulus::random_attributes(attributes, 100, 10);
          for (int p = 0; p < 8; p++) begin
            pick = (p + 3 * g + 5 * r) % 15;
            attributes[p][2][31:16] = alphas[pick];
          end
          pixels.queue.push_group(attributes, masks[g]);
        end
      end

    // UNORM8 alpha around a reference of exactly 128/255
    for (int func = 0; func < 8; func++) begin
      set_state(stimulus::stage_word(OP_REPLACE, ARG_DIFFUSE, 0, 0, OP_REPLACE, ARG_DIFFUSE, 0, 0, 0), 32'h0,
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 0, func), 32'h3F00_8081, F32_ZERO, F32_ZERO, 32'h0);
      for (int g = 0; g < 3; g++) begin
        stimulus::random_attributes(attributes, 0, 0);
        for (int p = 0; p < 8; p++)
          attributes[p][1][31:24] = 8'(127 + (p + g) % 3);
        pixels.queue.push_group(attributes, masks[g]);
      end
    end

    // The mask also applies under fog and two stages.
    set_standard_state();
    for (int g = 0; g < 4; g++) begin
      stimulus::random_attributes(attributes, 0, 0);
      pixels.queue.push_group(attributes, masks[g]);
    end
    drain();
  endtask

  task automatic run_formats();
    int with_moves;
    with_moves = 0;
    write_constants(0, 4);
    send_constant(1, 32'h7E96_7699, 32'h0080_0000, 32'h0000_0010, 32'hC2F6_0000);
    send_constant(2, 32'h7F7F_FFFF, 32'h3F80_0001, 32'h7FC0_0000, 32'hFF80_0000);
    wait_confirmed(monitor.packets_confirmed + 2);

    for (int format = 0; format < 4; format++) begin
      // pass-through of FP16 inputs
      set_state(stimulus::stage_word(OP_REPLACE, ARG_TEXTURE, 0, 0, OP_REPLACE, ARG_TEXTURE, 0, 0, 0), 32'h0,
                stimulus::control_word(0, 1, 1, 1, 2, 1, 3, 1, format, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO,
                32'h0);
      push_random_groups(3, 100, 40);

      // scaled by large, tiny and denormal constants
      for (int k = 1; k <= 2; k++) begin
        set_state(stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_CONSTANT, 0, OP_MODULATE, ARG_TEXTURE,
                                       ARG_CONSTANT, 0, k),
                  32'h0, stimulus::control_word(0, 1, 1, 1, 2, 1, 3, 1, format, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO,
                  F32_ZERO, 32'h0);
        push_random_groups(2, 100, 30);
      end

      // two FP16 operands in shared macros: TEXTURE0 at 0, DIFFUSE at 1
      set_state(standard_stage0(), standard_stage1(), stimulus::control_word(0, 1, 1, 1, 6, 1, 3, 0, format, 1,
                                                                             FUNC_ALWAYS),
                F32_ZERO, F32_MINUS_ONE, F32_ONE, $urandom);
      if (monitor.newest.move_count > 0)
        with_moves++;
      push_random_groups(2, 100, 10);

      // RGBA8 operands in one macro: TEXTURE0 at 0, DIFFUSE at 4
      set_state(standard_stage0(), stimulus::stage_word(OP_INTERPOLATE, ARG_TEXTURE, ARG_CURRENT, ARG_DIFFUSE,
                                              OP_ADDSIGNED, ARG_TEXTURE, ARG_CURRENT, 0, 0),
                stimulus::control_word(0, 0, 4, 0, 5, 0, 1, 0, format, 0, FUNC_GREATER), F32_HALF, F32_ZERO, F32_ZERO,
                32'h0);
      if (monitor.newest.move_count > 0)
        with_moves++;
      push_random_groups(2, 0, 0);

      // FP16 at attribute 7 takes b and a from attribute 0
      set_state(standard_stage0(), standard_stage1(), stimulus::control_word(7, 1, 3, 1, 0, 0, 5, 1, format, 1,
                                                                             FUNC_ALWAYS),
                F32_ZERO, F32_MINUS_ONE, F32_ONE, $urandom);
      push_random_groups(2, 100, 10);

      // RGBA8 into the standard program
      set_state(standard_stage0(), standard_stage1(), stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, format, 1,
                                                                             FUNC_ALWAYS),
                F32_ZERO, F32_MINUS_ONE, F32_ONE, $urandom);
      push_random_groups(2, 0, 0);
    end
    drain();
    fog_cancellation();
    unorm8_sweep();
    product_cancellation();
    if (with_moves == 0)
      fail("no state of the formats run needed a move");
    $display("formats: %0d states with moves", with_moves);
  endtask

  // The fog factor FOG * FOG_SCALE + FOG_OFFSET is exported alone. FOG_OFFSET
  // is minus the product for one coordinate, rounded so that the remainder is
  // positive and survives the saturate. That coordinate cancels by about 24
  // bits and its neighbours, a few steps away, by about 10. FP16 coordinates
  // come first, then UNORM8 ones, whose n / 255 fills the whole mantissa.
  task automatic fog_cancellation();
    attributes_t attributes;
    logic [15:0] center;
    logic [31:0] coordinate;
    logic [31:0] scale;
    logic [31:0] offset;
    logic [31:0] remainder;
    bit fp16;
    for (int round = 0; round < 24; round++) begin
      fp16 = round < 12;
      center = fp16 ? {1'b0, 5'($urandom_range(16, 14)), 10'($urandom)} : 16'($urandom_range(250, 1));
      coordinate = fp16 ? fp16_to_f32(center) : unorm8_to_f32(center[7:0]);
      scale = {1'b0, 8'($urandom_range(135, 130)), 23'($urandom)};
      offset = fma32(coordinate, scale, 32'h0);
      offset[31] = 1;
      remainder = fma32(coordinate, scale, offset);
      if (remainder[31] || remainder == 32'h0)
        offset = offset - 1;
      set_state(stimulus::stage_word(OP_REPLACE, ARG_TEXTURE, 0, 0, OP_REPLACE, ARG_TEXTURE, 0, 0, 0), 32'h0,
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, fp16, 1, 1, FUNC_ALWAYS), F32_ZERO, scale, offset,
                32'h0);
      for (int g = 0; g < 2; g++) begin
        for (int p = 0; p < 8; p++) begin
          for (int k = 0; k < 8; k++)
            attributes[p][k] = $urandom;
          attributes[p][0] = 32'hFFFF_FFFF;
          if (fp16)
            attributes[p][3][15:0] = g == 0 ? center : center + 16'(p - round % 8);
          else
            attributes[p][3][7:0] = g == 0 ? center[7:0] : center[7:0] + 8'(p % 4);
        end
        pixels.queue.push_group(attributes, 8'hFF);
      end
    end
    drain();
  endtask

  // Every UNORM8 byte through the operand a unpacker of every lane. Stage 0
  // subtracts the exact n / 255 held in a constant and stage 1 scales the
  // difference by 2^20, so an unpack off by one unit in the last place shows
  // in the RGBA16F result.
  task automatic sweep_bytes(int constant, int first_byte);
    attributes_t attributes;
    set_state(stimulus::stage_word(OP_ADD, ARG_TEXTURE, ARG_CONSTANT, 0, OP_ADD, ARG_TEXTURE, ARG_CONSTANT, 0,
                                   constant),
              stimulus::stage_word(OP_MODULATE, ARG_CURRENT, ARG_CONSTANT, 0, OP_MODULATE, ARG_CURRENT, ARG_CONSTANT,
                                   0, 63),
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO,
              32'h0);
    stimulus::random_attributes(attributes, 0, 0);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 4; c++)
        attributes[p][0][8 * c +: 8] = 8'(first_byte + c);
    pixels.queue.push_group(attributes, 8'hFF);
  endtask

  function automatic logic [31:0] minus_unorm8(int value);
    logic [31:0] result;
    result = unorm8_to_f32(8'(value));
    result[31] = 1;
    return result;
  endfunction

  task automatic unorm8_sweep();
    int target;
    target = monitor.packets_confirmed + 64;
    for (int i = 0; i < 63; i++)
      send_constant(i, minus_unorm8(4 * i), minus_unorm8(4 * i + 1), minus_unorm8(4 * i + 2),
                    minus_unorm8(4 * i + 3));
    send_constant(63, 32'h4980_0000, 32'h4980_0000, 32'h4980_0000, 32'h4980_0000);
    wait_confirmed(target, 12000);
    for (int i = 0; i < 63; i++)
      sweep_bytes(i, 4 * i);
    send_constant(0, minus_unorm8(252), minus_unorm8(253), minus_unorm8(254), minus_unorm8(255));
    wait_confirmed(target + 1);
    sweep_bytes(0, 252);
    drain();
  endtask

  // The addend cancels the product down to j * k, fewer than 11 bits at the
  // bottom of the 75-bit sum, so the normalize shift exceeds 63 and needs the
  // low half of the leading-zero tree. Stage 0 gives -k * 2^23, stage 1
  // subtracts the addend -(2^46 + (j + k) * 2^23) and scales the difference
  // by 1 + k * 2^-23 before adding the addend back.
  task automatic product_cancellation();
    int          k_values [2] = '{1, 37};
    int          j_values [2][3] = '{'{1, 2, 3}, '{17, 29, 53}};
    logic [31:0] current [4];
    logic [31:0] addend [4];
    logic [31:0] difference;
    logic [31:0] factor;
    logic [31:0] exact;
    attributes_t attributes;
    int          target;
    for (int round = 0; round < 2; round++) begin
      factor = {1'b0, 8'd127, 23'(k_values[round])};
      for (int c = 0; c < 3; c++) begin
        difference = {1'b0, 8'd173, 23'(j_values[round][c])};
        addend[c] = {1'b1, 8'd173, 23'(j_values[round][c] + k_values[round])};
        current[c] = fma32(difference, F32_ONE, addend[c]);
        exact = fma32(difference, factor, addend[c]);
        if (exact[31] || exact[30:23] < 8'd127 || exact[30:23] > 8'd137)
          fail($sformatf("bench error: cancellation %0d.%0d leaves %08h", round, c, exact));
      end
      current[3] = F32_HALF;
      addend[3] = factor;

      target = monitor.packets_confirmed + 2;
      send_constant(40, current[0], current[1], current[2], current[3]);
      send_constant(41, addend[0], addend[1], addend[2], addend[3]);
      wait_confirmed(target);
      set_state(stimulus::stage_word(OP_REPLACE, ARG_CONSTANT, 0, 0, OP_REPLACE, ARG_CONSTANT, 0, 0, 40),
                stimulus::stage_word(OP_INTERPOLATE, ARG_CURRENT, ARG_CONSTANT, ARG_CONSTANT, OP_REPLACE, ARG_CURRENT,
                                     0, 0, 41),
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO,
                32'h0);
      if (monitor.newest.overflow)
        fail($sformatf("bench error: the cancellation state is %s", monitor.newest.describe()));
      stimulus::random_attributes(attributes, 0, 0);
      pixels.queue.push_group(attributes, 8'hFF);
    end
    drain();
  endtask

  task automatic run_stall();
    logic [31:0] head;
    pixels.valid_percent = 60;
    chain.valid_percent = 50;
    res_ready_percent = 50;
    cfg_out_ready_percent = 50;
    write_constants(0, 8);
    for (int round = 0; round < 4; round++) begin
      set_state(stimulus::stage_word($urandom_range(1, 6), $urandom, $urandom, $urandom, $urandom_range(7), $urandom,
                                     $urandom,
                           $urandom, $urandom_range(7)),
                stimulus::stage_word($urandom_range(7), $urandom, $urandom, $urandom, $urandom_range(7), $urandom,
                                     $urandom,
                           $urandom, $urandom_range(7)),
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, round, round % 2,
                                       FUNC_GREATER), F32_QUARTER, F32_MINUS_ONE,
                F32_ONE, $urandom);
      push_random_groups(12, 0, 0);
      for (int i = 0; i < 3; i++) begin
        head = stimulus::header(OTHER_INSTANCE, 0, KIND_STATE, i);
        send_packet(head, $urandom, $urandom, $urandom, $urandom);
      end
    end
    drain();

    // Staging full: results held back until every resident group waits.
    set_standard_state();
    pixels.valid_percent = 100;
    res_ready_percent = 0;
    push_random_groups(24, 0, 0);
    step(700);
    res_ready_percent = 100;
    drain();

    // Long stalls on both outputs
    pixels.valid_percent = 80;
    for (int round = 0; round < 6; round++) begin
      res_ready_percent = round % 2 == 0 ? 5 : 95;
      cfg_out_ready_percent = round % 2 == 0 ? 95 : 5;
      push_random_groups(8, 0, 0);
      send_packet(stimulus::header(OTHER_INSTANCE, 0, KIND_CONSTANT, round), $urandom, $urandom, $urandom, $urandom);
      step(150);
    end
    res_ready_percent = 100;
    cfg_out_ready_percent = 100;
    drain();
  endtask

  // Keeps the pixel source busy so that packets meet groups in every phase.
  task automatic keep_pixels_busy(int fp16_percent);
    if (pixels.queue.size() < 24)
      push_random_groups(2, fp16_percent, 0);
  endtask

  task automatic run_state();
    int target;
    int waited;
    logic [31:0] stage0;
    set_standard_state();
    write_constants(5, 1);

    // a packet's last word at every beat position of a group
    for (int position = 0; position < 8; position++) begin
      target = monitor.packets_confirmed + 1;
      chain.queue.push(1, stimulus::header(INSTANCE, position % 2, KIND_STATE, position % 2));
      if (position % 2 == 0) begin
        chain.queue.push(0, standard_stage0());
        chain.queue.push(0, standard_stage1());
        chain.queue.push(0, stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, position % 4, 1, FUNC_GREATER));
      end else begin
        chain.queue.push(0, F32_MINUS_ONE);
        chain.queue.push(0, F32_ONE);
        chain.queue.push(0, $urandom);
      end
      waited = 0;
      while (chain.queue.size() > 0 || monitor.receiving_beats != position) begin
        keep_pixels_busy(0);
        step(1);
        waited++;
        if (waited > 2000)
          fail($sformatf("could not place a packet at beat %0d", position));
      end
      chain.queue.push(0, position % 2 == 0 ? 32'h3E00_0000 + 32'(position << 20) : 32'h0);
      while (monitor.packets_confirmed < target) begin
        keep_pixels_busy(0);
        step(1);
        waited++;
        if (waited > 4000)
          fail($sformatf("packet placed at beat %0d never applied", position));
      end
    end
    drain();

    // back-to-back packets and constants with CONSTANT in use
    stage0 = stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_CONSTANT, 0, OP_ADD, ARG_CONSTANT, ARG_DIFFUSE, 0, 5);
    for (int round = 0; round < 4; round++) begin
      send_state(0, stage0, standard_stage1(), stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, round % 3, round % 2,
                                                                      FUNC_ALWAYS),
                 F32_QUARTER);
      send_state(1, F32_MINUS_ONE, F32_ONE, $urandom, 32'h0);
      send_constant(5, stimulus::random_float(), stimulus::random_float(), stimulus::random_float(),
                    stimulus::random_float());
      send_packet(stimulus::header(OTHER_INSTANCE, 1, KIND_CONSTANT, 5), stimulus::random_float(),
                  stimulus::random_float(), stimulus::random_float(),
                  stimulus::random_float());
      for (int i = 0; i < 40; i++) begin
        keep_pixels_busy(0);
        step(1);
      end
    end
    drain();
  endtask

  task automatic run_framing();
    int target;
    int checked;
    logic [31:0] stage0;
    cfg_out_ready_percent = 30;
    chain.valid_percent = 70;
    set_standard_state();

    // addressing and kinds
    send_packet(stimulus::header(OTHER_INSTANCE, 0, KIND_STATE, 0), 32'h0, 32'h0, 32'h0, 32'h0);
    send_packet(stimulus::header(OTHER_INSTANCE, 1, KIND_STATE, 1), F32_MINUS_ONE, F32_ONE, 32'h00FF_0000, 32'h0);
    send_packet(stimulus::header(INSTANCE, 0, 0, 0) | 32'h00C0_ABCD, 32'h0, 32'h0, 32'h0, 32'h0);
    send_packet(stimulus::header(INSTANCE, 0, KIND_STATE, 1) | 32'h00C0_ABCD, F32_MINUS_ONE, F32_ONE, 32'h0000_4000,
                32'h0);
    send_packet(stimulus::header(INSTANCE, 0, 3, 0), 32'h0, 32'h0, 32'h0, 32'h0);
    send_packet(stimulus::header(INSTANCE, 1, 15, 2), 32'h0, 32'h0, 32'h0, 32'h0);
    send_packet(stimulus::header(3'd7 - INSTANCE, 0, KIND_CONSTANT, 9), 32'h0, 32'h0, 32'h0, 32'h0);
    push_random_groups(4, 0, 0);

    // target bits one at a time, reserved state groups and reserved words
    for (int bit_index = 0; bit_index < 3; bit_index++)
      send_packet(stimulus::header(INSTANCE ^ (3'd1 << bit_index), 0, KIND_STATE, 0), 32'h0, 32'h0, 32'h0, 32'h0);
    send_packet(stimulus::header(INSTANCE, 0, KIND_STATE, 2), $urandom, $urandom, $urandom, $urandom);
    send_packet(stimulus::header(INSTANCE, 1, KIND_STATE, 3), $urandom, $urandom, $urandom, $urandom);
    send_packet(stimulus::header(INSTANCE, 0, KIND_STATE, 1), F32_MINUS_ONE, F32_ONE, 32'hFF20_4060, $urandom);
    push_random_groups(2, 0, 0);

    // cut short, too long, headless
    chain.queue.push(1, stimulus::header(INSTANCE, 0, KIND_STATE, 0));
    chain.queue.push(0, 32'h0000_0006);
    chain.queue.push(0, 32'h0000_0000);
    send_packet(stimulus::header(INSTANCE, 0, KIND_STATE, 1), F32_MINUS_ONE, F32_ONE, 32'h0000_FF00, 32'h0);
    chain.queue.push(0, 32'h0000_0006);
    chain.queue.push(0, 32'h0000_0000);
    chain.queue.push(0, 32'h0700_3210);
    chain.queue.push(1, stimulus::header(INSTANCE, 0, KIND_STATE, 0));
    send_packet(stimulus::header(OTHER_INSTANCE, 0, KIND_STATE, 0), 32'h0, 32'h0, 32'h0, 32'h0);
    push_random_groups(4, 0, 0);
    drain();

    // pixel framing: a group cut by a new start, beats past the eighth,
    // a group that ends early and beats outside any group
    random_beats(4, 1, 0);
    push_random_groups(1, 0, 0);
    random_beats(8, 1, 0);
    random_beats(1, 0, 0);
    random_beats(1, 0, 1);
    random_beats(3, 0, 0);
    push_random_groups(1, 0, 0);
    random_beats(5, 1, 1);
    push_random_groups(1, 0, 0);
    drain();
    if (monitor.groups_dropped < 1)
      fail("no partial group was dropped");

    // constant packet cut after two data words leaves the constant unchanged
    cfg_out_ready_percent = 100;
    send_constant(9, F32_HALF, F32_QUARTER, F32_ONE, F32_HALF);
    stage0 = stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_CONSTANT, 0, OP_MODULATE, ARG_TEXTURE, ARG_CONSTANT,
                                  0, 9);
    set_state(stage0, 32'h0, stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO,
              F32_ZERO,
              32'h0);
    push_random_groups(2, 0, 0);
    chain.queue.push(1, stimulus::header(INSTANCE, 0, KIND_CONSTANT, 9));
    chain.queue.push(0, F32_MINUS_ONE);
    chain.queue.push(0, F32_MINUS_ONE);
    send_packet(stimulus::header(OTHER_INSTANCE, 0, KIND_STATE, 1), 32'h0, 32'h0, 32'h0, 32'h0);
    drain();
    push_random_groups(3, 0, 0);
    drain();
    if (monitor.newest.constants[36] !== F32_HALF)
      fail("bench error: the cut constant packet was applied by the model");

    // last word of a broadcast state packet held while the core is busy
    res_ready_percent = 0;
    push_random_groups(4, 0, 0);
    wait_accepted(monitor.groups_accepted + 4);
    checked = monitor.words_checked;
    send_packet(stimulus::header(INSTANCE, 0, 3, 1), $urandom, $urandom, $urandom, $urandom);
    send_packet(stimulus::header(INSTANCE, 1, 0, 2), $urandom, $urandom, $urandom, $urandom);
    step(150);
    if (monitor.words_checked != checked + 10)
      fail($sformatf("%0d words of two packets of other kinds forwarded while the core was busy, expected 10",
                     monitor.words_checked - checked));
    target = monitor.packets_confirmed + 1;
    checked = monitor.words_checked;
    send_packet(stimulus::header(OTHER_INSTANCE, 1, KIND_STATE, 1), F32_MINUS_ONE, F32_ONE, 32'h0080_8080, 32'h0);
    step(300);
    if (monitor.packets_confirmed >= target)
      fail("last word of a broadcast packet forwarded while results were held back");
    if (monitor.words_checked != checked + 4)
      fail($sformatf("%0d words of the held packet forwarded, expected its first 4",
                     monitor.words_checked - checked));
    res_ready_percent = 100;
    wait_confirmed(target);
    push_random_groups(3, 0, 0);
    drain();
    if (monitor.last_version_used != monitor.versions.size() - 1)
      fail("groups sent after the forwarded last word did not use the new state");

    // reset with words in flight, then headless words
    cfg_out_ready_percent = 0;
    chain.valid_percent = 100;
    send_packet(stimulus::header(INSTANCE, 0, KIND_STATE, 1), F32_ONE, F32_ZERO, 32'h0000_00FF, 32'h0);
    chain.queue.push(1, stimulus::header(OTHER_INSTANCE, 0, KIND_STATE, 0));
    chain.queue.push(0, 32'h1111_1111);
    step(20);
    reset_core();
    chain.queue.words.delete();
    cfg_out_ready_percent = 100;
    chain.queue.push(0, 32'h2222_2222);
    chain.queue.push(0, 32'h3333_3333);
    chain.queue.push(0, 32'h4444_4444);
    set_standard_state();
    push_random_groups(3, 0, 0);
    drain();
  endtask

  task automatic run_reset();
    attributes_t attributes;
    int waited;

    // mid-group: reset during beat 4, the source goes on with beats 4 to 7
    set_standard_state();
    write_constants(3, 1);
    drain();
    pixels.valid_percent = 100;
    stimulus::random_attributes(attributes, 0, 0);
    pixels.queue.push_group(attributes, 8'hFF);
    stimulus::random_attributes(attributes, 0, 0);
    pixels.queue.push_group(attributes, 8'hFF);
    waited = 0;
    while (!(monitor.receiving_beats == 4 && monitor.groups_accepted > 0)) begin
      step(1);
      waited++;
      if (waited > 2000)
        fail("second group never reached beat 4");
    end
    rst_n <= 0;
    step(10);
    rst_n <= 1;
    stimulus::random_attributes(attributes, 0, 0);
    pixels.queue.push_group(attributes, 8'h3C);
    drain();

    // mid-packet, then a following packet
    send_packet(stimulus::header(INSTANCE, 0, KIND_STATE, 0), standard_stage0(), standard_stage1(),
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 2, 0, FUNC_ALWAYS), 32'h0);
    while (chain.queue.size() > 2)
      step(1);
    reset_core();
    set_state(stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_CONSTANT, 0, OP_REPLACE, ARG_CONSTANT, 0, 0, 3),
              32'h0,
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    push_random_groups(3, 0, 0);
    drain();

    // results pending
    set_standard_state();
    res_ready_percent = 0;
    push_random_groups(6, 0, 0);
    wait_accepted(monitor.groups_accepted + 6);
    step(60);
    reset_core();
    res_ready_percent = 100;
    push_random_groups(2, 0, 0);
    drain();

    // random traffic cut by reset
    set_standard_state();
    pixels.valid_percent = 70;
    chain.valid_percent = 70;
    res_ready_percent = 70;
    cfg_out_ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      push_random_groups(6, 0, 0);
      send_packet(stimulus::header(INSTANCE, 0, KIND_STATE, 1), F32_MINUS_ONE, F32_ONE, $urandom, 32'h0);
      send_packet(stimulus::header(OTHER_INSTANCE, 0, KIND_STATE, 1), $urandom, $urandom, $urandom, $urandom);
      step(40 + 25 * round);
      rst_n <= 0;
      step(8);
      pixels.queue.beats.delete();
      chain.queue.words.delete();
      rst_n <= 1;
      step(1);
    end
    pixels.valid_percent = 100;
    chain.valid_percent = 100;
    res_ready_percent = 100;
    cfg_out_ready_percent = 100;
    drain();

    // every port offered in the first cycle after reset
    @(posedge clk);
    rst_n <= 0;
    step(10);
    pixels.queue.push(0, 1, 8'hFF, {8{32'hDEAD_BEEF}});
    stimulus::random_attributes(attributes, 0, 0);
    pixels.queue.push_group(attributes, 8'hF0);
    chain.queue.push(0, 32'h5555_5555);
    send_packet(stimulus::header(INSTANCE, 1, KIND_STATE, 1), F32_MINUS_ONE, F32_ONE, 32'h0000_8000, 32'h0);
    send_packet(stimulus::header(OTHER_INSTANCE, 0, KIND_STATE, 0), 32'h0, 32'h0, 32'h0, 32'h0);
    step(2);
    rst_n <= 1;
    drain();
    push_random_groups(2, 0, 0);
    drain();
    if (monitor.resets_seen < 7)
      fail($sformatf("only %0d resets seen", monitor.resets_seen));
  endtask

  task automatic run_overflow();
    logic [31:0] fits_stage0;
    logic [31:0] fits_stage1;
    logic [31:0] long_stage;
    logic [31:0] control;
    int lengths [4];
    control = standard_control();
    fits_stage0 = stimulus::stage_word(OP_INTERPOLATE, ARG_TEXTURE, ARG_DIFFUSE, ARG_DIFFUSE, OP_INTERPOLATE,
                                       ARG_TEXTURE,
                             ARG_DIFFUSE, ARG_DIFFUSE, 0);
    fits_stage1 = standard_stage1();
    long_stage = fits_stage0;

    set_state(fits_stage0, fits_stage1, control, F32_QUARTER, F32_MINUS_ONE, F32_ONE, 32'h0030_6090);
    lengths[0] = monitor.newest.length;
    if (monitor.newest.overflow || lengths[0] != 16)
      fail($sformatf("bench error: the longest state is %s", monitor.newest.describe()));
    push_random_groups(4, 0, 0);

    set_state(fits_stage0, long_stage, control, F32_QUARTER, F32_MINUS_ONE, F32_ONE, 32'h0030_6090);
    lengths[1] = monitor.newest.length;
    if (!monitor.newest.overflow)
      fail("bench error: interpolate in both stages with fog fits");
    push_random_groups(4, 0, 0);

    // One instruction too many. The color factor TEXTURE0.a shares macro 3
    // with DIFFUSE.b, so blue alone needs a move.
    set_state(stimulus::stage_word(OP_INTERPOLATE, ARG_TEXTURE, ARG_DIFFUSE, ARG_TEXTURE, OP_INTERPOLATE, ARG_TEXTURE,
                         ARG_DIFFUSE, ARG_DIFFUSE, 0),
              fits_stage1, control, F32_QUARTER, F32_MINUS_ONE, F32_ONE, 32'h0030_6090);
    lengths[2] = monitor.newest.length;
    if (!monitor.newest.overflow || lengths[2] != 17)
      fail($sformatf("bench error: the state one over is %s", monitor.newest.describe()));
    push_random_groups(3, 0, 0);

    // two beats per group while overflowed
    set_state(stimulus::stage_word(OP_DOT3, ARG_TEXTURE, ARG_DIFFUSE, 0, 0, 0, 0, 0, 0),
              stimulus::stage_word(OP_DOT3, ARG_TEXTURE, ARG_CURRENT, 0, 0, 0, 0, 0, 0),
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 1, FUNC_ALWAYS), F32_ZERO, F32_MINUS_ONE, F32_ONE,
              32'h0030_6090);
    lengths[3] = monitor.newest.length;
    if (!monitor.newest.overflow)
      fail("bench error: DOT3 in both stages with fog fits");
    push_random_groups(3, 0, 0);

    // 12 instructions, one of which finds no free slot
    set_state(32'h0004_0001, 32'h0001_0285, 32'h0700_3000, F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    if (!monitor.newest.slot_failure)
      fail($sformatf("bench error: expected no free slot in %s", monitor.newest.describe()));
    push_random_groups(3, 0, 0);

    // back to a state that fits
    set_standard_state();
    push_random_groups(3, 0, 0);
    drain();
    $display("overflow: lengths %0d, %0d, %0d, %0d", lengths[0], lengths[1], lengths[2], lengths[3]);
  endtask

  // MAIN

  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("helike_tb: test %s, period %0.3f ns", test_name, period_ns);

    if (test_name == "model") begin
      if (helike_model_check_pkg::run_all() != 0)
        fail("model check failed");
    end else begin
      reset_core(12);
      step(40);
      case (test_name)
        "workload": run_workload();
        "combine": run_combine();
        "alpha": run_alpha();
        "formats": run_formats();
        "stall": run_stall();
        "state": run_state();
        "framing": run_framing();
        "reset": run_reset();
        "overflow": run_overflow();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      drain();
      if (monitor.groups_checked == 0 || monitor.words_checked == 0 || monitor.beats_with_data == 0)
        fail($sformatf("run checked %0d groups, %0d of their beats with data, and %0d words", monitor.groups_checked,
                       monitor.beats_with_data, monitor.words_checked));
      $display("%0d groups (%0d beats with data) and %0d forwarded words checked, %0d packets applied, %0d groups dropped, %0d resets",
               monitor.groups_checked, monitor.beats_with_data, monitor.words_checked, monitor.packets_confirmed,
               monitor.groups_dropped, monitor.resets_seen);
    end
    if (test_name != "model")
      $display("FIGURE cycles %0d", monitor.cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
