`timescale 1ns / 1ps

module helike_cfg_source
  import helike_bench_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_ready,
  output logic        cfg_valid,
  output logic        cfg_first,
  output logic [31:0] cfg_data
);

  word_queue queue = new();
  int        valid_percent = 100;

  initial begin
    cfg_valid = 0;
    cfg_first = 0;
    cfg_data = 0;
  end

  always @(posedge clk) begin
    if (cfg_valid && cfg_ready)
      void'(queue.words.pop_front());
    if (queue.words.size() > 0 && ((cfg_valid && !cfg_ready) || $urandom_range(99) < valid_percent)) begin
      cfg_valid <= 1;
      cfg_first <= queue.words[0].first;
      cfg_data <= queue.words[0].data;
    end else begin
      cfg_valid <= 0;
    end
  end

endmodule
