--- a/tb/expander_tb.sv	2026-12-25 06:58:33.915566552 +0000
+++ b/tb/expander_tb.sv	2026-12-25 06:58:33.918552751 +0000
@@ -11,6 +11,7 @@
   localparam int CONFIG_LATENCY = 40;      // core cycles from the end of the write's access phase
   localparam int RESET_NOTICE_WINDOW = 3;  // cycles after rst_n rises
   localparam int RESET_DISCARD_EDGES = 2;  // edges after rst_n rises with the core still in reset
+  localparam int LAUNCH_GAP_LIMIT = 4;     // edges with launch_valid high and no launch, at most one fewer
 
   localparam int KIND_NORMAL = 0;
   localparam int KIND_EMPTY = 1;
@@ -189,6 +190,7 @@
   longint launches_total = 0;
   longint releases_total = 0;
   longint packets_total = 0;
+  longint dispatch_transfers = 0;        // packets the model refused too
   longint groups_total = 0;
   longint release_ready_low = -1;        // last cycle with release_ready low
 
@@ -326,7 +328,9 @@
     end
   endfunction
 
-  // The core loses its word in a core reset and takes the present one.
+  // The core loses its word in a core reset and asks for it again. Only the
+  // registers as the reset ends can be in force after it, so a write that
+  // ended during the reset leaves no older word as a candidate.
   function automatic void config_reload();
     config_enable = '{apb_enable_reg};
     config_slot_limit = '{apb_slot_limit_reg};
@@ -877,6 +881,47 @@
     end
   endfunction
 
+  // GAPS BETWEEN LAUNCHES
+  // While the configuration in force allows launches and the slot limit is
+  // not near, launch_ready may stay low for fewer than LAUNCH_GAP_LIMIT edges
+  // in a row with launch_valid high. launch_ready comes from a flop, so the
+  // slot limit counts as near one record early.
+  bit     gap_check = 1'b0;
+  longint gap_start = -1;
+  int     gap_length = 0;
+  int     gap_longest = 0;
+  int     gap_in_flight = 0;
+
+  function automatic void end_launch_gap();
+    if (gap_length > gap_longest)
+      gap_longest = gap_length;
+    if (gap_length >= LAUNCH_GAP_LIMIT)
+      fail($sformatf("launch_ready low for %0d edges from edge %0d with launch_valid high, %0d records in flight and launches allowed",
+                     gap_length, gap_start, gap_in_flight));
+    gap_length = 0;
+  endfunction
+
+  function automatic void check_launch_gap(bit closed);
+    bit free;
+    int limit = 256;
+    free = gap_check && !closed && view_launch_valid === 1'b1;
+    for (int i = config_floor(cycle); i < config_slot_limit.size(); i++) begin
+      free &= config_enable[i];
+      if (config_slot_limit[i] < limit)
+        limit = config_slot_limit[i];
+    end
+    free &= in_flight + 1 < limit;
+    if (free && view_launch_ready !== 1'b1) begin
+      if (gap_length == 0) begin
+        gap_start = cycle;
+        gap_in_flight = in_flight;
+      end
+      gap_length++;
+    end else begin
+      end_launch_gap();
+    end
+  endfunction
+
   function automatic void process_edge();
     bit closed;
     bit hold_rule;
@@ -910,10 +955,13 @@
                          view_launch_ready, view_dispatch_valid, view_release_valid));
       end
       last_hold_rule = 1'b0;
+      gap_length = 0;
       return;
     end
-    if (reset_edges != 0)
+    if (reset_edges != 0) begin
       reset_release_cycle = cycle;
+      config_reload();
+    end
     reset_edges = 0;
 
     if (hold_state == 2 && cycle == hold_from)
