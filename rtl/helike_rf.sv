// Register file: four banks, each of two macros (lanes 0 to 3 and lanes 4 to 7).
module helike_rf (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // READ, CYCLE 1
  input  logic [3:0]            read_enable,
  input  logic [3:0][7:0]       read_row,

  // WRITE-BACK, CYCLE 9
  input  logic                  write_enable,
  input  logic [1:0]            write_bank,
  input  logic [7:0]            write_row,
  input  logic [7:0][31:0]      write_data,

  // CAPTURED READ DATA, CYCLE 3
  output logic [7:0][127:0]     lane_data      // lane l, bank k in [32k+31:32k]
);

  logic [3:0]            bank_write;
  logic [3:0]            bank_enable;
  logic [3:0][7:0]       bank_address;
  logic [3:0][1:0][127:0] macro_data;
  logic [3:0][1:0][127:0] captured;

  // PORT SHARING
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_write[k] = write_enable && write_bank == 2'(k);
      bank_enable[k] = read_enable[k] | bank_write[k];
      bank_address[k] = bank_write[k] ? write_row : read_row[k];
    end
  end

  // MACROS
  helike_sram_rf u_bank0_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({write_data[3], write_data[2], write_data[1], write_data[0]}),
    .read_data  (macro_data[0][0])
  );

  helike_sram_rf u_bank0_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({write_data[7], write_data[6], write_data[5], write_data[4]}),
    .read_data  (macro_data[0][1])
  );

  helike_sram_rf u_bank1_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({write_data[3], write_data[2], write_data[1], write_data[0]}),
    .read_data  (macro_data[1][0])
  );

  helike_sram_rf u_bank1_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({write_data[7], write_data[6], write_data[5], write_data[4]}),
    .read_data  (macro_data[1][1])
  );

  helike_sram_rf u_bank2_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data ({write_data[3], write_data[2], write_data[1], write_data[0]}),
    .read_data  (macro_data[2][0])
  );

  helike_sram_rf u_bank2_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data ({write_data[7], write_data[6], write_data[5], write_data[4]}),
    .read_data  (macro_data[2][1])
  );

  helike_sram_rf u_bank3_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data ({write_data[3], write_data[2], write_data[1], write_data[0]}),
    .read_data  (macro_data[3][0])
  );

  helike_sram_rf u_bank3_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data ({write_data[7], write_data[6], write_data[5], write_data[4]}),
    .read_data  (macro_data[3][1])
  );

  // READ CAPTURE
  // A macro's read data change only on a read, so each bank's capture is clocked only in the cycle after
  // its bank was read. It then holds what the ungated register would hold from the bank's first read on.
  logic [3:0] read_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= '0;
    end else begin
      read_taken <= read_enable;
    end
  end

  // One gate for each bank in each half, since the A and B macros stand in opposite halves.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic capture_clk;

      helike_clock_gate u_gate (
        .clock       (clk),
        .enable      (read_taken[k]),
        .test_enable (scan_en),
        .gated_clock (capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        captured[k][h] <= macro_data[k][h];
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 4; k++) begin
        lane_data[l][32*k +: 32] = captured[k][l / 4][32*(l % 4) +: 32];
      end
    end
  end

  // ASSERTIONS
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

  // The slot rule keeps a bank's read and its write-back in different cycles.
  assert property (@(posedge clk) disable iff (checks_off)
    (read_enable & bank_write) == 4'd0);

endmodule
