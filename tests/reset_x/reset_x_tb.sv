// Four-state reset test: every control output of helike_sc is known once the internal reset ends.
module reset_x_tb;

  localparam real PERIOD_NS = 0.851;
  localparam int  HOLD_CYCLES = 10;        // rst_n low
  localparam int  ENTRY_CYCLES = 4;        // pin register and tree, before the units are reset
  localparam int  RELEASE_CYCLES = 3;      // units stay in reset after the pin rises
  localparam int  CHECK_CYCLES = 200;      // after the internal reset ends
  localparam int  CONTROLS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pix_valid = 1'b1;
  logic         pix_ready;
  logic         pix_first = 1'b1;
  logic         pix_last = 1'b0;
  logic [7:0]   pix_mask = 8'hff;
  logic [255:0] pix_data;
  logic         res_valid;
  logic         res_last;
  logic [7:0]   res_kill;
  logic [255:0] res_data;
  logic         cfg_in_valid = 1'b1;
  logic         cfg_in_ready;
  logic         cfg_in_first = 1'b1;
  logic [31:0]  cfg_in_data;
  logic         cfg_out_valid;
  logic         cfg_out_first;
  logic [31:0]  cfg_out_data;
  logic [15:0]  scan_out;

  helike_sc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_id        (3'd5),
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
    .scan_in       (16'h5a5a),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0 * 1ns) clk = ~clk;

  // ---------------------------------------------------------------------------
  // TRAFFIC
  // ---------------------------------------------------------------------------

  // A packet for instance 2 (kind 0, forwarded only) and one pixel group wait at the inputs from time zero,
  // so each is taken in the first cycle its ready is high.
  localparam logic [31:0] PACKET [5] = '{32'h4000_0000, 32'h1111_2222, 32'h3333_4444, 32'h5555_6666,
                                         32'h7777_8888};

  int cfg_word = 0;
  int pix_beat = 0;

  assign cfg_in_data = PACKET[cfg_word < 5 ? cfg_word : 4];
  assign pix_data = {32{pix_beat[2:0] + 8'h31}};

  always @(posedge clk) begin
    if (cfg_in_valid && cfg_in_ready) begin
      cfg_word <= cfg_word + 1;
      cfg_in_first <= 1'b0;
      cfg_in_valid <= cfg_word < 4;
    end
    if (pix_valid && pix_ready) begin
      pix_beat <= pix_beat + 1;
      pix_first <= 1'b0;
      pix_last <= pix_beat == 6;
      pix_valid <= pix_beat < 7;
    end
  end

  // ---------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------

  string control_name [CONTROLS] = '{"pix_ready", "res_valid", "res_last", "res_kill", "cfg_in_ready",
                                     "cfg_out_valid", "cfg_out_first", "scan_out"};
  logic  control_unknown [CONTROLS];
  int    first_unknown [CONTROLS];
  int    unknown_cycles [CONTROLS];

  int passed = 0;
  int failed = 0;

  function automatic void report(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endfunction

  always_comb begin
    control_unknown[0] = $isunknown(pix_ready);
    control_unknown[1] = $isunknown(res_valid);
    control_unknown[2] = $isunknown(res_last);
    control_unknown[3] = $isunknown(res_kill);
    control_unknown[4] = $isunknown(cfg_in_ready);
    control_unknown[5] = $isunknown(cfg_out_valid);
    control_unknown[6] = $isunknown(cfg_out_first);
    control_unknown[7] = $isunknown(scan_out);
  end

  // res_data and cfg_out_data have no reset and may be unknown while their valid is low. They are
  // checked only in the cycles where the valid is high.
  int    result_beats = 0;
  int    result_data_unknown = 0;
  int    forwarded_words = 0;
  int    forwarded_wrong = 0;
  string forward_detail = "";

  initial begin
    automatic bit started_unknown;
    automatic bit reset_low = 1'b1;
    automatic string reset_detail = "";

    foreach (first_unknown[i]) begin
      first_unknown[i] = -1;
      unknown_cycles[i] = 0;
    end

    // START AND RESET
    @(negedge clk);
    started_unknown = $isunknown(cfg_in_ready) && $isunknown(res_valid);
    for (int cycle = 1; cycle < HOLD_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= ENTRY_CYCLES && {pix_ready, res_valid, cfg_in_ready, cfg_out_valid} !== 4'b0) begin
        reset_low = 1'b0;
        reset_detail = $sformatf("cycle %0d of reset: pix_ready %b res_valid %b cfg_in_ready %b cfg_out_valid %b",
                                 cycle, pix_ready, res_valid, cfg_in_ready, cfg_out_valid);
      end
    end
    rst_n = 1'b1;
    for (int cycle = 0; cycle < RELEASE_CYCLES; cycle++) begin
      @(negedge clk);
      if ({pix_ready, res_valid, cfg_in_ready, cfg_out_valid} !== 4'b0) begin
        reset_low = 1'b0;
        reset_detail = $sformatf("cycle %0d after release: pix_ready %b res_valid %b cfg_in_ready %b cfg_out_valid %b",
                                 cycle, pix_ready, res_valid, cfg_in_ready, cfg_out_valid);
      end
    end

    // AFTER RESET
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CONTROLS; k++) begin
        if (control_unknown[k] && first_unknown[k] < 0) begin
          first_unknown[k] = cycle;
        end
        unknown_cycles[k] += control_unknown[k];
      end
      if (res_valid === 1'b1) begin
        result_beats++;
        result_data_unknown += $isunknown(res_data);
      end
      if (cfg_out_valid === 1'b1) begin
        if (forwarded_words >= 5 || cfg_out_data !== PACKET[forwarded_words]
            || cfg_out_first !== (forwarded_words == 0)) begin
          forwarded_wrong++;
          forward_detail = $sformatf("word %0d is %h first %b", forwarded_words, cfg_out_data, cfg_out_first);
        end
        forwarded_words++;
      end
    end

    // SUMMARY
    report("flops start unknown", started_unknown, started_unknown ? "cfg_in_ready and res_valid unknown at the first edge"
           : "cfg_in_ready or res_valid known before the reset reached them");
    report("handshakes low in reset", reset_low, reset_low ? "pix_ready, res_valid, cfg_in_ready, cfg_out_valid low"
           : reset_detail);
    for (int k = 0; k < CONTROLS; k++) begin
      report({control_name[k], " known after reset"}, first_unknown[k] < 0,
             first_unknown[k] < 0 ? $sformatf("known in all %0d cycles", CHECK_CYCLES)
             : $sformatf("unknown from cycle %0d after the internal reset ended, in %0d of %0d cycles",
                         first_unknown[k], unknown_cycles[k], CHECK_CYCLES));
    end
    report("packet forwarded", forwarded_words == 5 && forwarded_wrong == 0,
           $sformatf("%0d of 5 words forwarded, %0d wrong%s", forwarded_words, forwarded_wrong,
                     forwarded_wrong != 0 ? {", ", forward_detail} : ""));
    report("result data known while valid", result_beats > 0 && result_data_unknown == 0,
           $sformatf("result beats %0d, with unknown data %0d", result_beats, result_data_unknown));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset_x: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
