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
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

  // Constants are written only while the core is idle. The check waits for a known reset.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(read_enable && write_enable));

endmodule
