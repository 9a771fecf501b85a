`timescale 1ns / 1ps

module helike_pixel_source
  import helike_bench_pkg::*;
(
  input  logic         clk,
  input  logic         pix_ready,
  output logic         pix_valid,
  output logic         pix_first,
  output logic         pix_last,
  output logic [7:0]   pix_mask,
  output logic [255:0] pix_data
);

  beat_queue queue = new();
  int        valid_percent = 100;

  initial begin
    pix_valid = 0;
    pix_first = 0;
    pix_last = 0;
    pix_mask = 0;
    pix_data = 0;
  end

  // A beat once offered stays offered until it is taken.
  always @(posedge clk) begin
    if (pix_valid && pix_ready)
      void'(queue.beats.pop_front());
    if (queue.beats.size() > 0 && ((pix_valid && !pix_ready) || $urandom_range(99) < valid_percent)) begin
      pix_valid <= 1;
      pix_first <= queue.beats[0].first;
      pix_last <= queue.beats[0].last;
      pix_mask <= queue.beats[0].mask;
      pix_data <= queue.beats[0].data;
    end else begin
      pix_valid <= 0;
    end
  end

endmodule
