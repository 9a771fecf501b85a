// Scan shift test of the stitched helike_sc netlist: every chain returns its own pattern after its length.
module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  SHIFTS = 2 * MAX_LENGTH + 16;   // fill, then flush every chain

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  helike_sc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .cfg_id        (3'd0),
    .pix_valid     (1'b0),
    .pix_ready     (),
    .pix_first     (1'b0),
    .pix_last      (1'b0),
    .pix_mask      (8'd0),
    .pix_data      (256'd0),
    .res_valid     (),
    .res_ready     (1'b1),
    .res_last      (),
    .res_kill      (),
    .res_data      (),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (),
    .cfg_in_first  (1'b0),
    .cfg_in_data   (32'd0),
    .cfg_out_valid (),
    .cfg_out_ready (1'b1),
    .cfg_out_first (),
    .cfg_out_data  (),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD_NS / 2.0 * 1ns) clk = ~clk;

  // ---------------------------------------------------------------------------
  // PATTERNS
  // ---------------------------------------------------------------------------

  // Each chain has its own xorshift generator and seed, so no two chains carry the same bits.
  bit pattern [CHAINS][SHIFTS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      automatic logic [31:0] state = 32'h9e37_79b9 * (k + 1) ^ 32'h5bd1_e995;
      for (int t = 0; t < SHIFTS; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][t] = state[31];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SHIFT AND COMPARE
  // ---------------------------------------------------------------------------

  // A bit driven at one falling edge enters the chain at the next rising edge and is seen at scan_out
  // exactly CHAIN_LENGTH falling edges later.
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];

  int passed = 0;
  int failed = 0;

  initial begin
    foreach (mismatches[k]) begin
      mismatches[k] = 0;
      unknowns[k] = 0;
      first_mismatch[k] = -1;
    end

    #0;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k][0];
    end
    for (int t = 1; t < SHIFTS; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= CHAIN_LENGTH[k]) begin
          if (scan_out[k] !== (pattern[k][t - CHAIN_LENGTH[k]] ^ CHAIN_INVERTS[k])) begin
            mismatches[k]++;
            unknowns[k] += $isunknown(scan_out[k]);
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = t;
            end
          end
        end
        scan_in[k] = pattern[k][t];
      end
    end

    // SUMMARY
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0) begin
        passed++;
        $display("PASS chain %0d: %0d bits back after %0d shifts, %0s", k, SHIFTS - CHAIN_LENGTH[k],
                 CHAIN_LENGTH[k], CHAIN_INVERTS[k] ? "inverted" : "not inverted");
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d of %0d bits wrong (%0d unknown), first at shift %0d", k, mismatches[k],
                 SHIFTS - CHAIN_LENGTH[k], unknowns[k], first_mismatch[k]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
