`timescale 1ns / 100fs

// Idle run of the routed netlist: reset, the workload's state over the chain, then a window with no pixels.
module idle_tb;
  import helike_model_pkg::*;
  import helike_bench_pkg::*;

  localparam logic [2:0] INSTANCE = 3'd5;
  localparam int KIND_STATE = 1;
  localparam int FUNC_GREATER = 4;

  localparam logic [31:0] F32_QUARTER = 32'h3E80_0000;
  localparam logic [31:0] F32_ONE = 32'h3F80_0000;
  localparam logic [31:0] F32_MINUS_ONE = 32'hBF80_0000;

  localparam int RESET_CYCLES = 10;
  localparam int READY_LIMIT = 600;        // reset state expansion is at most 240 cycles
  localparam int APPLY_LIMIT = 2000;
  localparam int SETTLE_CYCLES = 20;

  int window_cycles = 2000;

  // CLOCK AND PORTS
  // The period is the speed grade's, which the run must give (+period_ns), so that the activity matches the
  // constraints that the power run reads.
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
      $fatal(1, "idle_tb: +period_ns must give the clock period in ns");
    $display("FIGURE period_ns %0.3f", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic         pix_first = 1'b0;
  logic         pix_last = 1'b0;
  logic [7:0]   pix_mask = 8'h00;
  logic [255:0] pix_data = '0;
  logic         res_valid;
  logic         res_last;
  logic [7:0]   res_kill;
  logic [255:0] res_data;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic         cfg_in_first = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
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
    .res_ready     (1'b1),
    .res_last      (res_last),
    .res_kill      (res_kill),
    .res_data      (res_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b1),
    .cfg_out_first (cfg_out_first),
    .cfg_out_data  (cfg_out_data),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  // FORWARDED WORDS AND RESULTS
  // Inputs are driven and outputs sampled at the falling edge, where the netlist's flops are settled. A valid
  // seen there is a transfer at the next rising edge, since both readies on the east and north are held high.
  word_t sent [$];
  word_t forwarded [$];
  int results = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (cfg_out_valid === 1'b1)
      forwarded.push_back('{first: cfg_out_first, data: cfg_out_data});
    if (res_valid !== 1'b0)
      results++;
  end

  // The word is taken at the next rising edge when cfg_in_ready, which comes from a flop, is high now.
  task automatic send_word(logic first, logic [31:0] data);
    @(negedge clk);
    cfg_in_valid <= 1'b1;
    cfg_in_first <= first;
    cfg_in_data <= data;
    while (cfg_in_ready !== 1'b1)
      @(negedge clk);
    sent.push_back('{first: first, data: data});
  endtask

  // STANDARD STATE
  // The words of set_standard_state in tb/helike_tb.sv
  function automatic logic [31:0] state_header(int group);
    return stimulus::header(INSTANCE, 0, KIND_STATE, group);
  endfunction

  task automatic send_standard_state();
    send_word(1, state_header(0));
    send_word(0, stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_DIFFUSE, 0, OP_MODULATE, ARG_TEXTURE,
                                      ARG_DIFFUSE, 0, 0));
    send_word(0, stimulus::stage_word(OP_MODULATE, ARG_TEXTURE, ARG_CURRENT, 0, OP_MODULATE, ARG_TEXTURE,
                                      ARG_CURRENT, 0, 0));
    send_word(0, stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 1, FUNC_GREATER));
    send_word(0, F32_QUARTER);
    send_word(1, state_header(1));
    send_word(0, F32_MINUS_ONE);
    send_word(0, F32_ONE);
    send_word(0, 32'h0040_80C0);
    send_word(0, 32'h0);
    @(negedge clk);
    cfg_in_valid <= 1'b0;
  endtask

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", name, cycle);
      $error("%s", name);
    end
  endfunction

  function automatic bit forwarded_as_sent();
    if (sent.size() != 10 || forwarded.size() != sent.size())
      return 0;
    foreach (sent[i])
      if (forwarded[i] !== sent[i])
        return 0;
    return 1;
  endfunction

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // WATCHDOG
  // A ready that never rises would otherwise hold a wait below for ever.
  initial begin
    repeat (RESET_CYCLES + READY_LIMIT + APPLY_LIMIT + 200) @(negedge clk);
    repeat (window_cycles) @(negedge clk);
    check(0, "run ended within its cycle budget");
    finish_run();
  end

  // SEQUENCE
  int waited;
  bit ready_fell;
  bit window_ready;
  int window_forwards;
  string vcd;
  string fault;
  real window_start_ns;

  initial begin
    void'($value$plusargs("window_cycles=%d", window_cycles));
    if (!$value$plusargs("vcd=%s", vcd))
      vcd = "idle.vcd";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";

    // Reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    waited = 0;
    while (pix_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    check(pix_ready === 1'b1 && cfg_in_ready === 1'b1, "ready after reset");
    if (failed != 0)
      finish_run();

    // Outputs are not defined before the reset reaches them.
    results = 0;
    forwarded.delete();

    // Configuration
    ready_fell = 0;
    fork
      send_standard_state();
      while (sent.size() < 10) begin
        @(negedge clk);
        if (pix_ready !== 1'b1)
          ready_fell = 1;
      end
    join
    waited = 0;
    while (!(forwarded.size() >= 10 && pix_ready === 1'b1) && waited < APPLY_LIMIT) begin
      @(negedge clk);
      if (pix_ready !== 1'b1)
        ready_fell = 1;
      waited++;
    end
    check(forwarded_as_sent(), "both state packets forwarded unchanged");
    check(ready_fell && pix_ready === 1'b1, "pix_ready fell for the new state and rose again");
    check(results == 0, "no result between reset and the window");
    repeat (SETTLE_CYCLES) @(negedge clk);

    // Window, from a falling edge to the falling edge window_cycles later
    @(negedge clk);
    window_start_ns = $realtime;
    results = 0;
    window_forwards = forwarded.size();
    window_ready = 1;
    $dumpfile(vcd);
    $dumpvars(2, dut);
    if (fault == "pixel")
      fork
        send_one_group();
      join_none
    repeat (window_cycles) begin
      @(negedge clk);
      if (pix_ready !== 1'b1)
        window_ready = 0;
    end
    $dumpflush;
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    $display("FIGURE window_cycles %0d", window_cycles);
    check(results == 0, "no result left during the window");
    check(forwarded.size() == window_forwards, "no word forwarded during the window");
    check(window_ready, "pix_ready high through the window");
    finish_run();
  end

  // One group inside the window, which the checks above must catch
  task automatic send_one_group();
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge clk);
      pix_valid <= 1'b1;
      pix_first <= beat == 0;
      pix_last <= beat == 7;
      pix_mask <= 8'hFF;
      pix_data <= {8{F32_ONE}};
      while (pix_ready !== 1'b1)
        @(negedge clk);
    end
    @(negedge clk);
    pix_valid <= 1'b0;
  endtask

endmodule
