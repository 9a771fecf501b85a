// Integration smoke test of helike_sc at its ports.
module smoke_tb;

  localparam real PERIOD_NS = 0.851;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic         pix_first = 1'b0;
  logic         pix_last = 1'b0;
  logic [7:0]   pix_mask = '0;
  logic [255:0] pix_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_last;
  logic [7:0]   res_kill;
  logic [255:0] res_data;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic         cfg_in_first = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic         cfg_out_first;
  logic [31:0]  cfg_out_data;
  logic [15:0]  scan_out;

  helike_sc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_id        (3'd2),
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
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0 * 1ns) clk = ~clk;

  // ---------------------------------------------------------------------------
  // REFERENCE ARITHMETIC
  // ---------------------------------------------------------------------------

  // Round a non-negative double to the nearest FP32 value, ties to even. Inputs here are normal.
  function automatic real round_fp32(input real value);
    logic [63:0] bits;
    logic [52:0] mantissa;
    logic [28:0] dropped;
    logic [52:0] kept;
    if (value == 0.0) begin
      return 0.0;
    end
    bits = $realtobits(value);
    mantissa = {1'b1, bits[51:0]};
    dropped = mantissa[28:0];
    kept = {mantissa[52:29], 29'd0};
    if (dropped > 29'h1000_0000 || (dropped == 29'h1000_0000 && mantissa[29])) begin
      kept = kept + (53'd1 << 29);
    end
    if (kept[52:29] == 24'd0) begin
      return $bitstoreal({bits[63:52] + 12'd1, 52'd0});
    end
    return $bitstoreal({bits[63:52], kept[51:0]});
  endfunction

  function automatic real unorm(input logic [7:0] n);
    return round_fp32(real'(n) / 255.0);
  endfunction

  function automatic logic [7:0] pack_unorm(input real value);
    real    scaled;
    longint whole;
    real    fraction;
    if (value <= 0.0) begin
      return 8'd0;
    end
    if (value >= 1.0) begin
      return 8'd255;
    end
    scaled = value * 255.0;
    whole = longint'($floor(scaled));
    fraction = scaled - real'(whole);
    if (fraction > 0.5 || (fraction == 0.5 && whole[0])) begin
      whole = whole + 1;
    end
    return 8'(whole);
  endfunction

  // ---------------------------------------------------------------------------
  // EXPECTED RESULTS
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    logic [7:0]   kill;
  } result_t;

  result_t expected [$];
  int      errors = 0;
  int      groups_out = 0;
  longint  cycle = 0;
  longint  window_start = 0;
  longint  window_end = 0;
  int      window_first = 0;
  int      window_last = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Every beat is single for RGBA8, so each transfer is one whole group.
  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      result_t want;
      if (expected.size() == 0) begin
        $error("result with no group outstanding");
        errors++;
      end else begin
        want = expected.pop_front();
        if (res_kill !== want.kill || res_data !== want.data || res_last !== 1'b1) begin
          if (errors < 10) begin
            $error("group %0d: kill %h data %h last %b, expected kill %h data %h",
                   groups_out, res_kill, res_data, res_last, want.kill, want.data);
          end
          errors++;
        end
      end
      groups_out++;
      if (groups_out == window_first) begin
        window_start = cycle;
      end
      if (groups_out == window_last) begin
        window_end = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DRIVERS
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge, and ready is looked at there too, so the test never races the
  // design at the rising edge.
  task send_word(input logic first, input logic [31:0] word);
    cfg_in_valid = 1'b1;
    cfg_in_first = first;
    cfg_in_data = word;
    while (!cfg_in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cfg_in_valid = 1'b0;
  endtask

  task send_packet(input logic [31:0] header, input logic [31:0] word0, input logic [31:0] word1,
                             input logic [31:0] word2, input logic [31:0] word3);
    send_word(1'b1, header);
    send_word(1'b0, word0);
    send_word(1'b0, word1);
    send_word(1'b0, word2);
    send_word(1'b0, word3);
  endtask

  task send_beat(input logic first, input logic last, input logic [7:0] mask, input logic [255:0] data);
    pix_valid = 1'b1;
    pix_first = first;
    pix_last = last;
    pix_mask = mask;
    pix_data = data;
    while (!pix_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    pix_valid = 1'b0;
  endtask

  // One group of random attributes and the result it must give.
  task send_group(input bit workload);
    logic [7:0][255:0] attribute;
    logic [7:0]        mask;
    result_t           want;
    mask = 8'($urandom);
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < 8; w++) begin
        attribute[k][32*w +: 32] = $urandom;
      end
    end
    for (int p = 0; p < 8; p++) begin
      logic [31:0] texture0;
      logic [31:0] diffuse;
      logic [31:0] texture1;
      logic [31:0] color;
      logic        alpha_fail;
      real         product;
      texture0 = attribute[0][32*p +: 32];
      diffuse = attribute[1][32*p +: 32];
      texture1 = attribute[2][32*p +: 32];
      alpha_fail = 1'b0;
      if (workload) begin
        for (int c = 0; c < 4; c++) begin
          product = round_fp32(unorm(texture1[8*c +: 8]) * round_fp32(unorm(texture0[8*c +: 8]) * unorm(diffuse[8*c +: 8])));
          color[8*c +: 8] = pack_unorm(product);
          if (c == 3) begin
            alpha_fail = !(product > 0.0);
          end
        end
      end else begin
        color = diffuse;
      end
      want.kill[p] = !mask[p] || alpha_fail;
      want.data[32*p +: 32] = want.kill[p] ? 32'd0 : color;
    end
    expected.push_back(want);
    for (int k = 0; k < 8; k++) begin
      send_beat(k == 0, k == 7, mask, attribute[k]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // FORWARDED WORDS
  // ---------------------------------------------------------------------------

  int words_forwarded = 0;

  always @(posedge clk) begin
    if (rst_n && cfg_out_valid && cfg_out_ready) begin
      words_forwarded++;
    end
  end

  // ---------------------------------------------------------------------------
  // RUNS
  // ---------------------------------------------------------------------------

  string test;
  int    groups;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "reset_state";
    end
    if (!$value$plusargs("groups=%d", groups)) begin
      groups = 300;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    if (test == "reset_state") begin
      // Back-pressure on the result port while groups stream in.
      fork
        begin
          for (int i = 0; i < groups; i++) begin
            send_group(1'b0);
          end
        end
        begin
          while (groups_out < groups) begin
            @(negedge clk);
            res_ready = ($urandom % 4) != 0;
          end
        end
      join
    end else if (test == "workload") begin
      // Two modulate stages, linear fog with f = 1 and a black fog color, alpha test GREATER 0.
      send_packet(32'h1100_0000, 32'h0042_0042, 32'h0082_0082, 32'h0410_3210, 32'h0000_0000);
      send_packet(32'h1101_0000, 32'h0000_0000, 32'h3F80_0000, 32'h0000_0000, 32'h0000_0000);
      // A constant that the program does not read, to take the constant write path once.
      send_packet(32'h1205_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h3F00_0000, 32'h3F80_0000);
      // A packet is applied once its last word has left, so groups sent after that see the new state.
      while (words_forwarded != 15) begin
        @(negedge clk);
      end
      window_first = groups / 6;
      window_last = groups - groups / 6;
      for (int i = 0; i < groups; i++) begin
        send_group(1'b1);
      end
    end else begin
      $fatal(1, "unknown test %s", test);
    end

    while (groups_out < groups) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (test == "workload") begin
      real rate;
      if (words_forwarded != 15) begin
        $error("%0d configuration words forwarded, expected 15", words_forwarded);
        errors++;
      end
      rate = 100.0 * 12.0 * real'(window_last - window_first) / real'(window_end - window_start);
      $display("issue rate %.3f instructions per cycle, pixel rate %.1f%% of 8 pixels per 12 cycles",
               12.0 * real'(window_last - window_first) / real'(window_end - window_start), rate);
      if (rate < 95.0) begin
        $error("pixel rate below 95%%");
        errors++;
      end
    end
    if (expected.size() != 0 || errors != 0) begin
      $display("SMOKE FAIL %s: %0d errors, %0d groups missing", test, errors, expected.size());
      $fatal(1);
    end
    $display("SMOKE PASS %s: %0d groups", test, groups_out);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2ms);
    $fatal(1, "SMOKE FAIL: watchdog");
  end

endmodule
