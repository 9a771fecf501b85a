// Constant memory: 64 vec4 constants, one word read per cycle for all lanes.
module helike_cst (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // READ, CYCLE 1
  input  logic        read_enable,
  input  logic [7:0]  read_row,

  // WRITE FROM THE DECODER
  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [31:0] write_data,

  // CAPTURED READ DATA, CYCLE 3
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  helike_sram_cst u_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (read_enable | write_enable),
    .write      (write_enable),
    .address    (write_enable ? write_row : read_row),
    .write_data (write_data),
    .read_data  (macro_data)
  );

  // READ CAPTURE
  // The macro's read data change only on a read, so the capture is clocked only in the cycle after one.
  logic read_taken;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read_enable;
    end
  end

  helike_clock_gate u_gate (
    .clock       (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clock (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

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

  // Constants are written only while the core is idle.
  assert property (@(posedge clk) disable iff (checks_off)
    !(read_enable && write_enable));

endmodule
