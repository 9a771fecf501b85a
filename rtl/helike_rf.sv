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
  always_ff @(posedge clk) begin
    captured <= macro_data;
  end

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      for (int k = 0; k < 4; k++) begin
        lane_data[l][32*k +: 32] = captured[k][l / 4][32*(l % 4) +: 32];
      end
    end
  end

  // ASSERTIONS
  // The slot rule keeps a bank's read and its write-back in different cycles. The check waits for
  // a known reset, since the reset flops power up unknown.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (read_enable & bank_write) == 4'd0);

endmodule
