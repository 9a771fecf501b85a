`timescale 1ns / 1ps

module helike_chain_tb;
  import helike_model_pkg::*;

  localparam logic [2:0] SOUTH = 3'd2;
  localparam logic [2:0] NORTH = 3'd3;
  localparam logic [2:0] ELSEWHERE = 3'd6;

  typedef logic [31:0] attributes_t [8][8];

  logic clk = 0;
  logic south_rst_n = 0;
  logic north_rst_n = 0;

  always #0.4255 clk = !clk;

  // SOUTH INSTANCE PORTS
  logic         south_pix_valid;
  logic         south_pix_ready;
  logic         south_pix_first;
  logic         south_pix_last;
  logic [7:0]   south_pix_mask;
  logic [255:0] south_pix_data;
  logic         south_res_valid;
  logic         south_res_ready = 1;
  logic         south_res_last;
  logic [7:0]   south_res_kill;
  logic [255:0] south_res_data;
  logic         south_cfg_valid;
  logic         south_cfg_ready;
  logic         south_cfg_first;
  logic [31:0]  south_cfg_data;

  // ABUTMENT
  logic         link_valid;
  logic         link_ready;
  logic         link_first;
  logic [31:0]  link_data;

  // NORTH INSTANCE PORTS
  logic         north_pix_valid;
  logic         north_pix_ready;
  logic         north_pix_first;
  logic         north_pix_last;
  logic [7:0]   north_pix_mask;
  logic [255:0] north_pix_data;
  logic         north_res_valid;
  logic         north_res_ready = 1;
  logic         north_res_last;
  logic [7:0]   north_res_kill;
  logic [255:0] north_res_data;
  logic         north_cfg_valid;
  logic         north_cfg_ready = 1;
  logic         north_cfg_first;
  logic [31:0]  north_cfg_data;

  logic [15:0]  south_scan_out;
  logic [15:0]  north_scan_out;

  helike_sc u_south (
    .clk (clk), .rst_n (south_rst_n), .scan_en (1'b0), .cfg_id (SOUTH),
    .pix_valid (south_pix_valid), .pix_ready (south_pix_ready), .pix_first (south_pix_first),
    .pix_last (south_pix_last), .pix_mask (south_pix_mask), .pix_data (south_pix_data),
    .res_valid (south_res_valid), .res_ready (south_res_ready), .res_last (south_res_last),
    .res_kill (south_res_kill), .res_data (south_res_data),
    .cfg_in_valid (south_cfg_valid), .cfg_in_ready (south_cfg_ready), .cfg_in_first (south_cfg_first),
    .cfg_in_data (south_cfg_data),
    .cfg_out_valid (link_valid), .cfg_out_ready (link_ready), .cfg_out_first (link_first),
    .cfg_out_data (link_data),
    .scan_in (16'h0), .scan_out (south_scan_out)
  );

  helike_sc u_north (
    .clk (clk), .rst_n (north_rst_n), .scan_en (1'b0), .cfg_id (NORTH),
    .pix_valid (north_pix_valid), .pix_ready (north_pix_ready), .pix_first (north_pix_first),
    .pix_last (north_pix_last), .pix_mask (north_pix_mask), .pix_data (north_pix_data),
    .res_valid (north_res_valid), .res_ready (north_res_ready), .res_last (north_res_last),
    .res_kill (north_res_kill), .res_data (north_res_data),
    .cfg_in_valid (link_valid), .cfg_in_ready (link_ready), .cfg_in_first (link_first),
    .cfg_in_data (link_data),
    .cfg_out_valid (north_cfg_valid), .cfg_out_ready (north_cfg_ready), .cfg_out_first (north_cfg_first),
    .cfg_out_data (north_cfg_data),
    .scan_in (16'h0), .scan_out (north_scan_out)
  );

  helike_pixel_source south_pixels (
    .clk (clk), .pix_ready (south_pix_ready), .pix_valid (south_pix_valid), .pix_first (south_pix_first),
    .pix_last (south_pix_last), .pix_mask (south_pix_mask), .pix_data (south_pix_data)
  );

  helike_pixel_source north_pixels (
    .clk (clk), .pix_ready (north_pix_ready), .pix_valid (north_pix_valid), .pix_first (north_pix_first),
    .pix_last (north_pix_last), .pix_mask (north_pix_mask), .pix_data (north_pix_data)
  );

  helike_cfg_source chain (
    .clk (clk), .cfg_ready (south_cfg_ready), .cfg_valid (south_cfg_valid), .cfg_first (south_cfg_first),
    .cfg_data (south_cfg_data)
  );

  helike_monitor south_monitor (
    .clk (clk), .rst_n (south_rst_n), .cfg_id (SOUTH), .fatal (1'b0),
    .pix_valid (south_pix_valid), .pix_ready (south_pix_ready), .pix_first (south_pix_first),
    .pix_last (south_pix_last), .pix_mask (south_pix_mask), .pix_data (south_pix_data),
    .res_valid (south_res_valid), .res_ready (south_res_ready), .res_last (south_res_last),
    .res_kill (south_res_kill), .res_data (south_res_data),
    .cfg_in_valid (south_cfg_valid), .cfg_in_ready (south_cfg_ready), .cfg_in_first (south_cfg_first),
    .cfg_in_data (south_cfg_data),
    .cfg_out_valid (link_valid), .cfg_out_ready (link_ready), .cfg_out_first (link_first),
    .cfg_out_data (link_data)
  );

  helike_monitor north_monitor (
    .clk (clk), .rst_n (north_rst_n), .cfg_id (NORTH), .fatal (1'b0),
    .pix_valid (north_pix_valid), .pix_ready (north_pix_ready), .pix_first (north_pix_first),
    .pix_last (north_pix_last), .pix_mask (north_pix_mask), .pix_data (north_pix_data),
    .res_valid (north_res_valid), .res_ready (north_res_ready), .res_last (north_res_last),
    .res_kill (north_res_kill), .res_data (north_res_data),
    .cfg_in_valid (link_valid), .cfg_in_ready (link_ready), .cfg_in_first (link_first),
    .cfg_in_data (link_data),
    .cfg_out_valid (north_cfg_valid), .cfg_out_ready (north_cfg_ready), .cfg_out_first (north_cfg_first),
    .cfg_out_data (north_cfg_data)
  );

  // NORTH END
  int north_ready_percent = 100;
  int results_ready_percent = 100;
  logic [32:0] sent [$];
  logic [32:0] arrived [$];

  always @(posedge clk) begin
    north_cfg_ready <= $urandom_range(99) < north_ready_percent;
    south_res_ready <= $urandom_range(99) < results_ready_percent;
    north_res_ready <= $urandom_range(99) < results_ready_percent;
    if (south_cfg_valid && south_cfg_ready)
      sent.push_back({south_cfg_first, south_cfg_data});
    if (north_cfg_valid && north_cfg_ready)
      arrived.push_back({north_cfg_first, north_cfg_data});
  end

  // HELPERS

  task automatic step(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [31:0] header(logic [2:0] target, bit broadcast, int kind, int index);
    return {target, broadcast, 4'(kind), 2'b0, 6'(index), 16'h0};
  endfunction

  function automatic void send_packet(logic [31:0] head, logic [31:0] w0, logic [31:0] w1, logic [31:0] w2,
                                      logic [31:0] w3);
    chain.queue.push(1, head);
    chain.queue.push(0, w0);
    chain.queue.push(0, w1);
    chain.queue.push(0, w2);
    chain.queue.push(0, w3);
  endfunction

  function automatic void send_groups(int count);
    attributes_t attributes;
    for (int i = 0; i < count; i++) begin
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 8; k++)
          attributes[p][k] = $urandom;
      south_pixels.queue.push_group(attributes, 8'hFF);
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 8; k++)
          attributes[p][k] = $urandom;
      north_pixels.queue.push_group(attributes, $urandom);
    end
  endfunction

  // Sends random addressed, broadcast and foreign packets with groups in between.
  task automatic send_traffic(int packets);
    logic [2:0] target;
    int kind;
    for (int i = 0; i < packets; i++) begin
      case ($urandom_range(4))
        0: target = SOUTH;
        1: target = NORTH;
        2: target = ELSEWHERE;
        default: target = 3'($urandom);
      endcase
      kind = $urandom_range(9) < 8 ? 1 + $urandom_range(1) : $urandom_range(15);
      if (kind == 1)
        send_packet(header(target, $urandom_range(5) == 0, kind, $urandom_range(1)),
                    i % 3 == 0 ? 32'h0042_0042 : 32'h0011_0011 + 32'($urandom_range(3) << 16),
                    32'h0082_0082 & ~32'($urandom_range(1)),
                    {5'b0, $urandom_range(3) == 0 ? 3'($urandom) : 3'd7, 3'b0, 1'($urandom), 2'b0, 2'($urandom),
                     16'h3210},
                    32'h3E80_0000);
      else
        send_packet(header(target, $urandom_range(5) == 0, kind, $urandom_range(63)), $urandom & 32'h3F7F_FFFF,
                    $urandom & 32'h3F7F_FFFF, $urandom & 32'h3F7F_FFFF, $urandom & 32'h3F7F_FFFF);
      if (i % 4 == 0)
        send_groups(2);
    end
  endtask

  task automatic drain(output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 0;
    while (chain.queue.size() > 0 || south_pixels.queue.size() > 0 || north_pixels.queue.size() > 0 ||
           south_cfg_valid || !south_monitor.drained() || !north_monitor.drained()) begin
      step(1);
      waited++;
      if (waited > 20000) begin
        timed_out = 1;
        $display("FAIL: chain not drained after %0d cycles", waited);
        return;
      end
    end
  endtask

  // Words of well-formed packets leave the north end once and in order.
  function automatic int compare_ends();
    int errors;
    errors = 0;
    if (sent.size() != arrived.size()) begin
      $display("FAIL: %0d words sent, %0d arrived at the north end", sent.size(), arrived.size());
      errors++;
    end
    for (int i = 0; i < sent.size() && i < arrived.size() && errors < 5; i++)
      if (sent[i] !== arrived[i]) begin
        $display("FAIL: word %0d arrived as %09h, sent %09h", i, arrived[i], sent[i]);
        errors++;
      end
    sent.delete();
    arrived.delete();
    return errors;
  endfunction

  int passed = 0;
  int failed = 0;

  task automatic finish_case(string name, int errors_before, bit check_ends);
    bit timed_out;
    int errors;
    drain(timed_out);
    errors = south_monitor.errors + north_monitor.errors - errors_before + int'(timed_out);
    if (check_ends)
      errors += compare_ends();
    else begin
      sent.delete();
      arrived.delete();
    end
    if (south_monitor.groups_checked == 0 || north_monitor.groups_checked == 0)
      errors++;
    if (errors == 0) begin
      passed++;
      $display("PASS: %s", name);
    end else begin
      failed++;
      $display("FAIL: %s (%0d errors)", name, errors);
    end
  endtask

  initial begin
    int errors_before;
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    step(12);
    south_rst_n <= 1;
    north_rst_n <= 1;
    step(40);

    errors_before = 0;
    send_traffic(30);
    finish_case("addressed, broadcast and foreign packets", errors_before, 1);

    errors_before = south_monitor.errors + north_monitor.errors;
    north_ready_percent = 25;
    chain.valid_percent = 60;
    results_ready_percent = 60;
    send_traffic(40);
    finish_case("random ready at the north end", errors_before, 1);

    errors_before = south_monitor.errors + north_monitor.errors;
    north_ready_percent = 5;
    results_ready_percent = 90;
    send_traffic(20);
    finish_case("north end mostly stalled", errors_before, 1);

    // The south instance alone is reset while it holds part of a packet.
    errors_before = south_monitor.errors + north_monitor.errors;
    north_ready_percent = 100;
    chain.valid_percent = 100;
    send_packet(header(NORTH, 0, 1, 1), 32'hBF80_0000, 32'h3F80_0000, 32'h00FF_0000, 32'h0);
    send_packet(header(NORTH, 0, 1, 0), 32'h0042_0042, 32'h0, 32'h0712_3210, 32'h0);
    while (chain.queue.size() > 7)
      step(1);
    south_rst_n <= 0;
    step(10);
    chain.queue.words.delete();
    south_rst_n <= 1;
    chain.queue.push(0, 32'h5A5A_5A5A);
    chain.queue.push(0, 32'hA5A5_A5A5);
    step(10);
    send_traffic(12);
    finish_case("south instance reset in mid-packet", errors_before, 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
