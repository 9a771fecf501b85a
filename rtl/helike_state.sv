// State registers written by configuration packets, with the fog color in FP32.
module helike_state
  import helike_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          write,
  input  logic [1:0]    index,
  input  logic [127:0]  data,
  output logic [31:0]   stage0,
  output logic [31:0]   stage1,
  output logic [31:0]   control,
  output logic [31:0]   alpha_ref,
  output logic [31:0]   fog_scale,
  output logic [31:0]   fog_offset,
  output logic [31:0]   fog_red,
  output logic [31:0]   fog_green,
  output logic [31:0]   fog_blue
);

  logic        gated_clk;
  logic [23:0] fog_color;       // alpha byte unused

  // CLOCK GATE
  // The gate also opens during reset so that the synchronous reset values load.
  helike_clock_gate u_gate (
    .clock       (clk),
    .enable      (write | reset),
    .test_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // GROUP 0
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage0 <= RESET_STAGE0;
      stage1 <= RESET_STAGE1;
      control <= RESET_CONTROL;
      alpha_ref <= '0;
    end else if (write && index == 2'd0) begin
      stage0 <= data[31:0];
      stage1 <= data[63:32];
      control <= data[95:64];
      alpha_ref <= data[127:96];
    end
  end

  // GROUP 1
  // Register 7 and the fog color alpha are reserved, so they are not stored.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fog_scale <= '0;
      fog_offset <= '0;
      fog_color <= '0;
    end else if (write && index == 2'd1) begin
      fog_scale <= data[31:0];
      fog_offset <= data[63:32];
      fog_color <= data[87:64];
    end
  end

  // FOG COLOR CONVERSION
  helike_unpack_unorm8 u_fog_red (
    .value  (fog_color[7:0]),
    .result (fog_red)
  );

  helike_unpack_unorm8 u_fog_green (
    .value  (fog_color[15:8]),
    .result (fog_green)
  );

  helike_unpack_unorm8 u_fog_blue (
    .value  (fog_color[23:16]),
    .result (fog_blue)
  );

endmodule
