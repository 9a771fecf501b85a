// Reset tree: the pin is registered, then pipelined into one copy per unit.
module helike_reset_pipe #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset,
  output logic              release_next   // reset ends at the next edge
);

  logic              pin_q;
  logic [1:0]        stage_q;
  logic [COPIES-1:0] release_q;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
  end

  // A low pin clears every stage at once, so reset reaches the units one cycle after the pin falls.
  // After the pin rises the units stay in reset for three more cycles.
  always_ff @(posedge clk) begin
    if (!pin_q) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // UNIT COPIES
  always_ff @(posedge clk) begin
    if (!pin_q) begin
      release_q <= '0;
    end else begin
      release_q <= {COPIES{stage_q[1]}};
    end
  end

  assign reset = ~release_q;
  assign release_next = stage_q[1] & pin_q;

endmodule
