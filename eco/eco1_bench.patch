--- a/tb/expander_tb.sv
+++ b/tb/expander_tb.sv
@@ -22,6 +22,8 @@
   localparam int MODE_INTEST = 1;
   localparam int MODE_EXTEST = 2;
 
+  localparam logic [31:0] IDCODE_1_1 = 32'h2000_1001;  // version 2, part 0001
+
   localparam int READY_LOW = 0;
   localparam int READY_HIGH = 1;
   localparam int READY_RANDOM = 2;
@@ -158,6 +160,28 @@
   int      reset_edges = 0;
   longint  reset_release_cycle = -1000;
   realtime watchdog_ns = 200000.0;
+  realtime watchdog_more_ns = 0.0;
+
+  // PORTS AT AN EDGE
+  typedef struct packed {
+    logic       launch_valid;
+    logic       launch_ready;
+    logic       release_valid;
+    logic       release_ready;
+    logic [3:0] dispatch_valid;
+    logic [3:0] dispatch_ready;
+  } edge_sample_t;
+
+  // every output high with nothing offered to it
+  localparam edge_sample_t PORTS_HELD = '{1'b0, 1'b1, 1'b1, 1'b0, 4'hF, 4'h0};
+
+  edge_sample_t view_sample;
+  edge_sample_t edge_log [longint];
+  bit           edge_log_on = 1'b0;
+  longint       reset_fall_edge = -1;  // first edge of the last core reset
+  longint       offer_edge = -1;       // edge at which every port is offered a transfer
+  bit           hold_probe = 1'b0;     // notices kept out of the counts, to find a hold's first edge
+  longint       probe_cycle [$];
 
   // TRAFFIC STATISTICS
   longint launches_total = 0;
