`timescale 1ns / 1ps

module helike_monitor
  import helike_model_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [2:0]   cfg_id,
  input logic         fatal,          // stop at the first mismatch

  input logic         pix_valid,
  input logic         pix_ready,
  input logic         pix_first,
  input logic         pix_last,
  input logic [7:0]   pix_mask,
  input logic [255:0] pix_data,

  input logic         res_valid,
  input logic         res_ready,
  input logic         res_last,
  input logic [7:0]   res_kill,
  input logic [255:0] res_data,

  input logic         cfg_in_valid,
  input logic         cfg_in_ready,
  input logic         cfg_in_first,
  input logic [31:0]  cfg_in_data,

  input logic         cfg_out_valid,
  input logic         cfg_out_ready,
  input logic         cfg_out_first,
  input logic [31:0]  cfg_out_data
);

  // Reset entry is not immediate, because rst_n is registered at the pin and
  // pipelined. Outputs are held to their reset levels only from this edge on.
  localparam int RESET_SETTLE_EDGES = 6;
  localparam int RELEASE_QUIET_EDGES = 3;
  localparam int CFG_READY_LIMIT = 12;
  localparam int PIX_READY_LIMIT = 400;

  class group_record;
    int          id;
    logic [31:0] attributes [8][8];
    logic [7:0]  mask;
    int          beats;
    bit          early;
    int          lower;
    int          upper;
    bit          same_as_previous;
    int          first_cycle;
  endclass

  typedef struct {
    logic        first;
    logic [31:0] data;
    int          version;            // version of an addressed packet's fifth word, else -1
    bit          announced;
  } forward_t;

  typedef struct {
    int version;
    int fifth_cycle;
  } packet_t;

  // STATUS READ BY THE TESTS
  int cycle = 0;
  int errors = 0;
  int groups_accepted = 0;
  int groups_checked = 0;
  int beats_with_data = 0;
  int early_pixels_checked = 0;      // pixels of groups that ended early, judged where the model settles them
  int groups_dropped = 0;
  int words_checked = 0;
  int packets_confirmed = 0;
  int resets_seen = 0;
  int receiving_beats = 0;
  int last_version_used = 0;
  int completion_cycle [$];
  logic [255:0] last_data [2];       // beats of the group checked last
  logic [7:0]  last_kill [2];
  int          last_beats = 0;
  int          header_cycle = -1;     // latest word with cfg_in_first taken
  int          fifth_word_cycle = -1; // last word of the latest addressed packet taken
  int          fifth_forward_cycle = -1;
  int          pix_ready_rise_cycle = -1;
  int          reset_release_cycle = -1;
  string case_name = "";             // named in failure messages while a directed case runs
  bit          exact_versions = 0;    // a group runs on the latest state whose last word had left cfg_out
  bit          ignore_outputs = 0;    // set for a scan shift, cleared by the next reset

  // MODEL STATE
  helike_config versions [$];
  helike_config newest;
  int          base_version;
  int          idle_version;
  int          forwarded_version;
  int          chosen_version;        // lowest and highest state that the last group can have run on
  int          chosen_upper;
  packet_t     packets [$];

  group_record receiving;
  bit          receiving_active;      // kept because Verilator 5.046 miscompiles a handle test inside &&
  group_record expected [$];
  int          next_group_id = 0;
  int          collected;
  logic [255:0] observed_data [2];
  logic [7:0]  observed_kill [2];
  logic        observed_last [2];

  bit          in_frame;
  int          word_count;
  logic [31:0] packet_words [5];
  forward_t    forwards [$];

  // RESET AND HANDSHAKE TRACKING
  int  low_edges = 0;
  int  high_edges = 0;
  bit  cfg_ready_seen;
  bit  pix_ready_seen;
  bit  started = 0;
  bit  pix_ready_before = 0;
  logic         held_res_valid = 0;
  logic [255:0] held_res_data;
  logic [7:0]   held_res_kill;
  logic         held_res_last;
  logic         held_cfg_valid = 0;
  logic [31:0]  held_cfg_data;
  logic         held_cfg_first;

  function automatic void fail(string message);
    errors++;
    if (case_name != "")
      message = {message, " in ", case_name};
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $time);
    if (fatal) begin
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic bit drained();
    return expected.size() == 0 && !receiving_active && forwards.size() == 0;
  endfunction

  function automatic bit core_empty();
    return expected.size() == 0 && !receiving_active;
  endfunction

  function automatic helike_config latest();
    return versions[versions.size() - 1];
  endfunction

  function automatic helike_config current_state();
    return versions[chosen_version];
  endfunction

  initial begin
    helike_config first;
    first = new();
    versions.push_back(first);
    newest = first;
    base_version = 0;
    idle_version = 0;
    forwarded_version = 0;
    chosen_version = 0;
    chosen_upper = 0;
    in_frame = 0;
    word_count = 0;
    collected = 0;
    receiving_active = 0;
  end

  // RESET RESTART

  function automatic void restart();
    helike_config next;
    helike_config last;
    last = latest();
    next = last.after_reset();
    for (int row = 0; row < 256; row++)
      for (int v = forwarded_version; v < versions.size(); v++)
        if (versions[v].constants[row] !== last.constants[row] ||
            versions[v].constant_known[row] != last.constant_known[row])
          next.constant_known[row] = 0;
    versions.push_back(next);
    newest = next;
    base_version = versions.size() - 1;
    idle_version = base_version;
    forwarded_version = base_version;
    chosen_version = base_version;
    chosen_upper = base_version;
    packets.delete();
    expected.delete();
    forwards.delete();
    receiving_active = 0;
    receiving_beats = 0;
    collected = 0;
    in_frame = 0;
    word_count = 0;
    held_res_valid = 0;
    held_cfg_valid = 0;
    ignore_outputs = 0;
    resets_seen++;
  endfunction

  // RESULT CHECK

  // Fillings of the attributes that a group ending early did not receive. Its
  // pixels that give the same word and kill bit under every filling are
  // judged. The first filling is the record's own zeros.
  localparam logic [31:0] FILLINGS [4] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h3C00_3800, 32'h4B1E_87C3};

  function automatic bit agrees(helike_config state, group_record group, output int settled);
    logic [255:0] data [2];
    logic [7:0] kill;
    logic [31:0] filled [8][8];
    logic [255:0] other_data [2];
    logic [7:0] other_kill;
    logic [7:0] judged [2];
    int count;
    settled = 0;
    count = state.beat_count();
    if (collected != count)
      return 0;
    state.run_group(group.attributes, group.mask, data, kill);
    judged = '{8'hFF, 8'hFF};

    // pixels of an early group that do not depend on the missing attributes
    if (group.early) begin
      for (int f = 1; f < $size(FILLINGS); f++) begin
        filled = group.attributes;
        for (int p = 0; p < 8; p++)
          for (int k = group.beats; k < 8; k++)
            filled[p][k] = FILLINGS[f];
        state.run_group(filled, group.mask, other_data, other_kill);
        for (int i = 0; i < count; i++)
          for (int p = 0; p < 8; p++)
            if (other_data[i][32 * p +: 32] !== data[i][32 * p +: 32] || other_kill[p] !== kill[p])
              judged[i][p] = 0;
      end
    end

    for (int i = 0; i < count; i++) begin
      if (observed_last[i] !== (i == count - 1))
        return 0;
      for (int p = 0; p < 8; p++)
        if (judged[i][p]) begin
          if (observed_kill[i][p] !== kill[p] || observed_data[i][32 * p +: 32] !== data[i][32 * p +: 32])
            return 0;
          settled++;
        end
    end
    if (!group.early)
      settled = 0;
    return 1;
  endfunction

  function automatic void report_mismatch(helike_config state, group_record group);
    logic [255:0] data [2];
    logic [7:0] kill;
    state.run_group(group.attributes, group.mask, data, kill);
    $display("  state %s", state.describe());
    $display("  group %0d mask %02h, expected %0d beat(s) kill %02h", group.id, group.mask, state.beat_count(), kill);
    for (int i = 0; i < state.beat_count(); i++)
      $display("  expected beat %0d data %064h", i, data[i]);
    for (int i = 0; i < collected; i++)
      $display("  observed beat %0d data %064h kill %02h last %0b", i, observed_data[i], observed_kill[i],
               observed_last[i]);
    for (int p = 0; p < 8; p++) begin
      $write("  pixel %0d attributes", p);
      for (int k = 0; k < 8; k++)
        $write(" %08h", group.attributes[p][k]);
      $write("\n");
    end
  endfunction

  function automatic void check_group();
    group_record group;
    int lower;
    int upper;
    int found;
    int last_found;
    int settled;
    int found_settled;
    group = expected.pop_front();
    lower = chosen_version > group.lower ? chosen_version : group.lower;
    upper = group.same_as_previous ? chosen_upper : group.upper;
    found = -1;
    last_found = -1;
    for (int v = lower; v <= upper; v++) begin
      if (versions[v].uses_unknown_constant()) begin
        fail($sformatf("bench error: group %0d may run on a state that reads an unwritten constant", group.id));
        return;
      end
      if (agrees(versions[v], group, settled)) begin
        if (found < 0) begin
          found = v;
          found_settled = settled;
        end
        last_found = v;
      end
    end
    if (found < 0) begin
      report_mismatch(versions[lower <= upper ? lower : upper], group);
      if (lower > upper)
        fail({$sformatf("group %0d accepted at cycle %0d: no state can apply (versions %0d to %0d, ", group.id,
                        group.first_cycle, lower, upper),
              $sformatf("bounds %0d to %0d, previous group %s)", group.lower, group.upper,
                        group.same_as_previous ? "outstanding" : "done")});
      else
        fail($sformatf("group %0d result differs from the model (states %0d to %0d)", group.id, lower, upper));
    end else begin
      chosen_version = found;
      chosen_upper = last_found;
      last_version_used = found;
      groups_checked++;
      early_pixels_checked += found_settled;
    end
    last_data = observed_data;
    last_kill = observed_kill;
    last_beats = collected;
    collected = 0;
    completion_cycle.push_back(cycle);
  endfunction

  function automatic void observe_result();
    if (!(res_valid === 1'b1 && res_ready === 1'b1))
      return;
    if (expected.size() == 0) begin
      fail($sformatf("result beat with no group outstanding (data %064h kill %02h)", res_data, res_kill));
      return;
    end
    if (res_data != 0)
      beats_with_data++;
    observed_data[collected] = res_data;
    observed_kill[collected] = res_kill;
    observed_last[collected] = res_last;
    collected++;
    if (res_last === 1'b1 || collected == 2)
      check_group();
  endfunction

  // CONFIGURATION CHAIN

  function automatic void forward(logic first, logic [31:0] data, int version);
    forward_t entry;
    entry.first = first;
    entry.data = data;
    entry.version = version;
    entry.announced = 0;
    forwards.push_back(entry);
  endfunction

  function automatic void observe_cfg_in();
    packet_t packet;
    helike_config next;
    if (!(cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1))
      return;
    if (cfg_in_first) begin
      header_cycle = cycle;
      in_frame = 1;
      word_count = 1;
      packet_words[0] = cfg_in_data;
      forward(1, cfg_in_data, -1);
    end else if (in_frame) begin
      packet_words[word_count] = cfg_in_data;
      word_count++;
      if (word_count == 5) begin
        in_frame = 0;
        if (latest().applies(packet_words[0], cfg_id)) begin
          next = latest().applied(packet_words);
          versions.push_back(next);
          newest = next;
          packet.version = versions.size() - 1;
          packet.fifth_cycle = cycle;
          packets.push_back(packet);
          fifth_word_cycle = cycle;
          if ($test$plusargs("trace"))
            $display("%m: state %0d complete at cycle %0d", packet.version, cycle);
          forward(0, cfg_in_data, packet.version);
        end else begin
          forward(0, cfg_in_data, -1);
        end
      end else begin
        forward(0, cfg_in_data, -1);
      end
    end
  endfunction

  function automatic void observe_cfg_out();
    if (cfg_out_valid !== 1'b1)
      return;
    if (forwards.size() == 0) begin
      fail($sformatf("cfg_out word %08h (first %0b) with nothing to forward", cfg_out_data, cfg_out_first));
      return;
    end
    if (cfg_out_data !== forwards[0].data || cfg_out_first !== forwards[0].first) begin
      fail($sformatf("cfg_out word %08h first %0b, expected %08h first %0b", cfg_out_data, cfg_out_first,
                     forwards[0].data, forwards[0].first));
      return;
    end
    if (forwards[0].version >= 0 && !forwards[0].announced) begin
      forwards[0].announced = 1;
      fifth_forward_cycle = cycle;
      if ($test$plusargs("trace"))
        $display("%m: last word of state %0d forwarded at cycle %0d", forwards[0].version, cycle);
      if (idle_version < forwards[0].version)
        fail($sformatf("last word %08h of an addressed packet forwarded before the core was idle",
                       cfg_out_data));
      if (forwards[0].version > forwarded_version)
        forwarded_version = forwards[0].version;
      packets_confirmed++;
    end
    if (cfg_out_ready === 1'b1) begin
      void'(forwards.pop_front());
      words_checked++;
    end
  endfunction

  // PIXEL INPUT

  function automatic void observe_pixel();
    if (!(pix_valid === 1'b1 && pix_ready === 1'b1))
      return;
    if (pix_first) begin
      if (receiving_active)
        groups_dropped++;
      receiving = new();
      receiving_active = 1;
      receiving.id = next_group_id++;
      receiving.mask = pix_mask;
      receiving.beats = 0;
      receiving.first_cycle = cycle;
      receiving.lower = forwarded_version;
      receiving.upper = exact_versions ? forwarded_version : idle_version;
      receiving.same_as_previous = expected.size() > 0;
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 8; k++)
          receiving.attributes[p][k] = 32'h0;
    end
    if (!receiving_active)
      return;
    if (receiving.beats < 8) begin
      for (int p = 0; p < 8; p++)
        receiving.attributes[p][receiving.beats] = pix_data[32 * p +: 32];
      receiving.beats++;
    end
    receiving_beats = receiving.beats;
    if (pix_last) begin
      receiving.early = receiving.beats < 8;
      expected.push_back(receiving);
      groups_accepted++;
      receiving_active = 0;
      receiving_beats = 0;
    end
  endfunction

  function automatic void track_idle();
    if (core_empty())
      while (packets.size() > 0 && packets[0].fifth_cycle < cycle) begin
        if (packets[0].version > idle_version)
          idle_version = packets[0].version;
        void'(packets.pop_front());
      end
  endfunction

  // EVERY EDGE

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= RESET_SETTLE_EDGES &&
          (pix_ready !== 1'b0 || cfg_in_ready !== 1'b0 || res_valid !== 1'b0 || cfg_out_valid !== 1'b0))
        fail($sformatf("in reset: pix_ready %b cfg_in_ready %b res_valid %b cfg_out_valid %b", pix_ready,
                       cfg_in_ready, res_valid, cfg_out_valid));
      // Until the pipelined reset arrives the core runs on, so transfers in
      // these cycles are real and are tracked as usual.
      if (started && !ignore_outputs) begin
        track_idle();
        observe_result();
        observe_cfg_out();
        observe_pixel();
        observe_cfg_in();
      end
      held_res_valid = 0;
      held_cfg_valid = 0;
      pix_ready_before = 0;
    end else begin
      if (low_edges > 0) begin
        reset_release_cycle = cycle;
        restart();
        started = 1;
        cfg_ready_seen = 0;
        pix_ready_seen = 0;
      end
      low_edges = 0;
      high_edges++;
      if (started && !ignore_outputs) begin
        if (high_edges <= RELEASE_QUIET_EDGES &&
            (pix_ready !== 1'b0 || cfg_in_ready !== 1'b0 || res_valid !== 1'b0 || cfg_out_valid !== 1'b0))
          fail($sformatf("%0d cycle(s) after reset: pix_ready %b cfg_in_ready %b res_valid %b cfg_out_valid %b",
                         high_edges, pix_ready, cfg_in_ready, res_valid, cfg_out_valid));
        if (pix_ready === 1'bx || cfg_in_ready === 1'bx || res_valid === 1'bx || cfg_out_valid === 1'bx)
          fail("control output unknown out of reset");
        if (cfg_in_ready === 1'b1)
          cfg_ready_seen = 1;
        if (pix_ready === 1'b1)
          pix_ready_seen = 1;
        if (pix_ready === 1'b1 && !pix_ready_before)
          pix_ready_rise_cycle = cycle;
        if (high_edges == CFG_READY_LIMIT && !cfg_ready_seen)
          fail("cfg_in_ready did not rise after reset");
        if (high_edges == PIX_READY_LIMIT && !pix_ready_seen)
          fail("pix_ready did not rise after reset");

        // held outputs
        if (held_res_valid && (res_valid !== 1'b1 || res_data !== held_res_data || res_kill !== held_res_kill ||
                               res_last !== held_res_last))
          fail("result beat changed or withdrawn while res_ready was low");
        if (held_cfg_valid && (cfg_out_valid !== 1'b1 || cfg_out_data !== held_cfg_data ||
                               cfg_out_first !== held_cfg_first))
          fail("cfg_out word changed or withdrawn while cfg_out_ready was low");

        // A group between pix_first and pix_last holds pix_ready high.
        if (receiving_active && pix_ready !== 1'b1)
          fail($sformatf("pix_ready low after beat %0d of a group", receiving.beats - 1));

        track_idle();
        observe_result();
        observe_cfg_out();
        observe_pixel();
        observe_cfg_in();
      end
      pix_ready_before = pix_ready === 1'b1;
      held_res_valid = res_valid === 1'b1 && res_ready !== 1'b1;
      held_res_data = res_data;
      held_res_kill = res_kill;
      held_res_last = res_last;
      held_cfg_valid = cfg_out_valid === 1'b1 && cfg_out_ready !== 1'b1;
      held_cfg_data = cfg_out_data;
      held_cfg_first = cfg_out_first;
    end
  end

endmodule