@@ -965,6 +1013,8 @@
                        (view_release_valid === 1'b1) ? ", one of them waiting on release_ready" : ""));
     end
 
+    check_launch_gap(closed);
+
     if (view_release_ready !== 1'b1)
       release_ready_low = cycle;
 
@@ -972,8 +1022,10 @@
     if (view_release_valid === 1'b1 && view_release_ready === 1'b1)
       on_release(view_release_data);
     for (int port = 0; port < 4; port++) begin
-      if (view_dispatch_valid[port] === 1'b1 && view_dispatch_ready[port] === 1'b1)
+      if (view_dispatch_valid[port] === 1'b1 && view_dispatch_ready[port] === 1'b1) begin
+        dispatch_transfers++;
         on_dispatch(port, view_dispatch_data[port]);
+      end
     end
     if (view_launch_valid === 1'b1 && view_launch_ready === 1'b1) begin
       on_launch(view_launch_data);
@@ -1006,6 +1058,9 @@
   logic [3:0]   steady_valid = '0;           // notices held on the retire ports
   int           steady_slot = 0;
   int           steady_count = 0;
+  bit           steady_each = 1'b0;          // a slot and count of its own on each port
+  int           steady_slots [4] = '{default: 0};
+  int           steady_counts [4] = '{default: 0};
   int           descriptor_serial = 0;
 
   function automatic logic [127:0] make_descriptor(int x, int y, int z, logic [15:0] reserved = '0);
@@ -1144,8 +1199,8 @@
     if (steady_valid != '0) begin
       retire_valid = steady_valid;
       for (int port = 0; port < 4; port++) begin
-        retire_slot[port] = 8'(steady_slot);
-        retire_count[port] = 4'(steady_count);
+        retire_slot[port] = 8'(steady_each ? steady_slots[port] : steady_slot);
+        retire_count[port] = 4'(steady_each ? steady_counts[port] : steady_count);
       end
     end else if (notice_valid_queue.size() > 0) begin
       logic [31:0] slots;
@@ -1184,6 +1239,14 @@
     drive_inputs();
   end
 
+  // APB READY IN THE APB RESET
+  // apb_ready is low while apb_rst_n is low, in every mode, so no access
+  // completes at an apb_clk edge in the reset.
+  always @(posedge apb_clk) begin
+    if (apb_rst_n === 1'b0 && apb_ready !== 1'b0)
+      fail($sformatf("apb_ready %b at an apb_clk edge with apb_rst_n low", apb_ready));
+  end
+
   // WAITING
   task automatic wait_cycles(int count);
     repeat (count) @(posedge clk);
@@ -2878,9 +2941,9 @@
   // RUN 13: HANDSHAKES AT THE FIRST EDGE OF A RESET
   // Every port is offered a transfer at the first edge at which the core is
   // in reset, after an edge at which every output was high. A BIST hold
-  // begins at an edge that the bench finds only afterwards, from the notices
-  // that the run discards, so a first run finds the edge and a second run
-  // offers the transfers there.
+  // begins at an edge that the bench finds only afterwards, from the fall of
+  // launch_ready, so a first run finds the edge and a second run offers the
+  // transfers there.
   task automatic test_reset_edge();
     logic [31:0] data;
     longint start;
@@ -2976,13 +3039,13 @@
   endtask
 
   // BIST started through the TAP with a notice for a free slot at every
-  // edge around the start. Notices from the hold's first edge on are
-  // discarded, so ERR_DISCARDED gives that edge. With a delay, every port is
-  // offered a transfer at the edge that many cycles after the start level rose.
+  // edge around the start. launch_ready is high before the hold and low from
+  // its first edge on, which gives that edge. The notices from the edge before,
+  // which sets the hold, are discarded, and the earlier ones are stray. With a
+  // delay, every port is offered a transfer at the edge that many cycles after
+  // the start level rose.
   task automatic bist_probe(input longint delay, output longint start, output longint hold);
     logic [31:0] value;
-    logic [31:0] discarded;
-    longint      count;
     tap_load(IR_BIST_CONTROL);
     tap_shift_dr(1, 32'h0, value);
     if (slot_record[200] >= 0)
@@ -3006,24 +3069,28 @@
     hold_probe = 1'b0;
     edge_log_on = 1'b0;
 
-    apb_read_register(REG_ERR_DISCARDED, discarded);
-    count = longint'(discarded) - expect_discarded;
-    hold = -1;
-    if (count < 1 || count >= probe_cycle.size())
-      fail($sformatf("BIST start: %0d of %0d notices discarded, so the hold's first edge is not among them", count,
-                     probe_cycle.size()));
-    else
-      hold = probe_cycle[probe_cycle.size() - count];
+    hold = hold_first_edge(start);
+    if (hold < 0)
+      fail("BIST start: launch_ready did not fall within 20 cycles of the start level");
     foreach (probe_cycle[i]) begin
-      if (hold >= 0 && probe_cycle[i] >= hold)
+      if (hold < 0)
+        expect_stray_or_none++;
+      else if (probe_cycle[i] >= hold - 1)
         expect_discarded++;
-      else if (hold >= 0 && hold - probe_cycle[i] > DONE_BOUND)
-        expect_stray++;
       else
-        expect_stray_or_none++;
+        expect_stray++;
     end
   endtask
 
+  // First edge of a BIST hold in the edge log: launch_ready low there and
+  // high at the edge before, within 20 cycles of the start level, else -1.
+  function automatic longint hold_first_edge(longint start);
+    for (longint edge_cycle = start; edge_cycle <= start + 20; edge_cycle++)
+      if (edge_log.exists(edge_cycle) && edge_log[edge_cycle].launch_ready === 1'b0)
+        return (edge_log.exists(edge_cycle - 1) && edge_log[edge_cycle - 1].launch_ready === 1'b1) ? edge_cycle : -1;
+    return -1;
+  endfunction
+
   // RUN 14: IDCODE OF VERSION 1.1
   task automatic test_idcode();
     logic [31:0] value;
@@ -3261,10 +3328,549 @@
     check_idle_status();
   endtask
 
+  // RUN 16: LAUNCHES BEHIND RECORDS WITH NO PACKETS
+  // Forty records of 16 packets fill the dispatch buffers while every array
+  // holds ready low, and sixty records that send no packets queue behind
+  // them, then records of one packet with launch_valid held high. Once the
+  // arrays take packets again the generator meets the sixty rows one after
+  // another, and the intake must still take a launch every 4 cycles.
+  task automatic test_launch_gaps();
+    watchdog_ns = 10000.0;
+    if (tck_run)
+      tap_stop();
+    start_run();
+    enable_launches();
+    release_mode = READY_HIGH;
+    retire_mode = RETIRE_IN_ORDER;
+    wait_config();
+    gap_longest = 0;
+    gap_check = 1'b1;
+
+    launch_gap_phase("descriptor errors", KIND_DESCRIPTOR);
+    launch_gap_phase("empty grids", KIND_EMPTY);
+    set_group_limit(128);
+    wait_config();
+    launch_gap_phase("group-limit errors", KIND_GROUP);
+
+    gap_check = 1'b0;
+    set_group_limit(64'hFFFF_FFFF_FFFF);
+    wait_config();
+    drain("launch gaps drain");
+    check_counters();
+    check_idle_status();
+  endtask
+
+  task automatic launch_gap_phase(string what, int kind);
+    longint first_launch = launches_total;
+    longint first_packet = packets_total;
+    int     longest = gap_longest;
+    gap_longest = 0;
+    for (int port = 0; port < 4; port++)
+      ready_mode[port] = READY_LOW;
+    for (int i = 0; i < 40; i++)
+      launch_queue.push_back(make_descriptor(64, 2, 1));
+    for (int i = 0; i < 60; i++) begin
+      case (kind)
+        KIND_DESCRIPTOR: launch_queue.push_back(make_descriptor(8, 1, 1, 16'h0010));
+        KIND_GROUP: launch_queue.push_back(make_descriptor(8, 17, 1));
+        default: begin
+          case (i % 4)
+            0: launch_queue.push_back(make_descriptor(0, 4, 1));
+            1: launch_queue.push_back(make_descriptor(8, 0, 2));
+            2: launch_queue.push_back(make_descriptor(3, 3, 0));
+            default: launch_queue.push_back(make_descriptor(0, 0, 0));
+          endcase
+        end
+      endcase
+    end
+    feed_x = 8;
+    feed_y = 1;
+    feed_z = 1;
+    feed_limit = 4;
+    feed_period = 1;
+    wait_launches(first_launch + 100, 2000, what);
+    wait_cycles(20);
+
+    // every packet retires in the cycle after its transfer
+    all_ready();
+    wait_packets(first_packet + 40 * 16 + 40, 4000, what);
+    feed_period = 0;
+    wait_until_idle(2000, what);
+    end_launch_gap();
+    $display("launch gaps, %s: longest run of edges with launch_valid high and no launch %0d", what, gap_longest);
+    if (longest > gap_longest)
+      gap_longest = longest;
+  endtask
+
+  // RUN 17: CONFIGURATION WRITTEN DURING A CORE RESET
+  // The registers keep their values through a core reset, and the core asks
+  // for them again after it. A write that ends well inside the reset must be
+  // in force from the first launch after it, with no older word before it.
+  task automatic test_reset_config();
+    logic [31:0] data;
+    longint count;
+    longint packets;
+    watchdog_ns = 10000.0;
+    if (tck_run)
+      tap_stop();
+    start_run();
+    enable_launches();
+    all_ready();
+    retire_mode = RETIRE_IN_ORDER;
+    wait_config();
+    for (int i = 0; i < 4; i++)
+      launch_queue.push_back(make_descriptor(8, 1, 1));
+    drain("before the core reset");
+
+    // enable cleared during the reset, launch_valid high from its start
+    reset_around_write(REG_CONTROL, 32'h0, 1'b0, 1);
+    count = launches_total;
+    wait_cycles(300);
+    $display("reset_config: %0d launches in 300 cycles after the core reset with enable written 0", launches_total - count);
+    if (launches_total != count)
+      fail($sformatf("reset_config: %0d launches accepted after a core reset during which CONTROL.enable was written 0",
+                     launches_total - count));
+    wait_core_out_of_reset();
+    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL written 0 in a core reset");
+    enable_launches();
+    drain("after enable written 0 in a core reset");
+    check_counters();
+
+    // group limit 0 written during the reset, low word then high word
+    reset_around_write(REG_GROUP_LIMIT_LO, 32'h0, 1'b1, 20);
+    count = launches_total;
+    packets = dispatch_transfers;
+    wait_launches(count + 20, 2000, "records after a core reset with group limit 0");
+    wait_cycles(100);
+    $display("reset_config: %0d packets for 20 records after the core reset with group limit 0",
+             dispatch_transfers - packets);
+    if (dispatch_transfers != packets)
+      fail($sformatf("reset_config: %0d packets sent for 20 records launched after a core reset during which the group limit was written 0",
+                     dispatch_transfers - packets));
+    wait_core_out_of_reset();
+    apb_read_register(REG_ERR_GROUP_LIMIT, data);
+    $display("reset_config: ERR_GROUP_LIMIT %0d", data);
+    if (data !== 32'd20)
+      fail($sformatf("reset_config: ERR_GROUP_LIMIT %0d after 20 records over a group limit of 0 written during the core reset",
+                     data));
+    drain("after group limit 0 written in a core reset");
+    check_counters();
+    set_group_limit(64'hFFFF_FFFF_FFFF);
+    for (int i = 0; i < 8; i++)
+      launch_queue.push_back(make_descriptor(16, 2, 1));
+    drain("reset config drain");
+    check_counters();
+    check_idle_status();
+  endtask
+
+  // rst_n low for at least 80 cycles, with the write ending about 40 cycles
+  // after rst_n falls and at least 40 cycles before it rises. With group set,
+  // the low word is followed by a high word of 0. Records of one packet wait
+  // on the launch port from the fall on.
+  task automatic reset_around_write(logic [11:0] address, logic [31:0] data, bit group, int records);
+    longint fall;
+    longint written;
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b0;
+    fall = cycle;
+    for (int i = 0; i < records; i++)
+      launch_queue.push_back(make_descriptor(8, 1, 1));
+    wait_cycles(group ? 4 : 16);
+    apb_write_register(address, data);
+    if (group)
+      apb_write_register(REG_GROUP_LIMIT_HI, 32'h0);
+    written = cycle;
+    while (cycle < fall + 80 || cycle < written + 40)
+      @(posedge clk);
+    #0.2;
+    rst_n = 1'b1;
+    $display("reset_config: write of %h to %h ended %0d cycles after rst_n fell and %0d before it rose", data,
+             group ? REG_GROUP_LIMIT_HI : address, written - fall, cycle - written);
+  endtask
+
+  // RUN 18: APB RESET IN THE LAST CYCLE OF AN ACCESS
+  // apb_rst_n falls after the edge at which apb_ready rose and before the
+  // edge at which the requester would take it, at a different point of the
+  // cycle each time. The access must not complete at that edge.
+  task automatic test_apb_reset_ready();
+    realtime offsets [6] = '{0.4, 1.5, 3.0, 4.6, 6.5, 9.5};
+    int      cut = 0;
+    int      high;
+    watchdog_ns = 10000.0;
+    if (tck_run)
+      tap_stop();
+    start_run();
+    for (int access = 0; access < 12; access++) begin
+      case (access % 4)
+        0: apb_cut_access(1'b1, REG_CONTROL, 32'h1, offsets[access % 6], high);
+        1: apb_cut_access(1'b1, REG_SLOT_LIMIT, 32'd100, offsets[access % 6], high);
+        2: apb_cut_access(1'b0, REG_STATUS, 32'h0, offsets[access % 6], high);
+        default: apb_cut_access(1'b0, REG_ERR_STRAY, 32'h0, offsets[access % 6], high);
+      endcase
+      cut += high;
+    end
+    $display("apb_reset_ready: apb_ready high at the edge after apb_rst_n fell in %0d of 12 accesses", cut);
+    if (cut != 0)
+      fail($sformatf("apb_reset_ready: apb_ready still high at the edge after apb_rst_n fell in %0d of 12 accesses", cut));
+    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after the APB resets");
+    apb_expect(REG_SLOT_LIMIT, 32'hFFFF_FFFF, 32'd256, "SLOT_LIMIT after the APB resets");
+    wait_core_out_of_reset();
+
+    enable_launches();
+    all_ready();
+    retire_mode = RETIRE_IN_ORDER;
+    for (int i = 0; i < 8; i++)
+      launch_queue.push_back(make_descriptor(16, 2, 1));
+    drain("after the APB resets");
+    check_counters();
+    check_idle_status();
+  endtask
+
+  // cut is 1 when apb_ready is still high just before the edge after the
+  // fall. A write may have reached its register when apb_ready rose, so its
+  // word is a candidate until the reset values follow it.
+  task automatic apb_cut_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                                input realtime offset_ns, output int cut);
+    int waits = 0;
+    cut = 0;
+    @(negedge apb_clk);
+    apb_sel = 1'b1;
+    apb_enable = 1'b0;
+    apb_write = write;
+    apb_addr = address;
+    apb_wdata = wdata;
+    @(negedge apb_clk);
+    apb_enable = 1'b1;
+    forever begin
+      @(posedge apb_clk);
+      #0.1;
+      if (apb_ready === 1'b1)
+        break;
+      waits++;
+      if (waits > 2000) begin
+        fail($sformatf("apb_reset_ready: access to %h never raised apb_ready", address));
+        break;
+      end
+    end
+    #(offset_ns - 0.1);
+    apb_rst_n = 1'b0;
+    if (write)
+      apb_track_write(address, wdata);
+    #(10.0 - offset_ns - 0.05);
+    if (apb_ready !== 1'b0) begin
+      cut = 1;
+      $display("apb_reset_ready: %s of %h: apb_ready %b at the edge %0.1f ns after apb_rst_n fell",
+               write ? "write" : "read", address, apb_ready, 10.0 - offset_ns);
+    end
+    repeat (4) @(posedge apb_clk);
+    @(negedge apb_clk);
+    apb_sel = 1'b0;
+    apb_enable = 1'b0;
+    apb_write = 1'b0;
+    @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    apb_enable_reg = 1'b0;
+    apb_slot_limit_reg = 256;
+    apb_group_limit_reg = 64'hFFFF_FFFF_FFFF;
+    apb_group_low_held = 64'hFFFF_FFFF;
+    config_commit();
+    repeat (4) @(posedge apb_clk);
+  endtask
+
+  // RUN 19: NOTICES ACROSS THE START AND END OF A BIST HOLD
+  // A notice on every retire port at every edge while BIST starts through
+  // the TAP. Before the edge that sets the hold each notice counts as a stray,
+  // count or excess error, and from that edge on as discarded, so every
+  // notice is counted exactly once. The core reset that ends the hold clears
+  // the counters and discards its own notices uncounted.
+  task automatic test_hold_notices();
+    int slots [4];
+    int counts [4];
+    longint first;
+    longint count;
+    longint released;
+    logic [31:0] stray;
+    logic [31:0] discarded;
+    watchdog_ns = 20000.0;
+    if (tck_run)
+      tap_stop();
+    start_run();
+    enable_launches();
+    all_ready();
+    wait_config();
+
+    // slots not in flight
+    slots = '{200, 201, 202, 203};
+    counts = '{1, 1, 1, 1};
+    hold_notice_run("stray notices", slots, counts, REG_ERR_STRAY);
+    pulse_core_reset(10);
+    wait_core_out_of_reset();
+
+    // bad counts
+    counts = '{0, 9, 12, 15};
+    hold_notice_run("bad counts", slots, counts, REG_ERR_COUNT);
+    pulse_core_reset(10);
+    wait_core_out_of_reset();
+
+    // done records that release_ready holds in flight, one for each port
+    release_mode = READY_LOW;
+    retire_mode = RETIRE_NONE;
+    first = record_count;
+    count = packets_total;
+    released = releases_total;
+    for (int i = 0; i < 5; i++)
+      launch_queue.push_back(make_descriptor(8, 1, 1));
+    wait_launches(launches_total + 5, 400, "held records");
+    wait_packets(count + 5, 400, "held records");
+    for (int i = 0; i < 5; i++)
+      retire_record(first + i, 8);
+    wait_notices();
+    wait_cycles(30);
+    if (release_order.size() != 5 || releases_total != released)
+      fail($sformatf("hold_notices: %0d records in flight and %0d released with release_ready low, expected 5 and 0",
+                     release_order.size(), releases_total - released));
+    for (int port = 0; port < 4; port++) begin
+      slots[port] = record_slot[record_index(first + 1 + port)];
+      counts[port] = 1;
+    end
+    hold_notice_run("excess notices", slots, counts, REG_ERR_EXCESS);
+
+    // stray notices through the core reset that ends the hold
+    for (int port = 0; port < 4; port++) begin
+      steady_slots[port] = 200 + port;
+      steady_counts[port] = 1;
+    end
+    steady_each = 1'b1;
+    steady_valid = 4'hF;
+    wait_cycles(20);
+    pulse_core_reset(10);
+    wait_cycles(40);
+    steady_valid = '0;
+    steady_each = 1'b0;
+    wait_cycles(4);
+    wait_core_out_of_reset();
+    apb_read_register(REG_ERR_STRAY, stray);
+    apb_read_register(REG_ERR_DISCARDED, discarded);
+    $display("hold_notices: end of the hold: ERR_STRAY %0d, ERR_DISCARDED %0d", stray, discarded);
+    if (discarded !== 32'd0 || longint'(stray) < expect_stray || longint'(stray) > expect_stray + expect_stray_or_none)
+      fail($sformatf("hold_notices: notices through the core reset that ends the hold: ERR_STRAY %0d and ERR_DISCARDED %0d, expected %0d to %0d and 0",
+                     stray, discarded, expect_stray, expect_stray + expect_stray_or_none));
+    check_counters();
+
+    all_ready();
+    retire_mode = RETIRE_IN_ORDER;
+    for (int i = 0; i < 8; i++)
+      launch_queue.push_back(make_descriptor(16, 2, 1));
+    drain("hold notices drain");
+    check_counters();
+    check_idle_status();
+  endtask
+
+  task automatic read_notice_counters(output longint values [4]);
+    logic [11:0] address [4] = '{REG_ERR_STRAY, REG_ERR_COUNT, REG_ERR_EXCESS, REG_ERR_DISCARDED};
+    logic [31:0] data;
+    for (int i = 0; i < 4; i++) begin
+      apb_read_register(address[i], data);
+      values[i] = longint'(data);
+    end
+  endtask
+
+  // The notices start ahead of the TAP's instruction scan and stop 40 cycles
+  // after the start level rises. launch_ready gives the hold's first edge, and
+  // the edge before it sets the hold. The hold stays until a core reset.
+  task automatic hold_notice_run(string what, int slots [4], int counts [4], logic [11:0] outcome);
+    logic [11:0] address [4] = '{REG_ERR_STRAY, REG_ERR_COUNT, REG_ERR_EXCESS, REG_ERR_DISCARDED};
+    string       names [4] = '{"ERR_STRAY", "ERR_COUNT", "ERR_EXCESS", "ERR_DISCARDED"};
+    longint      first_values [4];
+    longint      last_values [4];
+    longint      step [4];
+    logic [31:0] value;
+    longint      start;
+    longint      sent;
+    longint      counted;
+    longint      hold;
+    longint      discarded;
+    string       steps;
+
+    read_notice_counters(first_values);
+    probe_cycle.delete();
+    edge_log.delete();
+    edge_log_on = 1'b1;
+    hold_probe = 1'b1;
+    steady_slots = slots;
+    steady_counts = counts;
+    steady_each = 1'b1;
+    steady_valid = 4'hF;
+    tap_load(IR_BIST_CONTROL);
+    tap_shift_dr(1, 32'h0, value);
+    tap_shift_dr(1, 32'h1, value);
+    start = cycle;
+    hold_state = 2;
+    hold_from = start + 10;
+    wait_cycles(40);
+    steady_valid = '0;
+    steady_each = 1'b0;
+    wait_cycles(4);
+    hold_probe = 1'b0;
+    edge_log_on = 1'b0;
+    read_notice_counters(last_values);
+
+    sent = probe_cycle.size();
+    counted = 0;
+    steps = "";
+    for (int i = 0; i < 4; i++) begin
+      step[i] = last_values[i] - first_values[i];
+      counted += step[i];
+      steps = {steps, $sformatf(", %s +%0d", names[i], step[i])};
+    end
+    $display("hold_notices: %s: %0d notices sent%s", what, sent, steps);
+    if (counted != sent)
+      fail($sformatf("hold_notices: %s across the BIST start: %0d notices sent, %0d counted%s", what, sent, counted,
+                     steps));
+    for (int i = 0; i < 3; i++)
+      if (address[i] != outcome && step[i] != 0)
+        fail($sformatf("hold_notices: %s: %s counted %0d of them", what, names[i], step[i]));
+
+    hold = hold_first_edge(start);
+    if (hold < 0) begin
+      fail($sformatf("hold_notices: %s: launch_ready did not fall within 20 cycles of the start level", what));
+      return;
+    end
+    discarded = 0;
+    foreach (probe_cycle[i])
+      if (probe_cycle[i] >= hold - 1)
+        discarded++;
+    $display("hold_notices: %s: hold from edge %0d, %0d cycles after the start level rose, %0d notices from the edge before on",
+             what, hold, hold - start, discarded);
+    if (hold - start < 1 || hold - start > 10)
+      fail($sformatf("hold_notices: %s: hold began %0d cycles after the start level rose", what, hold - start));
+    if (step[3] != discarded)
+      fail($sformatf("hold_notices: %s: ERR_DISCARDED +%0d, expected %0d for the notices from the edge that set the hold on",
+                     what, step[3], discarded));
+  endtask
+
+  // RUN 20: MERGED NOTICES IN EVERY SLOT
+  // Four batches of 64 records pass once through the ring, and the records of
+  // a batch are retired in pairs. Both records of a pair have notices on the
+  // ports at each edge, so the merged sums of 15 to 32 groups come with the
+  // earliest port of the slot on port 0, 1 or 2, and with the other record's
+  // notices on the ports between. The pairs finish from the middle of the
+  // batch outwards, so the first record of the batch is the last one done.
+  localparam int MERGE_STEPS = 18;
+  localparam int MERGE_RECORD [MERGE_STEPS][4] = '{  // 0 and 1: record of the pair, -1: no notice
+    '{0, 0, 1, 1}, '{1, 0, 0, 1}, '{0, 1, 0, 1}, '{0, 0, 0, 1}, '{1, 1, 1, 0}, '{1, 0, 0, 0},
+    '{1, 1, 0, 0}, '{0, 0, 0, 0}, '{1, 1, 1, -1}, '{-1, 1, 1, 1}, '{0, 0, 0, 0}, '{1, 1, 1, 1},
+    '{0, 0, 0, 0}, '{1, 1, 1, 1}, '{0, 1, 1, 1}, '{0, 0, 1, 1}, '{1, 0, 0, 0}, '{0, 0, 1, 1}
+  };
+  localparam int MERGE_COUNT [MERGE_STEPS][4] = '{
+    '{8, 8, 8, 8}, '{8, 8, 8, 8}, '{8, 8, 8, 8}, '{8, 8, 8, 1}, '{8, 8, 1, 4}, '{2, 8, 8, 1},
+    '{4, 4, 8, 8}, '{4, 4, 4, 4}, '{8, 7, 1, 0}, '{0, 8, 8, 8}, '{8, 8, 8, 8}, '{8, 8, 8, 7},
+    '{8, 8, 8, 1}, '{5, 6, 7, 8}, '{1, 8, 8, 4}, '{8, 7, 8, 8}, '{3, 8, 8, 3}, '{8, 8, 8, 8}
+  };
+
+  task automatic test_merged_notices();
+    longint groups [2] = '{0, 0};
+    longint pair [2];
+    longint first;
+    longint packets;
+    longint released;
+    longint done;
+    int     head;
+    int     slots [4];
+    int     counts [4];
+    logic [3:0]  valid;
+    logic [31:0] stray;
+    logic [31:0] count_errors;
+    logic [31:0] excess;
+
+    if (tck_run)
+      tap_stop();
+    start_run();
+    enable_launches();
+    all_ready();
+    retire_mode = RETIRE_NONE;
+
+    for (int step = 0; step < MERGE_STEPS; step++)
+      for (int port = 0; port < 4; port++)
+        if (MERGE_RECORD[step][port] >= 0)
+          groups[MERGE_RECORD[step][port]] += MERGE_COUNT[step][port];
+
+    for (int batch = 0; batch < 4; batch++) begin
+      // launch and dispatch
+      first = record_count;
+      packets = packets_total;
+      released = releases_total;
+      for (int i = 0; i < 64; i++)
+        launch_queue.push_back(make_descriptor(int'(groups[i / 32]), 1, 1));
+      wait_launches(launches_total + 64, 1000, "merged notices");
+      wait_packets(packets + 32 * ((groups[0] + 7) / 8 + (groups[1] + 7) / 8), 4000, "merged notices");
+      for (int i = 0; i < 64; i++)
+        array_forget(first + i);
+
+      // pairs from the middle outwards
+      for (int k = 0; k < 32; k++) begin
+        pair[0] = first + 31 - k;
+        pair[1] = first + 32 + k;
+        for (int step = 0; step < MERGE_STEPS; step++) begin
+          valid = '0;
+          for (int port = 0; port < 4; port++) begin
+            slots[port] = 0;
+            counts[port] = 0;
+            if (MERGE_RECORD[step][port] >= 0) begin
+              valid[port] = 1'b1;
+              slots[port] = record_slot[record_index(pair[MERGE_RECORD[step][port]])];
+              counts[port] = MERGE_COUNT[step][port];
+            end
+          end
+          queue_notices(valid, slots, counts);
+        end
+      end
+
+      // nothing leaves before the first record's last notice
+      head = record_index(first);
+      while (record_complete[head] < 0 && cycle - record_accept[head] < 20000)
+        @(posedge clk);
+      if (releases_total != released)
+        fail($sformatf("merged_notices: batch from slot %0d: %0d records released before the last notice of slot %0d",
+                       record_slot[head], releases_total - released, record_slot[head]));
+
+      // then the whole batch, in allocation order
+      done = record_complete[head];
+      while (releases_total < released + 64 && cycle - done < 64 * RELEASE_BOUND)
+        @(posedge clk);
+      if (releases_total < released + 64) begin
+        int index = record_index(release_order[0]);
+        fail($sformatf("merged_notices: batch from slot %0d: %0d of 64 records released %0d cycles after the last notice, record %0d of slot %0d held with all %0d groups retired",
+                       record_slot[head], releases_total - released, cycle - done, release_order[0],
+                       record_slot[index], record_groups[index]));
+        return;
+      end
+      $display("merged_notices: slots %0d to %0d, 64 records released %0d cycles after the last notice of slot %0d",
+               record_slot[head], (record_slot[head] + 63) % 256, last_release - done, record_slot[head]);
+
+      // correct notices count no error
+      wait_cycles(20);
+      apb_read_register(REG_ERR_STRAY, stray);
+      apb_read_register(REG_ERR_COUNT, count_errors);
+      apb_read_register(REG_ERR_EXCESS, excess);
+      if (stray !== 32'd0 || count_errors !== 32'd0 || excess !== 32'd0)
+        fail($sformatf("merged_notices: batch from slot %0d: ERR_STRAY %0d, ERR_COUNT %0d, ERR_EXCESS %0d, expected 0",
+                       record_slot[head], stray, count_errors, excess));
+    end
+
+    check_counters();
+    check_idle_status();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
-      "launch_rate": test_launch_rate();
+      "launch_rate": begin
+        watchdog_more_ns = 10000.0;
+        test_launch_rate();
+        test_launch_gaps();
+      end
       "random": test_random();
       "stall": begin
         watchdog_more_ns = 20000.0;
@@ -3272,13 +3878,26 @@
         test_stall();
       end
       "resets": begin
-        watchdog_more_ns = 40000.0;
+        watchdog_more_ns = 40000.0 + 10000.0;
         test_reset_edge();
         test_resets();
+        test_reset_config();
+      end
+      "errors": begin
+        watchdog_more_ns = 10000.0;
+        test_errors();
+        test_apb_reset_ready();
+      end
+      "borrow": begin
+        watchdog_more_ns = 10000.0;
+        test_borrow();
+        test_merged_notices();
+      end
+      "bist": begin
+        watchdog_more_ns = 20000.0;
+        test_bist();
+        test_hold_notices();
       end
-      "errors": test_errors();
-      "borrow": test_borrow();
-      "bist": test_bist();
       "tap": begin
         watchdog_more_ns = 20000.0;
         test_tap();