@@ -610,6 +634,10 @@
     for (int port = 0; port < 4; port++) begin
       if (valid[port] !== 1'b1)
         continue;
+      if (hold_probe) begin
+        probe_cycle.push_back(cycle);
+        continue;
+      end
       if (hold_state == 2) begin
         expect_discarded++;
         continue;
@@ -783,6 +811,38 @@
     end
   endfunction
 
+  function automatic string transfers_of(edge_sample_t sample);
+    string seen = "";
+    if (sample.launch_valid === 1'b1 && sample.launch_ready === 1'b1)
+      seen = {seen, " launch"};
+    if (sample.release_valid === 1'b1 && sample.release_ready === 1'b1)
+      seen = {seen, " release"};
+    for (int port = 0; port < 4; port++)
+      if (sample.dispatch_valid[port] === 1'b1 && sample.dispatch_ready[port] === 1'b1)
+        seen = {seen, $sformatf(" dispatch%0d", port)};
+    return seen;
+  endfunction
+
+  // The edge before held every output high with nothing offered, and every
+  // port was offered a transfer at this edge, so the block alone decides it.
+  function automatic void check_offer(longint edge_cycle, string what);
+    edge_sample_t previous;
+    edge_sample_t at;
+    if (!edge_log.exists(edge_cycle - 1) || !edge_log.exists(edge_cycle)) begin
+      fail($sformatf("%s: edges %0d and %0d were not logged", what, edge_cycle - 1, edge_cycle));
+      return;
+    end
+    previous = edge_log[edge_cycle - 1];
+    at = edge_log[edge_cycle];
+    if (previous !== PORTS_HELD)
+      fail($sformatf("%s: ports not held at edge %0d: launch valid %b ready %b, release valid %b ready %b, dispatch valid %b ready %b",
+                     what, edge_cycle - 1, previous.launch_valid, previous.launch_ready, previous.release_valid,
+                     previous.release_ready, previous.dispatch_valid, previous.dispatch_ready));
+    if (at.launch_valid !== 1'b1 || at.release_ready !== 1'b1 || at.dispatch_ready !== 4'hF)
+      fail($sformatf("%s: bench did not offer every port at edge %0d: launch_valid %b, release_ready %b, dispatch ready %b",
+                     what, edge_cycle, at.launch_valid, at.release_ready, at.dispatch_ready));
+  endfunction
+
   // A record behind the head may take its generator read and intake write in
   // the window, unless a packet of it left before the window opened.
   function automatic void check_release_bound();
@@ -823,12 +883,19 @@
 
     build_view();
     launch_taken = 1'b0;
+    view_sample = '{view_launch_valid, view_launch_ready, view_release_valid, view_release_ready,
+                    view_dispatch_valid, view_dispatch_ready};
+    if (edge_log_on)
+      edge_log[cycle] = view_sample;
     if (!checking)
       return;
 
     if (sample_rst_n !== 1'b1) begin
       reset_edges++;
       if (reset_edges == 1) begin
+        reset_fall_edge = cycle;
+        if (sample_mode == MODE_FUNCTIONAL && cycle >= settle_until && transfers_of(view_sample) != "")
+          fail($sformatf("core reset: transfer on%s at the first edge after rst_n fell", transfers_of(view_sample)));
         drop_records();
         clear_counters();
         config_reload();
@@ -1034,6 +1101,14 @@
     int merge_port = -1;
     int merge_index = 0;
 
+    // every port offered at one edge
+    if (cycle + 1 == offer_edge) begin
+      launch_queue.push_back(make_descriptor(8, 1, 1));
+      for (int port = 0; port < 4; port++)
+        ready_mode[port] = READY_HIGH;
+      release_mode = READY_HIGH;
+    end
+
     // launch
     if (launch_taken && launch_queue.size() > 0)
       void'(launch_queue.pop_front());
@@ -2721,17 +2796,278 @@
     check_idle_status();
   endtask
 
+  // RUN 12: RELEASE HELD BY THE CONSUMER
+  // Five done records wait on release_ready: the first on the port, the next
+  // ones in the output stage or still in the slot table. Each is in flight
+  // until its transfer, so a further notice for any of them is excess.
+  task automatic test_release_held();
+    logic [31:0] stray;
+    logic [31:0] excess;
+    longint first;
+    longint count;
+    int slots [4];
+    int counts [4];
+    watchdog_ns = 20000.0;
+    start_run();
+    enable_launches();
+    all_ready();
+    release_mode = READY_LOW;
+    retire_mode = RETIRE_NONE;
+    apb_read_register(REG_ERR_STRAY, stray);
+    apb_read_register(REG_ERR_EXCESS, excess);
+
+    first = record_count;
+    count = packets_total;
+    for (int i = 0; i < 5; i++)
+      launch_queue.push_back(make_descriptor(8, 1, 1));
+    wait_launches(launches_total + 5, 400, "held records");
+    wait_packets(count + 5, 400, "held records");
+    for (int i = 0; i < 5; i++)
+      retire_record(first + i, 8);
+    wait_notices();
+    count = cycle;
+    while (last_release_valid !== 1'b1 && cycle - count < 100)
+      @(posedge clk);
+    if (last_release_valid !== 1'b1)
+      fail("release_valid did not rise for the first done record");
+
+    // notice for the record on the port
+    wait_cycles(40);
+    one_notice(0, record_slot[record_index(first)], 1);
+    wait_notices();
+    wait_cycles(20);
+    check_error_steps(stray, excess, 0, 1, "notice 40 cycles after release_valid rose");
+    check_idle_status();
+
+    // notices for the records behind it
+    for (int port = 0; port < 4; port++) begin
+      slots[port] = record_slot[record_index(first + 1 + port)];
+      counts[port] = 2;
+    end
+    queue_notices(4'hF, slots, counts);
+    wait_notices();
+    wait_cycles(20);
+    check_error_steps(stray, excess, 0, 4, "notices for the four records behind the port");
+    if (releases_total != 0 || last_release_valid !== 1'b1)
+      fail($sformatf("release_ready low: %0d releases, release_valid %b", releases_total, last_release_valid));
+    check_idle_status();
+
+    release_mode = READY_HIGH;
+    wait_until_idle(200, "held records");
+    wait_cycles(20);
+    check_error_steps(stray, excess, 0, 0, "after the held records were released");
+    check_counters();
+    check_idle_status();
+  endtask
+
+  task automatic check_error_steps(inout logic [31:0] stray, inout logic [31:0] excess, input int stray_step,
+                                   input int excess_step, input string what);
+    logic [31:0] stray_now;
+    logic [31:0] excess_now;
+    apb_read_register(REG_ERR_STRAY, stray_now);
+    apb_read_register(REG_ERR_EXCESS, excess_now);
+    if (stray_now !== stray + 32'(stray_step) || excess_now !== excess + 32'(excess_step))
+      fail($sformatf("%s: ERR_STRAY %0d to %0d and ERR_EXCESS %0d to %0d, expected steps of %0d and %0d", what,
+                     stray, stray_now, excess, excess_now, stray_step, excess_step));
+    stray = stray_now;
+    excess = excess_now;
+  endtask
+
+  // RUN 13: HANDSHAKES AT THE FIRST EDGE OF A RESET
+  // Every port is offered a transfer at the first edge at which the core is
+  // in reset, after an edge at which every output was high. A BIST hold
+  // begins at an edge that the bench finds only afterwards, from the notices
+  // that the run discards, so a first run finds the edge and a second run
+  // offers the transfers there.
+  task automatic test_reset_edge();
+    logic [31:0] data;
+    longint start;
+    longint hold;
+    longint hold_delay;
+    watchdog_ns = 40000.0;
+    start_run();
+    enable_launches();
+
+    // core reset
+    hold_ports("core reset");
+    edge_log.delete();
+    edge_log_on = 1'b1;
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b0;
+    offer_edge = cycle + 1;
+    wait_cycles(4);
+    edge_log_on = 1'b0;
+    if (reset_fall_edge != offer_edge)
+      fail($sformatf("bench: core reset seen from edge %0d, expected %0d", reset_fall_edge, offer_edge));
+    check_offer(offer_edge, "core reset");
+    wait_cycles(10);
+    #0.2;
+    rst_n = 1'b1;
+    retire_mode = RETIRE_IN_ORDER;
+    wait_core_out_of_reset();
+    drain("after the core reset");
+    check_counters();
+
+    // first BIST run finds the edge
+    bist_probe(0, start, hold);
+    if (hold < 0)
+      return;
+    hold_delay = hold - start;
+    $display("BIST hold from edge %0d, %0d cycles after the start level rose", hold, hold_delay);
+    if (hold_delay < 1 || hold_delay > 10)
+      fail($sformatf("BIST hold began %0d cycles after the start level rose", hold_delay));
+    check_counters();
+    pulse_core_reset(10);
+    wait_core_out_of_reset();
+
+    // second run offers every port a transfer at that edge
+    hold_ports("BIST hold");
+    bist_probe(hold_delay, start, hold);
+    if (hold < 0)
+      return;
+    if (hold != offer_edge)
+      fail($sformatf("BIST hold began at edge %0d, %0d cycles after the start level rose, and the ports were offered at edge %0d",
+                     hold, hold - start, offer_edge));
+    check_offer(offer_edge, "BIST hold");
+    if (edge_log.exists(hold) && transfers_of(edge_log[hold]) != "")
+      fail($sformatf("BIST hold: transfer on%s at edge %0d, the first of the hold", transfers_of(edge_log[hold]), hold));
+    offer_edge = -1;
+
+    data = '0;
+    while (data[1] !== 1'b1 && cycle - start < 6000)
+      apb_read_register(REG_BIST_STATUS, data);
+    if (data !== 32'h0000_0006)
+      fail($sformatf("BIST_STATUS %h, expected done and pass", data));
+    check_counters();
+    pulse_core_reset(10);
+    wait_core_out_of_reset();
+    all_ready();
+    retire_mode = RETIRE_IN_ORDER;
+    drain("after BIST");
+    check_counters();
+    check_idle_status();
+  endtask
+
+  // A done record waits on release_ready, every dispatch port holds packets
+  // of a second record, and the intake is idle with launch_ready high.
+  task automatic hold_ports(string what);
+    longint first;
+    longint count;
+    feed_period = 0;
+    launch_gate = 1'b1;
+    all_ready();
+    release_mode = READY_LOW;
+    retire_mode = RETIRE_NONE;
+    first = record_count;
+    count = packets_total;
+    launch_queue.push_back(make_descriptor(8, 1, 1));
+    wait_launches(launches_total + 1, 400, what);
+    wait_packets(count + 1, 400, what);
+    retire_record(first, 8);
+    wait_notices();
+    for (int port = 0; port < 4; port++)
+      ready_mode[port] = READY_LOW;
+    launch_queue.push_back(make_descriptor(64, 16, 1));
+    wait_launches(launches_total + 1, 400, what);
+    wait_cycles(200);
+  endtask
+
+  // BIST started through the TAP with a notice for a free slot at every
+  // edge around the start. Notices from the hold's first edge on are
+  // discarded, so ERR_DISCARDED gives that edge. With a delay, every port is
+  // offered a transfer at the edge that many cycles after the start level rose.
+  task automatic bist_probe(input longint delay, output longint start, output longint hold);
+    logic [31:0] value;
+    logic [31:0] discarded;
+    longint      count;
+    tap_load(IR_BIST_CONTROL);
+    tap_shift_dr(1, 32'h0, value);
+    if (slot_record[200] >= 0)
+      fail("bench: slot 200 holds a record, so it cannot take stray notices");
+    probe_cycle.delete();
+    hold_probe = 1'b1;
+    edge_log.delete();
+    edge_log_on = 1'b1;
+    steady_slot = 200;
+    steady_count = 1;
+    steady_valid = 4'b0001;
+    tap_shift_dr(1, 32'h1, value);
+    start = cycle;
+    if (delay > 0)
+      offer_edge = start + delay;
+    hold_state = 2;
+    hold_from = start + 10;
+    wait_cycles(20);
+    steady_valid = '0;
+    wait_cycles(4);
+    hold_probe = 1'b0;
+    edge_log_on = 1'b0;
+
+    apb_read_register(REG_ERR_DISCARDED, discarded);
+    count = longint'(discarded) - expect_discarded;
+    hold = -1;
+    if (count < 1 || count >= probe_cycle.size())
+      fail($sformatf("BIST start: %0d of %0d notices discarded, so the hold's first edge is not among them", count,
+                     probe_cycle.size()));
+    else
+      hold = probe_cycle[probe_cycle.size() - count];
+    foreach (probe_cycle[i]) begin
+      if (hold >= 0 && probe_cycle[i] >= hold)
+        expect_discarded++;
+      else if (hold >= 0 && hold - probe_cycle[i] > DONE_BOUND)
+        expect_stray++;
+      else
+        expect_stray_or_none++;
+    end
+  endtask
+
+  // RUN 14: IDCODE OF VERSION 1.1
+  task automatic test_idcode();
+    logic [31:0] value;
+    watchdog_ns = 10000.0;
+    start_run();
+    tap_reset_by_trst();
+    tap_move(1'b0);
+    tap_shift_dr(32, 32'h0, value);
+    check_idcode(value, "first scan after TRST");
+    tap_load(IR_IDCODE);
+    tap_shift_dr(32, 32'h0, value);
+    check_idcode(value, "IDCODE instruction");
+    tap_load(IR_BYPASS);
+    tap_reset_by_tms();
+    tap_shift_dr(32, 32'h0, value);
+    check_idcode(value, "after Test-Logic-Reset by TMS");
+  endtask
+
+  function automatic void check_idcode(logic [31:0] value, string what);
+    if (value !== IDCODE_1_1)
+      fail($sformatf("%s: IDCODE %h (version %0d), expected %h (version 2)", what, value, value[31:28], IDCODE_1_1));
+  endfunction
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "launch_rate": test_launch_rate();
       "random": test_random();
-      "stall": test_stall();
-      "resets": test_resets();
+      "stall": begin
+        watchdog_more_ns = 20000.0;
+        test_release_held();
+        test_stall();
+      end
+      "resets": begin
+        watchdog_more_ns = 40000.0;
+        test_reset_edge();
+        test_resets();
+      end
       "errors": test_errors();
       "borrow": test_borrow();
       "bist": test_bist();
-      "tap": test_tap();
+      "tap": begin
+        watchdog_more_ns = 10000.0;
+        test_tap();
+        test_idcode();
+      end
       "large": test_large();
       "slots": test_slots();
       default: fail($sformatf("no run named %s", test_name));
@@ -2739,9 +3075,11 @@
   endtask
 
   // WATCHDOG
-  // Every run but the large grids was sized at four lanes.
+  // Every run but the large grids was sized at four lanes. A run that goes on
+  // with a second test adds that test's time.
   initial begin
     #1.0;
+    watchdog_ns = watchdog_ns + watchdog_more_ns;
     if (test_name != "large")
       watchdog_ns = watchdog_ns * 4.0 / LANES;
     #(watchdog_ns);
