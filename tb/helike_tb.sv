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

  // REPLACE / ADDSIGNED in stage 0, INTERPOLATE(TEXTURE, CURRENT, CURRENT alpha) in stage 1
  localparam logic [31:0] SEARCH_EXAMPLE [3] = '{32'h0004_0001, 32'h0001_0285, 32'h0700_3000};
  // the longest search of any state, 24 steps (doc/counts.rst)
  localparam logic [31:0] SEARCH_WORST [3] = '{32'h0105_0001, 32'h0045_0285, 32'h0700_3404};
  localparam int SEARCH_WORST_STEPS = 24;

  // CLOCK AND RESET
  real  period_ns = 0.851;
  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;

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
    .scan_en       (scan_en),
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
  int cycle_limit = 150000;

  always @(posedge clk)
    if (monitor.cycle > cycle_limit)
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));

  // HELPERS

  function automatic void fail(string message);
    if (monitor.case_name != "")
      message = {message, " in ", monitor.case_name};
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
        fail({$sformatf("not drained within %0d cycles: %0d beats and %0d words queued, ", limit,
                        pixels.queue.size(), chain.queue.size()),
              $sformatf("%0d groups and %0d words outstanding", monitor.expected.size(), monitor.forwards.size())});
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

  // Every pixel gets the same four input words, and the other attributes are random.
  function automatic void uniform_attributes(output attributes_t attributes, input logic [31:0] texture0,
                                             input logic [31:0] diffuse, input logic [31:0] texture1,
                                             input logic [31:0] fog);
    stimulus::random_attributes(attributes, 0, 0);
    for (int p = 0; p < 8; p++) begin
      attributes[p][0] = texture0;
      attributes[p][1] = diffuse;
      attributes[p][2] = texture1;
      attributes[p][3] = fog;
    end
  endfunction

  int literal_checks = 0;

  // Runs one group alone and compares its beats with written values, on top of the monitor's model check.
  task automatic expect_literal(string name, attributes_t attributes, logic [7:0] mask, logic [255:0] beat0,
                                logic [255:0] beat1, logic [7:0] kill);
    int checked;
    drain();
    checked = monitor.groups_checked;
    pixels.queue.push_group(attributes, mask);
    drain();
    if (monitor.groups_checked != checked + 1)
      fail($sformatf("%s: the group was not checked", name));
    if (monitor.last_kill[0] !== kill || monitor.last_data[0] !== beat0)
      fail($sformatf("%s: beat 0 kill %02h data %064h, expected kill %02h data %064h", name, monitor.last_kill[0],
                     monitor.last_data[0], kill, beat0));
    if (monitor.last_beats == 2 && monitor.last_data[1] !== beat1)
      fail($sformatf("%s: beat 1 data %064h, expected %064h", name, monitor.last_data[1], beat1));
    literal_checks++;
  endtask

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
    clamp_literals();
    clamp_cases();
  endtask

  // STAGE RESULTS CLAMPED TO [0, 1]

  task automatic clamp_literals();
    attributes_t attributes;
    logic [31:0] add_current;

    // ADD of 0.8 and 0.8 gives 1.0, not 1.6, before the stage 1 product with 128/255
    monitor.case_name = "ADD stage clamped before MODULATE";
    set_state(32'h0043_0043, 32'h0082_0082, 32'h0700_3210, F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    uniform_attributes(attributes, 32'hCCCC_CCCC, 32'hCCCC_CCCC, 32'h8080_8080, $urandom);
    expect_literal("clamped ADD, RGBA8", attributes, 8'hFF, {8{32'h8080_8080}}, '0, 8'h00);
    set_state(32'h0043_0043, 32'h0082_0082, 32'h0400_3210, 32'h3F40_0000, F32_ZERO, F32_ZERO, 32'h0);
    expect_literal("clamped ADD, alpha GREATER 0.75", attributes, 8'hFF, '0, '0, 8'hFF);

    // Fog on the standard program: the fold keeps t_c unclamped, so 64/255 blended half way to 0.8 packs to 0x86.
    monitor.case_name = "fog of the standard program";
    set_state(standard_stage0(), standard_stage1(), standard_control(), F32_QUARTER, F32_ZERO, F32_HALF,
              32'h00CC_CCCC);
    uniform_attributes(attributes, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h4040_4040, $urandom);
    expect_literal("standard fog", attributes, 8'hFF, {8{32'h4086_8686}}, '0, 8'h00);

    // Stage 1 ADD of 0.25 and 1.0 is clamped to 1.0 before the fog blend, so it packs to 0xE5 where 1.25
    // would give 0xFF.
    monitor.case_name = "fog after a clamped ADD";
    add_current = stimulus::stage_word(OP_ADD, ARG_TEXTURE, ARG_CURRENT, 0, OP_ADD, ARG_TEXTURE, ARG_CURRENT, 0, 0);
    set_state(standard_stage0(), add_current, standard_control(), F32_QUARTER, F32_ZERO, F32_HALF, 32'h00CC_CCCC);
    expect_literal("fog after clamp", attributes, 8'hFF, {8{32'hFFE5_E5E5}}, '0, 8'h00);
    monitor.case_name = "";
  endtask

  // Pixel p of a clamp case has TEXTURE0, DIFFUSE and TEXTURE1 bytes clamp_bytes[p] in r, g and b, and those of
  // pixel p + 1 in alpha. The pairs above 1 (ADD of 0xFF and 0xCC), below 0 (ADDSIGNED of 0x10 and 0x10) and at
  // the ends of the range (0x00 and 0xFF) occur in every stage and component.
  logic [7:0] clamp_bytes [8][3] = '{'{8'hFF, 8'hFF, 8'hFF}, '{8'hCC, 8'hCC, 8'h80}, '{8'h10, 8'h10, 8'h40},
                                     '{8'h00, 8'h00, 8'h00}, '{8'h80, 8'h80, 8'h80}, '{8'hFF, 8'h00, 8'h10},
                                     '{8'h40, 8'h30, 8'hC0}, '{8'h00, 8'hFF, 8'hFF}};

  task automatic clamp_group();
    attributes_t attributes;
    stimulus::random_attributes(attributes, 0, 0);
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < 3; k++)
        attributes[p][k] = {clamp_bytes[(p + 1) % 8][k], {3{clamp_bytes[p][k]}}};
    pixels.queue.push_group(attributes, 8'hFF);
  endtask

  function automatic logic [31:0] same_ops(int op, int arg1, int arg2, int factor, int constant = 0);
    return stimulus::stage_word(op, arg1, arg2, factor, op, arg1, arg2, factor, constant);
  endfunction

  task automatic clamp_cases();
    logic [31:0] stages [14][2];
    logic [31:0] controls [3];
    logic [31:0] references [3];
    int target;
    // ADD and ADDSIGNED, alone and followed by a stage that reads CURRENT
    stages[0] = '{same_ops(OP_ADD, ARG_TEXTURE, ARG_DIFFUSE, 0), 32'h0};
    stages[1] = '{same_ops(OP_ADD, ARG_TEXTURE, ARG_DIFFUSE, 0), same_ops(OP_MODULATE, ARG_TEXTURE, ARG_CURRENT, 0)};
    stages[2] = '{same_ops(OP_ADDSIGNED, ARG_TEXTURE, ARG_DIFFUSE, 0), 32'h0};
    stages[3] = '{same_ops(OP_ADDSIGNED, ARG_TEXTURE, ARG_DIFFUSE, 0), same_ops(OP_ADD, ARG_TEXTURE, ARG_CURRENT, 0)};
    stages[4] = '{same_ops(OP_REPLACE, ARG_TEXTURE, 0, 0), same_ops(OP_ADD, ARG_TEXTURE, ARG_CURRENT, 0)};
    stages[5] = '{same_ops(OP_MODULATE, ARG_TEXTURE, ARG_DIFFUSE, 0),
                  same_ops(OP_ADDSIGNED, ARG_TEXTURE, ARG_CURRENT, 0)};
    stages[6] = '{same_ops(OP_ADDSIGNED, ARG_TEXTURE, ARG_DIFFUSE, 0),
                  same_ops(OP_ADDSIGNED, ARG_TEXTURE, ARG_CURRENT, 0)};
    // DOT3 and INTERPOLATE at the ends of the range
    stages[7] = '{same_ops(OP_DOT3, ARG_TEXTURE, ARG_DIFFUSE, 0), 32'h0};
    stages[8] = '{same_ops(OP_ADD, ARG_TEXTURE, ARG_DIFFUSE, 0), same_ops(OP_DOT3, ARG_TEXTURE, ARG_CURRENT, 0)};
    stages[9] = '{same_ops(OP_INTERPOLATE, ARG_TEXTURE, ARG_DIFFUSE, ARG_TEXTURE), 32'h0};
    stages[10] = '{same_ops(OP_ADDSIGNED, ARG_TEXTURE, ARG_DIFFUSE, 0),
                   same_ops(OP_INTERPOLATE, ARG_TEXTURE, ARG_CURRENT, ARG_TEXTURE)};
    stages[11] = '{same_ops(OP_INTERPOLATE, ARG_CONSTANT, ARG_DIFFUSE, ARG_CONSTANT, 60), 32'h0};
    stages[12] = '{same_ops(OP_REPLACE, ARG_TEXTURE, 0, 0),
                   same_ops(OP_INTERPOLATE, ARG_TEXTURE, ARG_CONSTANT, ARG_DIFFUSE, 61)};
    stages[13] = '{same_ops(OP_MODULATE, ARG_TEXTURE, ARG_CONSTANT, 0, 62),
                   same_ops(OP_MODULATE, ARG_CURRENT, ARG_CONSTANT, 0, 61)};
    // RGBA16F shows the exported value itself, and the compares sit on the clamp bounds.
    controls[0] = stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 0, FUNC_ALWAYS);
    controls[1] = stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 0, FUNC_GREATER);
    controls[2] = stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 2, 0, 1);
    references = '{F32_ZERO, F32_ONE, F32_ZERO};

    target = monitor.packets_confirmed + 3;
    send_constant(60, 32'h3FC0_0000, 32'hBF00_0000, F32_HALF, 32'h4000_0000);
    send_constant(61, F32_MINUS_ONE, 32'h4000_0000, F32_HALF, 32'hBF80_0000);
    send_constant(62, 32'h4040_0000, 32'hC000_0000, F32_ONE, 32'h3FC0_0000);
    wait_confirmed(target);
    foreach (stages[i])
      for (int c = 0; c < 3; c++) begin
        monitor.case_name = $sformatf("clamp case %0d, control %0d", i, c);
        set_state(stages[i][0], stages[i][1], controls[c], references[c], F32_ZERO, F32_ZERO, 32'h0);
        if (monitor.newest.overflow)
          fail($sformatf("bench error: the clamp case is %s", monitor.newest.describe()));
        clamp_group();
        drain();
      end
    monitor.case_name = "";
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

    // UNORM8 alpha around a reference of exactly 128/255. The last three groups are fully covered, so that
    // every pixel, and so every lane, shows below, equal and above under each function.
    for (int func = 0; func < 8; func++) begin
      set_state(stimulus::stage_word(OP_REPLACE, ARG_DIFFUSE, 0, 0, OP_REPLACE, ARG_DIFFUSE, 0, 0, 0), 32'h0,
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 0, func), 32'h3F00_8081, F32_ZERO, F32_ZERO, 32'h0);
      for (int g = 0; g < 6; g++) begin
        stimulus::random_attributes(attributes, 0, 0);
        for (int p = 0; p < 8; p++)
          attributes[p][1][31:24] = 8'(127 + (p + g) % 3);
        pixels.queue.push_group(attributes, g < 3 ? masks[g] : 8'hFF);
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
    format_literals();
    fog_cancellation();
    unorm8_sweep();
    product_cancellation();
    if (with_moves == 0)
      fail("no state of the formats run needed a move");
    $display("formats: %0d states with moves", with_moves);
  endtask

  // CLAMPED EXPORTS IN EVERY FORMAT

  // Pixels 0 to 3 give 1.5 and pixels 4 to 7 give -0.5 in every component, both clamped.
  function automatic void halves_attributes(output attributes_t attributes, input int input_slot);
    stimulus::random_attributes(attributes, 0, 0);
    for (int p = 0; p < 8; p++) begin
      attributes[p][0] = p < 4 ? 32'hFFFF_FFFF : 32'h0;
      attributes[p][input_slot] = p < 4 ? 32'hFFFF_FFFF : 32'h0;
    end
  endfunction

  function automatic logic [255:0] halves(logic [31:0] upper, logic [31:0] lower);
    return {{4{lower}}, {4{upper}}};
  endfunction

  // FP16 words of TEXTURE0: r and g in attribute 0, b and a in attribute 1
  logic [15:0] special_pixels [4][4] = '{'{16'h7E00, 16'h7C00, 16'hFC00, 16'h8000},
                                         '{16'h3E00, 16'hBC00, 16'h7C01, 16'h7BFF},
                                         '{16'h8000, 16'hFE00, 16'h7C00, 16'hFC00},
                                         '{16'h3800, 16'h4000, 16'h0001, 16'hFBFF}};
  logic [31:0] special_rgba16f [4][2] = '{'{32'h3C00_0000, 32'h0000_0000}, '{32'h0000_3C00, 32'h3C00_0000},
                                          '{32'h0000_0000, 32'h0000_3C00}, '{32'h3C00_3800, 32'h0000_0001}};
  logic [31:0] special_float11 [4] = '{32'h001E_0000, 32'h0000_03C0, 32'h7800_0000, 32'h001E_0380};
  logic [31:0] special_unorm8 [4] = '{32'h0000_FF00, 32'hFF00_00FF, 32'h00FF_0000, 32'h0000_FF80};

  task automatic format_literals();
    attributes_t attributes;
    logic [255:0] beats [2];
    logic [31:0] replace_texture;
    int target;

    // ADDSIGNED in stage 0, then in stage 1 after REPLACE
    for (int format = 1; format <= 2; format++) begin
      monitor.case_name = $sformatf("clamped ADDSIGNED exports, format %0d", format);
      set_state(same_ops(OP_ADDSIGNED, ARG_TEXTURE, ARG_DIFFUSE, 0), 32'h0,
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, format, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO,
                32'h0);
      halves_attributes(attributes, 1);
      if (format == 1)
        expect_literal("stage 0, RGBA16F", attributes, 8'hFF, halves(32'h3C00_3C00, 32'h0),
                       halves(32'h3C00_3C00, 32'h0), 8'h00);
      else
        expect_literal("stage 0, R11G11B10F", attributes, 8'hFF, halves(32'h781E_03C0, 32'h0), '0, 8'h00);
      set_state(same_ops(OP_REPLACE, ARG_TEXTURE, 0, 0), same_ops(OP_ADDSIGNED, ARG_TEXTURE, ARG_CURRENT, 0),
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, format, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO,
                32'h0);
      halves_attributes(attributes, 2);
      if (format == 1)
        expect_literal("stage 1, RGBA16F", attributes, 8'hFF, halves(32'h3C00_3C00, 32'h0),
                       halves(32'h3C00_3C00, 32'h0), 8'h00);
      else
        expect_literal("stage 1, R11G11B10F", attributes, 8'hFF, halves(32'h781E_03C0, 32'h0), '0, 8'h00);
    end

    // NaN, infinities, -0 and values outside [0, 1] from FP16 inputs, pixel p + 4 as pixel p
    replace_texture = same_ops(OP_REPLACE, ARG_TEXTURE, 0, 0);
    stimulus::random_attributes(attributes, 0, 0);
    for (int p = 0; p < 8; p++) begin
      attributes[p][0] = {special_pixels[p % 4][1], special_pixels[p % 4][0]};
      attributes[p][1] = {special_pixels[p % 4][3], special_pixels[p % 4][2]};
    end
    for (int format = 0; format < 3; format++) begin
      monitor.case_name = $sformatf("FP16 specials saturated, format %0d", format);
      set_state(replace_texture, 32'h0, stimulus::control_word(0, 1, 2, 0, 4, 0, 5, 0, format, 0, FUNC_ALWAYS),
                F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
      for (int p = 0; p < 8; p++) begin
        case (format)
          0: beats[0][32 * p +: 32] = special_unorm8[p % 4];
          1: beats[0][32 * p +: 32] = special_rgba16f[p % 4][0];
          default: beats[0][32 * p +: 32] = special_float11[p % 4];
        endcase
        beats[1][32 * p +: 32] = special_rgba16f[p % 4][1];
      end
      expect_literal("FP16 specials", attributes, 8'hFF, beats[0], format == 1 ? beats[1] : '0, 8'h00);
    end

    // The same through constants, and the alpha test on the saturated value: NaN is 0 and so equals 0, and
    // +inf is 1.0 and so not above 1.0.
    target = monitor.packets_confirmed + 4;
    send_constant(8, 32'h7FC0_0000, 32'h7F80_0000, 32'hFF80_0000, 32'h8000_0000);
    send_constant(9, 32'h3FC0_0000, 32'hC000_0000, 32'h7F7F_FFFF, 32'h0000_0001);
    send_constant(10, F32_HALF, F32_HALF, F32_HALF, 32'hFFC0_0000);
    send_constant(11, F32_HALF, F32_HALF, F32_HALF, 32'h7F80_0000);
    wait_confirmed(target);
    uniform_attributes(attributes, $urandom, $urandom, $urandom, $urandom);
    monitor.case_name = "constant specials saturated";
    set_state(same_ops(OP_REPLACE, ARG_CONSTANT, 0, 0, 8), 32'h0,
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    expect_literal("NaN, +inf, -inf, -0", attributes, 8'hFF, {8{32'h3C00_0000}}, '0, 8'h00);
    set_state(same_ops(OP_REPLACE, ARG_CONSTANT, 0, 0, 9), 32'h0,
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    expect_literal("1.5, -2, largest, denormal", attributes, 8'hFF, {8{32'h0000_3C00}}, {8{32'h0000_3C00}}, 8'h00);
    set_state(same_ops(OP_REPLACE, ARG_CONSTANT, 0, 0, 10), 32'h0,
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 0, 5), F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    expect_literal("NaN alpha NOTEQUAL 0", attributes, 8'hFF, '0, '0, 8'hFF);
    set_state(same_ops(OP_REPLACE, ARG_CONSTANT, 0, 0, 11), 32'h0,
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 0, FUNC_GREATER), F32_ONE, F32_ZERO, F32_ZERO, 32'h0);
    expect_literal("+inf alpha GREATER 1.0", attributes, 8'hFF, '0, '0, 8'hFF);
    set_state(same_ops(OP_REPLACE, ARG_CONSTANT, 0, 0, 11), 32'h0,
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 0, 6), F32_ONE, F32_ZERO, F32_ZERO, 32'h0);
    expect_literal("+inf alpha GREATEREQUAL 1.0", attributes, 8'hFF, {8{32'hFF80_8080}}, '0, 8'h00);
    monitor.case_name = "";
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
  // subtracts the float just below n / 255, held in a constant, and stage 1
  // scales the difference of one unit in the last place by 2^20, so an unpack
  // off by one unit shows in the RGBA16F result. The difference is kept
  // positive because both stages are clamped to [0, 1].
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
    if (result != 32'h0)
      result = result - 1;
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

  // The addend cancels the product down to j * k units of the product's last
  // place, fewer than 11 bits at the bottom of the 75-bit sum, so the
  // normalize shift exceeds 63 and needs the low half of the leading-zero
  // tree. With E = 24 - log2(k) rounded up, stage 0 gives k * 2^(E-24), and
  // stage 1 subtracts the addend -(2^E - (j + k) * 2^(E-24)), scales the
  // difference 2^E - j * 2^(E-24) by 1 - k * 2^-24 and adds the addend back.
  // Every term is chosen so that the result, j * k * 2^(E-48), is positive
  // and survives the clamp of both stages.
  task automatic product_cancellation();
    int          k_values [2] = '{1, 37};
    int          exponents [2] = '{24, 18};
    int          j_values [2][3] = '{'{1, 2, 3}, '{17, 29, 53}};
    logic [31:0] current [4];
    logic [31:0] addend [4];
    logic [31:0] difference;
    logic [31:0] factor;
    logic [31:0] exact;
    attributes_t attributes;
    int          target;
    int          e;
    for (int round = 0; round < 2; round++) begin
      e = exponents[round];
      factor = 32'h3F80_0000 - 32'(k_values[round]);
      current[3] = F32_HALF;
      addend[3] = factor;
      for (int c = 0; c < 3; c++) begin
        difference = {1'b0, 8'(126 + e), 23'h7F_FFFF - 23'(j_values[round][c] - 1)};
        addend[c] = {1'b1, 8'(126 + e), 23'h7F_FFFF - 23'(j_values[round][c] + k_values[round] - 1)};
        current[c] = fma32(difference, F32_ONE, addend[c]);
        exact = fma32(difference, factor, addend[c]);
        if (current[c][31] || current[c] == 32'h0 || current[c] > F32_ONE)
          fail($sformatf("bench error: cancellation %0d.%0d starts from %08h", round, c, current[c]));
        if (exact[31] || exact == 32'h0 || exact[30:23] > 8'd110)
          fail($sformatf("bench error: cancellation %0d.%0d leaves %08h", round, c, exact));
      end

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
    scan_shift();
  endtask

  // Keeps the pixel source busy so that packets meet groups in every phase.
  task automatic keep_pixels_busy(int fp16_percent);
    if (pixels.queue.size() < 24)
      push_random_groups(2, fp16_percent, 0);
  endtask

  // RESERVED STATE INDICES
  // A state packet with an index of 2 to 63 writes no register but is held and applied like any other. Its
  // words would set the alpha function to NEVER if they landed in group 0, and would turn every fogged color
  // magenta (fog factor 0) if they landed in group 1. Indices 16 and 32 catch a decode that drops bit 4 or bit 5.
  int reserved_indices [9] = '{2, 3, 4, 5, 7, 8, 16, 32, 63};

  // +reserved_first=N starts the cases at index N, so that a later index can be shown failing on its own.
  function automatic bit reserved_wanted(int index);
    int first;
    if (!$value$plusargs("reserved_first=%d", first))
      first = 0;
    return index >= first;
  endfunction

  function automatic logic [31:0] reserved_header(int index, bit broadcast);
    return stimulus::header(broadcast ? OTHER_INSTANCE : INSTANCE, broadcast, KIND_STATE, index);
  endfunction

  function automatic void send_reserved(int index, bit broadcast);
    send_packet(reserved_header(index, broadcast), F32_ZERO, F32_ZERO, 32'h00FF_00FF,
                32'(2 * index) + 32'(broadcast));
  endfunction

  // HEADER WATCH
  // Sampled on the falling edge, once the monitor has taken the rising edge in.
  logic [31:0] watched_header;
  bit          header_watch = 0;
  bit          header_seen;
  bit          header_in_traffic;     // a group being received and groups in flight
  bit          header_at_ready_rise;  // taken in the first cycle of cfg_in_ready high
  bit          cfg_ready_before = 0;

  always @(negedge clk) begin
    if (header_watch && cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1 && cfg_in_first === 1'b1 &&
        cfg_in_data === watched_header) begin
      header_watch = 0;
      header_seen = 1;
      header_in_traffic = monitor.receiving_active && monitor.expected.size() > 0;
      header_at_ready_rise = !cfg_ready_before;
    end
    cfg_ready_before = cfg_in_ready === 1'b1;
  end

  function automatic void watch_header(logic [31:0] header);
    watched_header = header;
    header_watch = 1;
    header_seen = 0;
    header_in_traffic = 0;
    header_at_ready_rise = 0;
  endfunction

  // Waits until groups accepted after the packet have been checked on its state: the first such group, and
  // two more after it, with at least two beats of data among them.
  task automatic wait_checked_on(int version);
    int checked;
    int beats;
    int waited;
    waited = 0;
    while (monitor.last_version_used < version) begin
      keep_pixels_busy(0);
      step(1);
      waited++;
      if (waited > 3000)
        fail($sformatf("no group checked on state %0d within 3000 cycles", version));
    end
    checked = monitor.groups_checked;
    beats = monitor.beats_with_data;
    while (monitor.groups_checked < checked + 2 || monitor.beats_with_data < beats + 2) begin
      keep_pixels_busy(0);
      step(1);
      waited++;
      if (waited > 3000)
        fail($sformatf("fewer than 3 groups or 2 beats with data checked on state %0d within 3000 cycles",
                       version));
    end
  endtask

  // Common checks once a reserved packet has been applied and forwarded
  function automatic void check_reserved(logic [31:0] registers [16], int words);
    if (!header_seen)
      fail("header never taken");
    if (monitor.newest.registers != registers)
      fail("bench error: the model wrote a register for a reserved index");
    if (monitor.words_checked != words + 5)
      fail($sformatf("%0d words forwarded, expected the packet's 5", monitor.words_checked - words));
  endfunction

  task automatic reserved_in_traffic(int index, bit broadcast);
    logic [31:0] registers [16];
    int words;
    int target;
    int waited;
    monitor.case_name = $sformatf("reserved state index %0d, %s, mid-traffic", index,
                                  broadcast ? "broadcast" : "addressed");
    waited = 0;
    while (chain.queue.size() > 0 || monitor.forwards.size() > 0 ||
           !(monitor.receiving_beats == 1 + index % 5 && monitor.expected.size() > 0)) begin
      keep_pixels_busy(0);
      step(1);
      waited++;
      if (waited > 2000)
        fail("no group in flight while another was being received");
    end
    registers = monitor.newest.registers;
    words = monitor.words_checked;
    target = monitor.packets_confirmed + 1;
    watch_header(reserved_header(index, broadcast));
    send_reserved(index, broadcast);
    while (monitor.packets_confirmed < target || monitor.forwards.size() > 0) begin
      keep_pixels_busy(0);
      step(1);
      waited++;
      if (waited > 4000)
        fail("packet not applied and forwarded within 4000 cycles");
    end
    if (!header_in_traffic)
      fail("header taken without a group being received and groups in flight");
    check_reserved(registers, words);
    wait_checked_on(monitor.versions.size() - 1);
    monitor.case_name = "";
  endtask

  // Every reserved packet is queued during reset, so its header waits on cfg_in and is taken in the first cycle
  // that cfg_in_ready is high. Groups follow it. Fog is off after reset, so a packet of group 0 then turns it on
  // and leaves group 1 as reset made it (factor 0, black).
  task automatic reserved_after_reset(int index, bit broadcast);
    helike_config reset_state;
    int words;
    int target;
    monitor.case_name = $sformatf("reserved state index %0d, %s, first cycle after reset", index,
                                  broadcast ? "broadcast" : "addressed");
    @(posedge clk);
    rst_n <= 0;
    step(10);
    words = monitor.words_checked;
    target = monitor.packets_confirmed + 1;
    watch_header(reserved_header(index, broadcast));
    send_reserved(index, broadcast);
    push_random_groups(3, 0, 0);
    step(2);
    rst_n <= 1;
    wait_confirmed(target, 1000);
    if (!header_at_ready_rise)
      fail("header not taken in the first cycle of cfg_in_ready high");
    reset_state = new();
    check_reserved(reset_state.registers, words);
    wait_checked_on(monitor.versions.size() - 1);

    target = monitor.packets_confirmed + 1;
    send_state(0, standard_stage0(), standard_stage1(),
               stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 1, FUNC_ALWAYS), F32_ZERO);
    wait_confirmed(target);
    if (monitor.newest.registers[4] !== 32'h0 || monitor.newest.registers[5] !== 32'h0 ||
        monitor.newest.registers[6] !== 32'h0)
      fail("bench error: the model's fog registers are not at their reset values");
    wait_checked_on(monitor.versions.size() - 1);
    drain();
    monitor.case_name = "";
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

    // reserved indices while groups are received and in flight, with fog on and every covered pixel kept
    set_state(standard_stage0(), standard_stage1(),
              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 1, FUNC_ALWAYS), F32_QUARTER, F32_MINUS_ONE, F32_ONE,
              32'h0040_80C0);
    foreach (reserved_indices[i])
      for (int broadcast = 0; broadcast < 2; broadcast++)
        if (reserved_wanted(reserved_indices[i]))
          reserved_in_traffic(reserved_indices[i], broadcast);
    drain();
    if (monitor.last_version_used != monitor.versions.size() - 1)
      fail("groups sent after the last reserved packet did not use its state");
    packet_during_expansion(0);
    packet_at_reset_end(1);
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
    short_groups(600);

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
    int reserved_cases;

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

    // reserved indices in the first cycle after reset
    reserved_cases = 0;
    foreach (reserved_indices[i])
      for (int broadcast = 0; broadcast < 2; broadcast++)
        if (reserved_wanted(reserved_indices[i])) begin
          reserved_after_reset(reserved_indices[i], broadcast);
          reserved_cases++;
        end
    if (monitor.resets_seen < 7 + reserved_cases)
      fail($sformatf("only %0d resets seen", monitor.resets_seen));
    reset_during_expansion();
    packet_during_expansion(1);
    packet_at_reset_end(0);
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

    // 12 instructions that the greedy descent cannot place and the search can
    monitor.case_name = "slot search example";
    set_state(SEARCH_EXAMPLE[0], SEARCH_EXAMPLE[1], SEARCH_EXAMPLE[2], F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    if (monitor.newest.overflow || monitor.newest.greedy || monitor.newest.length != 12)
      fail($sformatf("bench error: expected a searched 12-instruction program in %s", monitor.newest.describe()));
    push_random_groups(3, 0, 0);
    drain();
    monitor.case_name = "longest slot search";
    set_state(SEARCH_WORST[0], SEARCH_WORST[1], SEARCH_WORST[2], F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    if (monitor.newest.overflow || monitor.newest.search_steps != SEARCH_WORST_STEPS)
      fail($sformatf("bench error: expected a search of %0d steps in %s", SEARCH_WORST_STEPS,
                     monitor.newest.describe()));
    push_random_groups(3, 0, 0);
    drain();
    monitor.case_name = "";
    write_constants(0, 64);

    // The bank rows are not cleared between expansions. The first state
    // leaves entry 4 set in row 14, which only entry 14's search may read.
    // The second searches 21 steps and places entry 6 in slot 1, the slot of
    // entry 4, which entry 6 need not avoid.
    monitor.case_name = "row 14 of the previous state";
    set_state(32'h0004_0001, 32'h0021_03C5, 32'h0700_3000, F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    if (monitor.newest.overflow || monitor.newest.length != 15)
      fail($sformatf("bench error: expected 15 instructions in %s", monitor.newest.describe()));
    push_random_groups(2, 0, 0);
    set_state(32'h0105_0001, 32'h0001_0285, 32'h0700_3004, F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    if (monitor.newest.overflow || monitor.newest.length != 13 || monitor.newest.search_steps != 21)
      fail($sformatf("bench error: expected a 13-instruction search of 21 steps in %s", monitor.newest.describe()));
    push_random_groups(3, 0, 0);
    drain();
    monitor.case_name = "";

    // every listed state that the search places beyond entry 8
    run_listed_states(9);

    // back to a state that fits
    set_standard_state();
    push_random_groups(3, 0, 0);
    drain();
    $display("overflow: lengths %0d, %0d, %0d, %0d", lengths[0], lengths[1], lengths[2], lengths[3]);
  endtask


  // LISTED STATES
  // Runs every fitting state of programs.txt with at least min_length instructions, two groups each, with the
  // alpha reference changed from state to state. A misplaced slot shows only as a wrong result, never at the ports.
  task automatic run_listed_states(int min_length);
    int fd;
    int sent;
    int length;
    int overflow;
    string line;
    string word;
    logic [31:0] words [3];
    fd = $fopen("tests/cases/programs.txt", "r");
    if (fd == 0)
      fail("cannot read tests/cases/programs.txt");
    sent = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%s", word) != 1)
        continue;
      if (word == "state") begin
        if ($sscanf(line, "state %h %h %h", words[0], words[1], words[2]) != 3)
          fail({"unreadable line ", line});
      end else if (word == "end") begin
        if ($sscanf(line, "end %h %h", length, overflow) != 2)
          fail({"unreadable line ", line});
        if (overflow != 0 || length < min_length)
          continue;
        monitor.case_name = $sformatf("listed state %08h %08h %08h", words[0], words[1], words[2]);
        set_state(words[0], words[1], words[2], (sent % 2) ? F32_QUARTER : 32'h3F40_0000, F32_MINUS_ONE, F32_ONE,
                  32'h0030_6090);
        if (monitor.newest.overflow || monitor.newest.length != length)
          fail($sformatf("bench error: listed with %0d instructions, model gives %s", length,
                         monitor.newest.describe()));
        push_random_groups(2, 30, 10);
        sent++;
      end
    end
    $fclose(fd);
    drain();
    monitor.case_name = "";
    if (sent < 100)
      fail($sformatf("only %0d listed states of %0d or more instructions", sent, min_length));
    $display("listed states: %0d of %0d or more instructions", sent, min_length);
  endtask

  // EXPANSION WINDOW
  // The search state, applied while the core is idle, expands for window
  // cycles from its last word to pix_ready. Neither the start nor the length
  // of its slot search is seen at the ports, so the second packet or the reset
  // is moved one cycle at a time over the whole window and a little past it.
  // The reset state's expansion after reset is swept in the same way.
  // +greedy_window takes a state that the greedy descent places, whose
  // program is the same in every release.
  logic [31:0] search_words [3];
  logic [31:0] other_words [3];

  function automatic void choose_search_state();
    search_words = SEARCH_WORST;
    if ($test$plusargs("greedy_window")) begin
      search_words[0] = standard_stage0();
      search_words[1] = standard_stage1();
      search_words[2] = standard_control();
    end
    other_words[0] = same_ops(OP_MODULATE, ARG_TEXTURE, ARG_DIFFUSE, 0);
    other_words[1] = 32'h0;
    other_words[2] = stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 0, FUNC_ALWAYS);
  endfunction

  // Waits on falling edges, once the monitor has taken the rising edge in.
  task automatic wait_until(string what, ref int value, input int above, input int limit = 3000);
    int waited;
    waited = 0;
    while (value <= above) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("%s not seen within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_cycle(int cycle);
    while (monitor.cycle < cycle)
      @(negedge clk);
  endtask

  // Sends the search state to an idle core and gives the cycle in which its last word was taken.
  task automatic send_search_state(output int fifth);
    drain();
    @(negedge clk);
    fifth = monitor.fifth_word_cycle;
    send_state(0, search_words[0], search_words[1], search_words[2], F32_ZERO);
    wait_until("last word of the search state", monitor.fifth_word_cycle, fifth);
    fifth = monitor.fifth_word_cycle;
  endtask

  task automatic measure_window(output int window);
    int fifth;
    send_search_state(fifth);
    wait_until("pix_ready after the search state", monitor.pix_ready_rise_cycle, fifth);
    window = monitor.pix_ready_rise_cycle - fifth;
    if (monitor.newest.overflow)
      fail($sformatf("bench error: the search state is %s", monitor.newest.describe()));
    push_random_groups(3, 0, 0);
    drain();
    $display("expansion window: %0d cycles from the last word to pix_ready, %0d search steps in the model",
             window, monitor.newest.search_steps);
  endtask

  // Holds rst_n low for 8 cycles from the next rising edge and gives the cycle of its release.
  task automatic pulse_reset(output int release_cycle);
    release_cycle = monitor.reset_release_cycle;
    rst_n = 0;
    repeat (8)
      @(negedge clk);
    rst_n = 1;
    wait_until("reset release", monitor.reset_release_cycle, release_cycle);
    release_cycle = monitor.reset_release_cycle;
  endtask

  task automatic measure_settle(output int settle);
    int release_cycle;
    drain();
    @(negedge clk);
    pulse_reset(release_cycle);
    wait_until("pix_ready after reset", monitor.pix_ready_rise_cycle, release_cycle);
    settle = monitor.pix_ready_rise_cycle - release_cycle;
  endtask

  // A state packet whose header arrives during an expansion is applied only once the expansion has ended, so its
  // last word leaves cfg_out in the same cycle whenever the header arrived. The expansion is the search state's,
  // or with after_reset the reset state's.
  task automatic packet_during_expansion(bit after_reset);
    string what;
    int window;
    int origin;
    int arrival;
    int forward;
    int held_forward;
    int target;
    int arrivals_hit;
    int first_arrival;
    bit hit [int];
    choose_search_state();
    set_standard_state();
    what = after_reset ? "the reset state's" : "the search state's";
    if (after_reset)
      measure_settle(window);
    else
      measure_window(window);
    held_forward = -1;
    first_arrival = -1;
    for (int offset = 1; offset <= window + 3; offset++) begin
      monitor.case_name = $sformatf("state packet %0d cycles into %s expansion of %0d", offset, what, window);
      if (after_reset) begin
        drain();
        @(negedge clk);
        pulse_reset(origin);
      end else begin
        send_search_state(origin);
      end
      target = monitor.packets_confirmed + 1;
      wait_cycle(origin + offset - 2);
      send_state(0, other_words[0], other_words[1], other_words[2], F32_ZERO);
      wait_until("header of the second packet", monitor.header_cycle, origin);
      arrival = monitor.header_cycle - origin;
      hit[arrival] = 1;
      if (first_arrival < 0 || arrival < first_arrival)
        first_arrival = arrival;
      wait_confirmed(target + (after_reset ? 0 : 1));
      forward = monitor.fifth_forward_cycle - origin;
      // After reset nothing holds the second packet back, so it has arrived only once its last word is in.
      if (after_reset)
        arrival = monitor.fifth_word_cycle - origin;
      if (arrival <= window - 3) begin
        if (held_forward < 0)
          held_forward = forward;
        if (forward != held_forward || forward < window - 2)
          fail($sformatf("packet taken %0d cycles into the expansion, forwarded after %0d (%0d for the earliest)",
                         arrival, forward, held_forward));
      end
      push_random_groups(1, 0, 0);
      drain();
    end
    arrivals_hit = 0;
    for (int cycle = first_arrival; cycle <= window; cycle++)
      if (hit.exists(cycle))
        arrivals_hit++;
    if (arrivals_hit != window - first_arrival + 1 || held_forward < 0)
      fail($sformatf("headers arrived in %0d of the cycles from %0d to %0d of the expansion", arrivals_hit,
                     first_arrival, window));
    $display("state packet during %s expansion: %0d cycles, headers from cycle %0d, last word forwarded after %0d",
             what, window, first_arrival, held_forward);
    monitor.case_name = "";
  endtask

  // A reset during the expansion abandons it, so pix_ready rises as long after reset as with no expansion.
  task automatic reset_during_expansion();
    int window;
    int fifth;
    int settle;
    int release_cycle;
    int delay;
    choose_search_state();
    set_standard_state();
    measure_settle(settle);
    measure_window(window);
    for (int offset = 0; offset <= window + 3; offset++) begin
      monitor.case_name = $sformatf("reset %0d cycles into an expansion of %0d", offset, window);
      send_search_state(fifth);
      wait_cycle(fifth + offset);
      pulse_reset(release_cycle);
      wait_until("pix_ready after reset", monitor.pix_ready_rise_cycle, release_cycle);
      delay = monitor.pix_ready_rise_cycle - release_cycle;
      if (delay != settle)
        fail($sformatf("pix_ready rose %0d cycles after reset, %0d with no expansion running", delay, settle));
      push_random_groups(1, 0, 0);
      drain();
    end
    $display("reset during expansion: %0d offsets, pix_ready %0d cycles after reset", window + 4, settle);
    monitor.case_name = "";
  endtask

  // PACKET AT THE END OF THE RESET EXPANSION
  // Groups are offered from the first cycle after reset, and the packet's last
  // word is moved one cycle at a time from the first cycle that cfg_in allows
  // to three cycles after pix_ready rises with no packet. A packet is applied
  // with the core empty and pix_ready low, and a constant's four writes keep
  // both so, so at least APPLY_QUIET_CYCLES such cycles must lie between the
  // last word and its forward. With cfg_out free the last word leaves as
  // pix_ready rises after the apply, so the monitor pins a group taken before
  // that cycle to the reset state and a later one to the packet's state.
  localparam int APPLY_QUIET_CYCLES = 4;
  localparam int WINDOW_CONSTANT = 12;
  localparam int WINDOW_GROUPS = 4;

  function automatic void send_window_packet(bit constant);
    if (constant)
      send_constant(WINDOW_CONSTANT, stimulus::random_float(), stimulus::random_float(), stimulus::random_float(),
                    stimulus::random_float());
    else
      send_state(0, standard_stage0(), standard_stage1(),
                 stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 0, FUNC_GREATER), F32_QUARTER);
  endfunction

  task automatic packet_at_reset_end(bit constant);
    attributes_t attributes;
    string what;
    int settle;
    int release_cycle;
    int first_group;
    int fifth;
    int lead;
    int target;
    int quiet;
    int longest;
    int waited;
    int taken_before;
    int highest_lead;
    int leads_hit;
    int with_groups;
    bit hit [int];
    what = constant ? "constant" : "state";
    measure_settle(settle);
    cfg_out_ready_percent = 100;
    res_ready_percent = 100;
    pixels.valid_percent = 100;
    chain.valid_percent = 100;
    monitor.exact_versions = 1;
    highest_lead = -1000;
    with_groups = 0;

    // offset -1 queues the packet during reset
    for (int offset = -1; offset <= settle - 3; offset++) begin
      monitor.case_name = $sformatf("%s packet sent %0d cycles after reset with groups offered", what, offset);
      drain();
      @(negedge clk);
      release_cycle = monitor.reset_release_cycle;
      rst_n = 0;
      repeat (6)
        @(negedge clk);
      for (int g = 0; g < WINDOW_GROUPS; g++) begin
        stimulus::random_attributes(attributes, 0, 0);
        pixels.queue.push_group(attributes, 8'hFF);
      end
      fifth = monitor.fifth_word_cycle;
      target = monitor.packets_confirmed + 1;
      if (offset < 0)
        send_window_packet(constant);
      repeat (2)
        @(negedge clk);
      rst_n = 1;
      wait_until("reset release", monitor.reset_release_cycle, release_cycle);
      release_cycle = monitor.reset_release_cycle;
      first_group = monitor.next_group_id;
      if (offset >= 0) begin
        wait_cycle(release_cycle + offset);
        send_window_packet(constant);
      end

      wait_until("last word of the packet", monitor.fifth_word_cycle, fifth);
      fifth = monitor.fifth_word_cycle;
      lead = release_cycle + settle - fifth;
      monitor.case_name = $sformatf("%s packet with its last word %0d cycles after reset (pix_ready after %0d)",
                                    what, fifth - release_cycle, settle);
      quiet = 0;
      longest = 0;
      waited = 0;
      taken_before = 0;
      while (monitor.packets_confirmed < target) begin
        quiet = pix_ready === 1'b0 && monitor.core_empty() ? quiet + 1 : 0;
        if (quiet > longest)
          longest = quiet;
        taken_before = monitor.next_group_id - first_group;
        @(negedge clk);
        waited++;
        if (waited > 1000)
          fail("packet not forwarded within 1000 cycles of its last word");
      end
      if (longest < APPLY_QUIET_CYCLES)
        fail({$sformatf("last word taken at cycle %0d and forwarded at %0d, ", fifth, monitor.fifth_forward_cycle),
              $sformatf("with at most %0d cycles of pix_ready low and no group in the core between", longest)});
      if (taken_before > 0)
        with_groups++;
      hit[lead] = 1;
      if (lead > highest_lead)
        highest_lead = lead;
      drain();
      if (monitor.last_version_used != monitor.versions.size() - 1)
        fail("no group taken after the packet ran on its state");
    end
    monitor.exact_versions = 0;

    leads_hit = 0;
    for (int cycle = -3; cycle <= highest_lead; cycle++)
      if (hit.exists(cycle))
        leads_hit++;
    if (leads_hit != highest_lead + 4 || with_groups == 0)
      fail($sformatf("last words taken in %0d of the cycles from %0d before to 3 after pix_ready, %0d with groups",
                     leads_hit, highest_lead, with_groups));

    // the constant as written
    if (constant) begin
      monitor.case_name = "constant written at the end of the reset expansion";
      set_state(same_ops(OP_MODULATE, ARG_TEXTURE, ARG_CONSTANT, 0, WINDOW_CONSTANT), 32'h0,
                stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 1, 0, FUNC_ALWAYS), F32_ZERO, F32_ZERO, F32_ZERO,
                32'h0);
      push_random_groups(2, 0, 0);
      drain();
    end
    $display("%s packet at the end of the reset expansion: last words %0d to -3 cycles before pix_ready, %0d %s",
             what, highest_lead, with_groups, "of them with a group taken first");
    monitor.case_name = "";
  endtask

  // SHORT GROUPS
  // A group that ends in its first beat is the only one after which the next
  // start can come in the following cycle.
  int short_lengths [10] = '{8, 8, 7, 7, 5, 4, 1, 4, 3, 8};
  localparam int SHORT_ROUNDS = 8;

  function automatic void push_short_group(int beats);
    attributes_t attributes;
    logic [255:0] data;
    stimulus::random_attributes(attributes, 0, 0);
    for (int k = 0; k < beats; k++) begin
      for (int p = 0; p < 8; p++)
        data[32 * p +: 32] = attributes[p][k];
      pixels.queue.push(k == 0, k == beats - 1, 8'hFF, data);
    end
  endfunction

  task automatic expect_groups(string what, int count, int accepted, int checked);
    if (monitor.groups_accepted != accepted + count || monitor.groups_checked != checked + count)
      fail($sformatf("%s: %0d groups sent, %0d accepted and %0d results checked", what, count,
                     monitor.groups_accepted - accepted, monitor.groups_checked - checked));
  endtask

  task automatic short_groups(int random_count);
    int accepted;
    int checked;
    int early;
    int pixels_before;
    pixels.valid_percent = 100;
    res_ready_percent = 100;
    monitor.case_name = "short groups on the reset state";
    set_state(32'h0011_0011, 32'h0, 32'h0700_3210, F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    pixels_before = monitor.early_pixels_checked;

    // the same sequence from an empty core, started one cycle later each time
    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      accepted = monitor.groups_accepted;
      checked = monitor.groups_checked;
      step(round);
      foreach (short_lengths[i])
        push_short_group(short_lengths[i]);
      drain(2000);
      expect_groups($sformatf("round %0d", round), $size(short_lengths), accepted, checked);
    end

    // random lengths, a third of them short
    accepted = monitor.groups_accepted;
    checked = monitor.groups_checked;
    early = 0;
    for (int i = 0; i < random_count; i++)
      if ($urandom_range(2) == 0) begin
        push_short_group($urandom_range(1, 7));
        early++;
      end else begin
        push_short_group(8);
      end
    drain();
    expect_groups("random lengths", random_count, accepted, checked);
    if (monitor.early_pixels_checked == pixels_before)
      fail("no pixel of a short group was judged");
    $display("short groups: %0d rounds of %0d, then %0d random with %0d short, %0d pixels of short groups judged",
             SHORT_ROUNDS, $size(short_lengths), random_count, early, monitor.early_pixels_checked - pixels_before);
    monitor.case_name = "";
  endtask

  // SCAN SHIFT
  // A shift loads registers behind open clock gates, so nothing is judged from
  // its start to the next reset. Gate-level runs hold scan_en low, and the case
  // then sees idle cycles.
  task automatic scan_shift();
    int checked;
    monitor.case_name = "scan shift with groups in flight";
    set_state(SEARCH_EXAMPLE[0], SEARCH_EXAMPLE[1], SEARCH_EXAMPLE[2], F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    if (monitor.newest.overflow || monitor.newest.length != 12)
      fail($sformatf("bench error: expected a 12-instruction program in %s", monitor.newest.describe()));
    res_ready_percent = 50;
    push_random_groups(10, 0, 0);
    while (pixels.queue.size() > 0)
      step(1);
    step(40);

    @(negedge clk);
    $display("scan shift from cycle %0d, %0d groups outstanding", monitor.cycle + 1, monitor.expected.size());
    monitor.ignore_outputs = 1;
    scan_en = 1;
    repeat (100)
      @(negedge clk);
    scan_en = 0;
    rst_n = 0;
    repeat (4)
      @(negedge clk);
    rst_n = 1;
    res_ready_percent = 100;

    // normal traffic after the reset
    monitor.case_name = "traffic after a scan shift and reset";
    checked = monitor.groups_checked;
    push_random_groups(3, 0, 0);
    set_state(SEARCH_EXAMPLE[0], SEARCH_EXAMPLE[1], SEARCH_EXAMPLE[2], F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
    push_random_groups(3, 0, 0);
    drain();
    if (monitor.groups_checked != checked + 6)
      fail($sformatf("%0d groups checked after the reset, expected 6", monitor.groups_checked - checked));
    monitor.case_name = "";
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
        // the release 2.0 cases alone, outside the runs that hold them
        "clamp": begin
          clamp_literals();
          clamp_cases();
        end
        "clamp_formats": begin
          write_constants(0, 4);
          format_literals();
          product_cancellation();
        end
        "search": begin
          set_state(SEARCH_EXAMPLE[0], SEARCH_EXAMPLE[1], SEARCH_EXAMPLE[2], F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
          push_random_groups(3, 0, 0);
          set_state(SEARCH_WORST[0], SEARCH_WORST[1], SEARCH_WORST[2], F32_ZERO, F32_ZERO, F32_ZERO, 32'h0);
          push_random_groups(3, 0, 0);
        end
        "packet_window": packet_during_expansion(0);
        "reset_window": begin
          reset_during_expansion();
          packet_during_expansion(1);
        end
        // the cases of the reset state's last cycles, short groups and scan shift alone
        "state_at_reset_end": packet_at_reset_end(0);
        "constant_at_reset_end": packet_at_reset_end(1);
        "short_groups": short_groups(600);
        "scan_shift": scan_shift();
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
