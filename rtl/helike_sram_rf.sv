// Register-file bank macro, 256 rows of 128 bits, one port.
module helike_sram_rf (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Enables stay off during scan shift so that shifted patterns never touch the array.
  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
