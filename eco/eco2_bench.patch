--- a/tb/expander_tb.sv
+++ b/tb/expander_tb.sv
@@ -23,6 +23,7 @@
   localparam int MODE_EXTEST = 2;
 
   localparam logic [31:0] IDCODE_1_1 = 32'h2000_1001;  // version 2, part 0001
+  localparam logic [3:0]  WRAPPER_EXTEST_CODE = 4'b1001;
 
   localparam int READY_LOW = 0;
   localparam int READY_HIGH = 1;
@@ -3045,6 +3046,189 @@
       fail($sformatf("%s: IDCODE %h (version %0d), expected %h (version 2)", what, value, value[31:28], IDCODE_1_1));
   endfunction
 
+  // RUN 15: PORT GATES IN EXTERNAL TEST
+  // The RTL has no scan chains, so the output cells are loaded by their own
+  // capture. The core holds every handshake output high, with nothing offered
+  // to it, and the read data at all ones when WRAPPER_EXTEST is loaded, so the
+  // cells keep that load at every edge. rst_n then falls between two edges,
+  // as a pattern value, and the next edge is the pattern's capture edge. A
+  // neighbour's input cell takes the port just before that edge, while every
+  // output cell still holds the load it took with rst_n high, so only the
+  // port gates behind the cells can hold the handshake outputs low there.
+  typedef struct packed {
+    logic              launch_ready;
+    logic              release_valid;
+    logic [3:0]        dispatch_valid;
+    logic [63:0]       release_data;
+    logic [3:0][127:0] dispatch_data;
+    logic [31:0]       apb_rdata;
+    logic              apb_ready;
+    logic              apb_slverr;
+  } output_sample_t;                     // the 616 output port bits
+
+  logic [63:0] extest_release_data;
+  logic [63:0] extest_packet_head;       // node and pointer of the held record
+  logic [7:0]  extest_packet_slot;
+  string       extest_failed [$];        // ports, for the case's $error
+
+  function automatic string handshake_name(int index);
+    if (index == 0)
+      return "launch_ready";
+    if (index == 1)
+      return "release_valid";
+    return $sformatf("dispatch%0d_valid", index - 2);
+  endfunction
+
+  function automatic string handshake_cell(int index);
+    if (index == 0)
+      return "u_wrap_launch_out.g_cell[0].u_cell";
+    if (index == 1)
+      return "u_wrap_release_out.g_cell[0].u_cell";
+    return $sformatf("g_port_wrap[%0d].u_wrap_dispatch_out.g_cell[0].u_cell", index - 2);
+  endfunction
+
+  function automatic void extest_fail(string port, string message);
+    fail($sformatf("extest_reset: %s", message));
+    foreach (extest_failed[i])
+      if (extest_failed[i] == port)
+        return;
+    extest_failed.push_back(port);
+  endfunction
+
+  function automatic output_sample_t port_outputs();
+    output_sample_t sample;
+    sample.launch_ready = launch_ready;
+    sample.release_valid = release_valid;
+    sample.dispatch_valid = dispatch_valid;
+    sample.release_data = release_data;
+    for (int port = 0; port < 4; port++)
+      sample.dispatch_data[port] = dispatch_data[port];
+    sample.apb_rdata = apb_rdata;
+    sample.apb_ready = apb_ready;
+    sample.apb_slverr = apb_slverr;
+    return sample;
+  endfunction
+
+  // The ports 0.1 ns before the rising edge that follows the next falling
+  // edge, as a neighbour's input cells take them at that edge.
+  task automatic sample_outputs(output output_sample_t sample);
+    @(negedge clk);
+    #(period_ns / 2.0 - 0.1);
+    sample = port_outputs();
+  endtask
+
+  function automatic void check_handshakes(output_sample_t sample, logic expected, string what);
+    logic [5:0] seen;
+    string      source;
+    seen = {sample.dispatch_valid, sample.release_valid, sample.launch_ready};
+    if (expected)
+      source = "the cell's value";
+    else
+      source = "the port gate";
+    for (int index = 0; index < 6; index++)
+      if (seen[index] !== expected)
+        extest_fail(handshake_name(index), $sformatf("%s: %s %b, expected %b (%s, cell %s loaded with 1)", what,
+                    handshake_name(index), seen[index], expected, source, handshake_cell(index)));
+  endfunction
+
+  // Data outputs against the cells' load: the done record on the release
+  // port, a packet of the held record on every dispatch port, and the last
+  // APB read's data with apb_ready and apb_slverr low. With a load sample,
+  // every data bit must also keep its value from that sample.
+  function automatic void check_output_data(output_sample_t sample, output_sample_t load, bit compare_load, string what);
+    logic [127:0] data;
+    string        value;
+    if (sample.release_data !== extest_release_data || (compare_load && sample.release_data !== load.release_data))
+      extest_fail("release_data", $sformatf("%s: release_data %h, expected the cells' %h", what, sample.release_data,
+                                            extest_release_data));
+    for (int port = 0; port < 4; port++) begin
+      data = sample.dispatch_data[port];
+      value = "value";
+      if (compare_load)
+        value = $sformatf("%h", load.dispatch_data[port]);
+      if (data[63:0] !== extest_packet_head || data[119:112] !== extest_packet_slot ||
+          data[127:124] !== packet_parity(data) || (compare_load && data !== load.dispatch_data[port]))
+        extest_fail($sformatf("dispatch%0d_data", port),
+                    $sformatf("%s: dispatch%0d_data %h, expected the cells' %s, a packet of slot %0d with node and pointer %h",
+                              what, port, data, value, extest_packet_slot, extest_packet_head));
+    end
+    if (sample.apb_rdata !== 32'hFFFF_FFFF || sample.apb_ready !== 1'b0 || sample.apb_slverr !== 1'b0)
+      extest_fail("apb_rdata", $sformatf("%s: apb_rdata %h, apb_ready %b, apb_slverr %b, expected the cells' ffffffff, 0 and 0",
+                                         what, sample.apb_rdata, sample.apb_ready, sample.apb_slverr));
+  endfunction
+
+  task automatic test_extest_reset();
+    output_sample_t sample;
+    output_sample_t load;
+    string ports;
+    int done;
+    int held;
+    watchdog_ns = 10000.0;
+    // start_run expects TCK stopped, as at time zero
+    if (tck_run)
+      tap_stop();
+    start_run();
+    enable_launches();
+    hold_ports("external test");
+    // read data of all ones for the APB output cells
+    apb_expect(REG_GROUP_LIMIT_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "read before external test");
+    done = record_index(release_order[0]);
+    held = record_index(release_order[1]);
+    extest_release_data = {record_node[done], record_pointer[done]};
+    extest_packet_head = {record_node[held], record_pointer[held]};
+    extest_packet_slot = 8'(record_slot[held]);
+    extest_failed.delete();
+
+    // load by capture, with the handshake inputs low
+    tap_load(WRAPPER_EXTEST_CODE);
+    wait_cycles(20);
+
+    // rst_n high
+    for (int edge_index = 0; edge_index < 4; edge_index++) begin
+      sample_outputs(sample);
+      check_handshakes(sample, 1'b1, "rst_n high");
+      check_output_data(sample, sample, 1'b0, "rst_n high");
+    end
+    load = sample;
+
+    // rst_n low, core clock running
+    // rst_n falls after the bench has taken its view of the edge before. The
+    // port gates drop the valids at once, and that view of external test
+    // would count the fall as a packet dropped before its transfer.
+    @(negedge clk);
+    #0.1;
+    rst_n = 1'b0;
+    #(period_ns / 2.0 - 0.2);
+    sample = port_outputs();
+    check_handshakes(sample, 1'b0, "rst_n low, at the capture edge");
+    check_output_data(sample, load, 1'b1, "rst_n low, at the capture edge");
+    for (int edge_index = 1; edge_index <= 8; edge_index++) begin
+      sample_outputs(sample);
+      check_handshakes(sample, 1'b0, $sformatf("rst_n low, %0d edges after the capture edge", edge_index));
+    end
+    @(posedge clk);
+    #0.2;
+    rst_n = 1'b1;
+
+    // One simulator stops a run at its first $error, so it comes once, after the pattern.
+    if (extest_failed.size() > 0) begin
+      ports = "";
+      foreach (extest_failed[i])
+        ports = {ports, " ", extest_failed[i]};
+      $error("extest_reset: wrong value in external test on%s", ports);
+    end
+
+    wait_cycles(20);
+    tap_load(IR_WRAPPER_FUNCTIONAL);
+    wait_cycles(20);
+    wait_core_out_of_reset();
+    all_ready();
+    retire_mode = RETIRE_IN_ORDER;
+    drain("after external test");
+    check_counters();
+    check_idle_status();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -3064,9 +3248,10 @@
       "borrow": test_borrow();
       "bist": test_bist();
       "tap": begin
-        watchdog_more_ns = 10000.0;
+        watchdog_more_ns = 20000.0;
         test_tap();
         test_idcode();
+        test_extest_reset();
       end
       "large": test_large();
       "slots": test_slots();
