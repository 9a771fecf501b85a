--- a/tb/helike_monitor.sv
+++ b/tb/helike_monitor.sv
@@ -76,6 +76,7 @@
   int receiving_beats = 0;
   int last_version_used = 0;
   int completion_cycle [$];
+  string case_name = "";             // named in failure messages while a directed case runs
 
   // MODEL STATE
   helike_config versions [$];
@@ -117,6 +118,8 @@
 
   function automatic void fail(string message);
     errors++;
+    if (case_name != "")
+      message = {message, " in ", case_name};
     $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $time);
     if (fatal) begin
       $error("%s", message);
--- a/tb/helike_tb.sv
+++ b/tb/helike_tb.sv
@@ -148,6 +148,8 @@
   // HELPERS
 
   function automatic void fail(string message);
+    if (monitor.case_name != "")
+      message = {message, " in ", monitor.case_name};
     $display("BENCH FAIL: %s (cycle %0d)", message, monitor.cycle);
     $error("%s", message);
     $finish;
@@ -643,6 +645,166 @@
       push_random_groups(2, fp16_percent, 0);
   endtask
 
+  // RESERVED STATE INDICES
+  // A state packet with an index of 2 to 63 writes no register but is held and applied like any other. Its
+  // words would set the alpha function to NEVER if they landed in group 0, and would turn every fogged color
+  // magenta (fog factor 0) if they landed in group 1. Indices 16 and 32 catch a decode that drops bit 4 or bit 5.
+  int reserved_indices [9] = '{2, 3, 4, 5, 7, 8, 16, 32, 63};
+
+  // +reserved_first=N starts the cases at index N, so that a later index can be shown failing on its own.
+  function automatic bit reserved_wanted(int index);
+    int first;
+    if (!$value$plusargs("reserved_first=%d", first))
+      first = 0;
+    return index >= first;
+  endfunction
+
+  function automatic logic [31:0] reserved_header(int index, bit broadcast);
+    return stimulus::header(broadcast ? OTHER_INSTANCE : INSTANCE, broadcast, KIND_STATE, index);
+  endfunction
+
+  function automatic void send_reserved(int index, bit broadcast);
+    send_packet(reserved_header(index, broadcast), F32_ZERO, F32_ZERO, 32'h00FF_00FF,
+                32'(2 * index) + 32'(broadcast));
+  endfunction
+
+  // HEADER WATCH
+  // Sampled on the falling edge, once the monitor has taken the rising edge in.
+  logic [31:0] watched_header;
+  bit          header_watch = 0;
+  bit          header_seen;
+  bit          header_in_traffic;     // a group being received and groups in flight
+  bit          header_at_ready_rise;  // taken in the first cycle of cfg_in_ready high
+  bit          cfg_ready_before = 0;
+
+  always @(negedge clk) begin
+    if (header_watch && cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1 && cfg_in_first === 1'b1 &&
+        cfg_in_data === watched_header) begin
+      header_watch = 0;
+      header_seen = 1;
+      header_in_traffic = monitor.receiving_active && monitor.expected.size() > 0;
+      header_at_ready_rise = !cfg_ready_before;
+    end
+    cfg_ready_before = cfg_in_ready === 1'b1;
+  end
+
+  function automatic void watch_header(logic [31:0] header);
+    watched_header = header;
+    header_watch = 1;
+    header_seen = 0;
+    header_in_traffic = 0;
+    header_at_ready_rise = 0;
+  endfunction
+
+  // Waits until groups accepted after the packet have been checked on its state: the first such group, and
+  // two more after it, with at least two beats of data among them.
+  task automatic wait_checked_on(int version);
+    int checked;
+    int beats;
+    int waited;
+    waited = 0;
+    while (monitor.last_version_used < version) begin
+      keep_pixels_busy(0);
+      step(1);
+      waited++;
+      if (waited > 3000)
+        fail($sformatf("no group checked on state %0d within 3000 cycles", version));
+    end
+    checked = monitor.groups_checked;
+    beats = monitor.beats_with_data;
+    while (monitor.groups_checked < checked + 2 || monitor.beats_with_data < beats + 2) begin
+      keep_pixels_busy(0);
+      step(1);
+      waited++;
+      if (waited > 3000)
+        fail($sformatf("fewer than 3 groups or 2 beats with data checked on state %0d within 3000 cycles",
+                       version));
+    end
+  endtask
+
+  // Common checks once a reserved packet has been applied and forwarded
+  function automatic void check_reserved(logic [31:0] registers [16], int words);
+    if (!header_seen)
+      fail("header never taken");
+    if (monitor.newest.registers != registers)
+      fail("bench error: the model wrote a register for a reserved index");
+    if (monitor.words_checked != words + 5)
+      fail($sformatf("%0d words forwarded, expected the packet's 5", monitor.words_checked - words));
+  endfunction
+
+  task automatic reserved_in_traffic(int index, bit broadcast);
+    logic [31:0] registers [16];
+    int words;
+    int target;
+    int waited;
+    monitor.case_name = $sformatf("reserved state index %0d, %s, mid-traffic", index,
+                                  broadcast ? "broadcast" : "addressed");
+    waited = 0;
+    while (chain.queue.size() > 0 || monitor.forwards.size() > 0 ||
+           !(monitor.receiving_beats == 1 + index % 5 && monitor.expected.size() > 0)) begin
+      keep_pixels_busy(0);
+      step(1);
+      waited++;
+      if (waited > 2000)
+        fail("no group in flight while another was being received");
+    end
+    registers = monitor.newest.registers;
+    words = monitor.words_checked;
+    target = monitor.packets_confirmed + 1;
+    watch_header(reserved_header(index, broadcast));
+    send_reserved(index, broadcast);
+    while (monitor.packets_confirmed < target || monitor.forwards.size() > 0) begin
+      keep_pixels_busy(0);
+      step(1);
+      waited++;
+      if (waited > 4000)
+        fail("packet not applied and forwarded within 4000 cycles");
+    end
+    if (!header_in_traffic)
+      fail("header taken without a group being received and groups in flight");
+    check_reserved(registers, words);
+    wait_checked_on(monitor.versions.size() - 1);
+    monitor.case_name = "";
+  endtask
+
+  // Every reserved packet is queued during reset, so its header waits on cfg_in and is taken in the first cycle
+  // that cfg_in_ready is high. Groups follow it. Fog is off after reset, so a packet of group 0 then turns it on
+  // and leaves group 1 as reset made it (factor 0, black).
+  task automatic reserved_after_reset(int index, bit broadcast);
+    helike_config reset_state;
+    int words;
+    int target;
+    monitor.case_name = $sformatf("reserved state index %0d, %s, first cycle after reset", index,
+                                  broadcast ? "broadcast" : "addressed");
+    @(posedge clk);
+    rst_n <= 0;
+    step(10);
+    words = monitor.words_checked;
+    target = monitor.packets_confirmed + 1;
+    watch_header(reserved_header(index, broadcast));
+    send_reserved(index, broadcast);
+    push_random_groups(3, 0, 0);
+    step(2);
+    rst_n <= 1;
+    wait_confirmed(target, 1000);
+    if (!header_at_ready_rise)
+      fail("header not taken in the first cycle of cfg_in_ready high");
+    reset_state = new();
+    check_reserved(reset_state.registers, words);
+    wait_checked_on(monitor.versions.size() - 1);
+
+    target = monitor.packets_confirmed + 1;
+    send_state(0, standard_stage0(), standard_stage1(),
+               stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 1, FUNC_ALWAYS), F32_ZERO);
+    wait_confirmed(target);
+    if (monitor.newest.registers[4] !== 32'h0 || monitor.newest.registers[5] !== 32'h0 ||
+        monitor.newest.registers[6] !== 32'h0)
+      fail("bench error: the model's fog registers are not at their reset values");
+    wait_checked_on(monitor.versions.size() - 1);
+    drain();
+    monitor.case_name = "";
+  endtask
+
   task automatic run_state();
     int target;
     int waited;
@@ -700,6 +862,18 @@
       end
     end
     drain();
+
+    // reserved indices while groups are received and in flight, with fog on and every covered pixel kept
+    set_state(standard_stage0(), standard_stage1(),
+              stimulus::control_word(0, 0, 1, 0, 2, 0, 3, 0, 0, 1, FUNC_ALWAYS), F32_QUARTER, F32_MINUS_ONE, F32_ONE,
+              32'h0040_80C0);
+    foreach (reserved_indices[i])
+      for (int broadcast = 0; broadcast < 2; broadcast++)
+        if (reserved_wanted(reserved_indices[i]))
+          reserved_in_traffic(reserved_indices[i], broadcast);
+    drain();
+    if (monitor.last_version_used != monitor.versions.size() - 1)
+      fail("groups sent after the last reserved packet did not use its state");
   endtask
 
   task automatic run_framing();
@@ -824,6 +998,7 @@
   task automatic run_reset();
     attributes_t attributes;
     int waited;
+    int reserved_cases;
 
     // mid-group: reset during beat 4, the source goes on with beats 4 to 7
     set_standard_state();
@@ -910,7 +1085,16 @@
     drain();
     push_random_groups(2, 0, 0);
     drain();
-    if (monitor.resets_seen < 7)
+
+    // reserved indices in the first cycle after reset
+    reserved_cases = 0;
+    foreach (reserved_indices[i])
+      for (int broadcast = 0; broadcast < 2; broadcast++)
+        if (reserved_wanted(reserved_indices[i])) begin
+          reserved_after_reset(reserved_indices[i], broadcast);
+          reserved_cases++;
+        end
+    if (monitor.resets_seen < 7 + reserved_cases)
       fail($sformatf("only %0d resets seen", monitor.resets_seen));
   endtask
 
