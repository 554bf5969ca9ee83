`timescale 1ns / 1ps

module expander_tb;
  import expander_pkg::*;

  // LIMITS OF THE BENCH
  localparam int MAX_RECORDS = 4096;       // record table, reused modulo its size
  localparam int BITMAP_SIZE = 1 << 20;    // packets of the records in flight
  localparam int RELEASE_BOUND = 8;        // plus one cycle for each store access in the window
  localparam int DONE_BOUND = 4;
  localparam int CONFIG_LATENCY = 40;      // core cycles from the end of the write's access phase
  localparam int RESET_NOTICE_WINDOW = 3;  // cycles after rst_n rises
  localparam int RESET_DISCARD_EDGES = 2;  // edges after rst_n rises with the core still in reset

  localparam int KIND_NORMAL = 0;
  localparam int KIND_EMPTY = 1;
  localparam int KIND_DESCRIPTOR = 2;
  localparam int KIND_GROUP = 3;
  localparam int KIND_MAYBE = 4;           // over some of the group limits that may be in force

  localparam int MODE_FUNCTIONAL = 0;
  localparam int MODE_INTEST = 1;
  localparam int MODE_EXTEST = 2;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  localparam int RETIRE_NONE = 0;
  localparam int RETIRE_IN_ORDER = 1;
  localparam int RETIRE_RANDOM = 2;

  // CLOCKS
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic tap_tck = 1'b0;
  bit   tck_run = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offsets keep the three clocks' edges apart, so no bench process races another.
  initial begin
    #0.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    #0.7;
    forever begin
      #10.0;
      if (tck_run) begin
        tap_tck = 1'b1;
        #10.0;
        tap_tck = 1'b0;
      end
    end
  end

  // PORTS
  logic         rst_n = 1'b1;
  logic         launch_valid = 1'b0;
  logic         launch_ready;
  logic [127:0] launch_data = '0;
  logic         release_valid;
  logic         release_ready = 1'b0;
  logic [63:0]  release_data;
  logic [3:0]   dispatch_valid;
  logic [3:0]   dispatch_ready = '0;
  logic [127:0] dispatch_data [4];
  logic [3:0]   retire_valid = '0;
  logic [7:0]   retire_slot [4] = '{default: '0};
  logic [3:0]   retire_count [4] = '{default: '0};
  logic         apb_rst_n = 1'b1;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         tap_trst_n = 1'b1;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  expander dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .launch_valid    (launch_valid),
    .launch_ready    (launch_ready),
    .launch_data     (launch_data),
    .release_valid   (release_valid),
    .release_ready   (release_ready),
    .release_data    (release_data),
    .dispatch0_valid (dispatch_valid[0]),
    .dispatch0_ready (dispatch_ready[0]),
    .dispatch0_data  (dispatch_data[0]),
    .retire0_valid   (retire_valid[0]),
    .retire0_slot    (retire_slot[0]),
    .retire0_count   (retire_count[0]),
    .dispatch1_valid (dispatch_valid[1]),
    .dispatch1_ready (dispatch_ready[1]),
    .dispatch1_data  (dispatch_data[1]),
    .retire1_valid   (retire_valid[1]),
    .retire1_slot    (retire_slot[1]),
    .retire1_count   (retire_count[1]),
    .dispatch2_valid (dispatch_valid[2]),
    .dispatch2_ready (dispatch_ready[2]),
    .dispatch2_data  (dispatch_data[2]),
    .retire2_valid   (retire_valid[2]),
    .retire2_slot    (retire_slot[2]),
    .retire2_count   (retire_count[2]),
    .dispatch3_valid (dispatch_valid[3]),
    .dispatch3_ready (dispatch_ready[3]),
    .dispatch3_data  (dispatch_data[3]),
    .retire3_valid   (retire_valid[3]),
    .retire3_slot    (retire_slot[3]),
    .retire3_count   (retire_count[3]),
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .tap_tck         (tap_tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // RUN STATE
  string   test_name = "workload";
  longint  cycle = 0;
  int      errors = 0;
  bit      checking = 1'b0;              // reset has acted on every output
  int      wrapper_mode = MODE_FUNCTIONAL;
  longint  settle_until = 0;             // output checks rest after a wrapper mode change
  int      hold_state = 0;               // 1: BIST start sent, 2: functional core held
  longint  hold_from = 0;
  int      reset_edges = 0;
  longint  reset_release_cycle = -1000;
  realtime watchdog_ns = 200000.0;

  // TRAFFIC STATISTICS
  longint launches_total = 0;
  longint releases_total = 0;
  longint packets_total = 0;
  longint groups_total = 0;
  longint release_ready_low = -1;        // last cycle with release_ready low

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    $display("%0d launches, %0d packets, %0d groups, %0d releases", launches_total, packets_total,
             groups_total, releases_total);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < unsigned'(percent);
  endfunction

  // RECORDS
  logic [47:0] record_pointer [MAX_RECORDS];
  logic [15:0] record_node [MAX_RECORDS];
  int          record_x [MAX_RECORDS];
  int          record_y [MAX_RECORDS];
  int          record_z [MAX_RECORDS];
  int          record_columns [MAX_RECORDS];
  int          record_slot [MAX_RECORDS];
  int          record_kind [MAX_RECORDS];
  longint      record_groups [MAX_RECORDS];
  longint      record_packets [MAX_RECORDS];
  longint      record_received [MAX_RECORDS];
  longint      record_notified [MAX_RECORDS];
  longint      record_unissued [MAX_RECORDS];  // dispatched groups no notice was drawn for yet
  longint      record_base [MAX_RECORDS];
  longint      record_accept [MAX_RECORDS];
  longint      record_complete [MAX_RECORDS];
  longint      record_first_packet [MAX_RECORDS];
  bit          record_open [MAX_RECORDS];

  longint record_count = 0;
  int     slot_record [256];
  longint slot_release [256];
  int     next_slot = 0;
  int     in_flight = 0;
  longint release_order [$];
  longint last_release = -1000;
  longint packet_cursor = 0;
  bit     packet_seen [BITMAP_SIZE];
  longint port_last_key [4] = '{default: -1};
  longint late_record [$];               // notices to done records, for the release window
  longint late_cycle [$];

  // EXPECTED COUNTERS
  longint expect_descriptor = 0;
  longint expect_group = 0;
  longint expect_group_either = 0;       // group-limit error or not
  longint expect_stray = 0;
  longint expect_excess = 0;
  longint expect_excess_or_stray = 0;
  longint expect_count = 0;
  longint expect_discarded = 0;
  longint expect_stray_or_none = 0;      // notices just after a core reset

  function automatic int record_index(longint serial);
    return int'(serial % MAX_RECORDS);
  endfunction

  // CONFIGURATION IN FORCE
  // Every word sent to the core stays a candidate until a later word is
  // surely in force. The deadline is the first core edge after the word's
  // latency has run out.
  bit      config_enable [$];
  int      config_slot_limit [$];
  longint  config_group_limit [$];
  longint  config_deadline [$];

  bit      apb_enable_reg = 1'b0;        // committed APB values
  int      apb_slot_limit_reg = 256;
  longint  apb_group_limit_reg = 64'hFFFF_FFFF_FFFF;
  longint  apb_group_low_held = 64'hFFFF_FFFF;

  // Oldest word that can still be in force at a core edge.
  function automatic int config_floor(longint edge_cycle);
    int floor = 0;
    for (int i = 1; i < config_deadline.size(); i++)
      if (config_deadline[i] <= edge_cycle)
        floor = i;
    return floor;
  endfunction

  // A word sent while an earlier one is still on its way follows it.
  function automatic void config_commit();
    longint start = cycle;
    bit     over;
    if (config_deadline.size() > 0 && config_deadline[$] > start)
      start = config_deadline[$];
    config_enable.push_back(apb_enable_reg);
    config_slot_limit.push_back(apb_slot_limit_reg);
    config_group_limit.push_back(apb_group_limit_reg);
    config_deadline.push_back(start + CONFIG_LATENCY + 1);

    // The group limit has no upper latency, so a record sent no packet yet may meet the new word.
    foreach (release_order[i]) begin
      int index = record_index(release_order[i]);
      over = record_groups[index] > apb_group_limit_reg;
      if (record_received[index] != 0)
        continue;
      if (record_kind[index] == KIND_NORMAL && over) begin
        record_kind[index] = KIND_MAYBE;
        expect_group_either++;
      end else if (record_kind[index] == KIND_GROUP && !over) begin
        record_kind[index] = KIND_MAYBE;
        expect_group--;
        expect_group_either++;
      end
    end
  endfunction

  // The core loses its word in a core reset and takes the present one.
  function automatic void config_reload();
    config_enable = '{apb_enable_reg};
    config_slot_limit = '{apb_slot_limit_reg};
    config_group_limit = '{apb_group_limit_reg};
    config_deadline = '{0};
  endfunction

  function automatic logic [3:0] packet_parity(logic [127:0] data);
    packet_parity[0] = ^data[31:0];
    packet_parity[1] = ^data[63:32];
    packet_parity[2] = ^data[95:64];
    packet_parity[3] = ^data[123:96];
  endfunction

  function automatic void clear_counters();
    expect_descriptor = 0;
    expect_group = 0;
    expect_group_either = 0;
    expect_stray = 0;
    expect_excess = 0;
    expect_excess_or_stray = 0;
    expect_count = 0;
    expect_discarded = 0;
    expect_stray_or_none = 0;
  endfunction

  // BENCH SHADER ARRAYS
  longint array_record [4][$];
  int     array_groups [4][$];

  // Drop every record, as the core does in a core reset or a BIST run.
  function automatic void drop_records(bit arrays_too = 1'b1);
    foreach (release_order[i]) record_open[record_index(release_order[i])] = 1'b0;
    release_order.delete();
    for (int slot = 0; slot < 256; slot++) begin
      slot_record[slot] = -1;
      slot_release[slot] = -1000;
    end
    for (int port = 0; port < 4; port++) begin
      if (arrays_too) begin
        array_record[port].delete();
        array_groups[port].delete();
      end
      port_last_key[port] = -1;
    end
    late_record.delete();
    late_cycle.delete();
    in_flight = 0;
  endfunction

  // LAUNCH
  function automatic void on_launch(logic [127:0] data);
    longint serial;
    int     index;
    int     slot;
    bit     over_all;
    bit     over_any;

    serial = record_count;
    index = record_index(serial);
    if (serial >= MAX_RECORDS && record_open[index]) begin
      fail("bench record table overflow");
      return;
    end
    slot = next_slot;
    if (slot_record[slot] >= 0)
      fail($sformatf("launch accepted into slot %0d, which still holds a record", slot));
    next_slot = (next_slot + 1) % 256;

    record_pointer[index] = data[47:0];
    record_node[index] = data[63:48];
    record_x[index] = int'(data[79:64]);
    record_y[index] = int'(data[95:80]);
    record_z[index] = int'(data[111:96]);
    record_columns[index] = (record_x[index] + 7) / 8;
    record_slot[index] = slot;
    record_groups[index] = longint'(record_x[index]) * record_y[index] * record_z[index];
    record_packets[index] = longint'(record_columns[index]) * record_y[index] * record_z[index];
    record_received[index] = 0;
    record_notified[index] = 0;
    record_unissued[index] = 0;
    record_complete[index] = -1;
    record_first_packet[index] = -1;
    record_accept[index] = cycle;
    record_open[index] = 1'b1;

    over_all = 1'b1;
    over_any = 1'b0;
    for (int i = config_floor(cycle + 4); i < config_group_limit.size(); i++) begin
      over_all &= record_groups[index] > config_group_limit[i];
      over_any |= record_groups[index] > config_group_limit[i];
    end
    if (data[127:112] != '0) begin
      record_kind[index] = KIND_DESCRIPTOR;
      expect_descriptor++;
    end else if (over_all) begin
      record_kind[index] = KIND_GROUP;
      expect_group++;
    end else if (over_any) begin
      record_kind[index] = KIND_MAYBE;
      expect_group_either++;
    end else if (record_groups[index] == 0) begin
      record_kind[index] = KIND_EMPTY;
    end else begin
      record_kind[index] = KIND_NORMAL;
    end

    if (record_kind[index] == KIND_NORMAL || record_kind[index] == KIND_MAYBE) begin
      record_base[index] = packet_cursor;
      for (longint packet = 0; packet < record_packets[index]; packet++)
        packet_seen[(packet_cursor + packet) % BITMAP_SIZE] = 1'b0;
      packet_cursor += record_packets[index];
    end

    slot_record[slot] = int'(serial);
    release_order.push_back(serial);
    record_count++;
    in_flight++;
    launches_total++;
  endfunction

  // DISPATCH
  longint window_start = -1;
  longint window_end = -1;
  longint window_groups = 0;
  longint window_packets [4] = '{default: 0};

  function automatic void on_dispatch(int port, logic [127:0] data);
    int     slot;
    longint serial;
    int     index;
    int     x;
    int     y;
    int     z;
    int     column;
    longint packet;
    longint key;
    int     groups;
    int     expect_groups;

    slot = int'(data[119:112]);
    serial = slot_record[slot];
    if (serial < 0) begin
      fail($sformatf("port %0d sent a packet for slot %0d, which holds no record", port, slot));
      return;
    end
    index = record_index(serial);

    if (record_kind[index] == KIND_MAYBE) begin
      record_kind[index] = KIND_NORMAL;
      expect_group_either--;
    end
    if (record_kind[index] != KIND_NORMAL) begin
      fail($sformatf("port %0d sent a packet for record %0d of slot %0d, which must have none (kind %0d)",
                     port, serial, slot, record_kind[index]));
      return;
    end

    if (data[47:0] !== record_pointer[index] || data[63:48] !== record_node[index])
      fail($sformatf("port %0d packet of slot %0d: pointer %h node %h, expected %h %h", port, slot,
                     data[47:0], data[63:48], record_pointer[index], record_node[index]));
    if (data[127:124] !== packet_parity(data))
      fail($sformatf("port %0d packet of slot %0d: parity %b, expected %b", port, slot,
                     data[127:124], packet_parity(data)));

    x = int'(data[79:64]);
    y = int'(data[95:80]);
    z = int'(data[111:96]);
    if (x % 8 != 0 || x >= record_x[index] || y >= record_y[index] || z >= record_z[index]) begin
      fail($sformatf("port %0d packet of slot %0d starts at (%0d, %0d, %0d), outside grid %0d x %0d x %0d",
                     port, slot, x, y, z, record_x[index], record_y[index], record_z[index]));
      return;
    end
    column = x / 8;
    packet = (longint'(z) * record_y[index] + y) * record_columns[index] + column;
    expect_groups = (column == record_columns[index] - 1) ? record_x[index] - x : 8;
    groups = int'(data[122:120]) + 1;
    if (groups != expect_groups)
      fail($sformatf("port %0d packet (%0d, %0d, %0d) of slot %0d has %0d groups, expected %0d",
                     port, x, y, z, slot, groups, expect_groups));
    if (data[123] !== (packet == record_packets[index] - 1))
      fail($sformatf("port %0d packet (%0d, %0d, %0d) of slot %0d: last flag %b is wrong",
                     port, x, y, z, slot, data[123]));

    if (packet_seen[(record_base[index] + packet) % BITMAP_SIZE])
      fail($sformatf("packet (%0d, %0d, %0d) of slot %0d sent twice (again on port %0d)",
                     x, y, z, slot, port));
    packet_seen[(record_base[index] + packet) % BITMAP_SIZE] = 1'b1;

    key = (serial << 32) | packet;
    if (key <= port_last_key[port])
      fail($sformatf("port %0d: packet (%0d, %0d, %0d) of slot %0d is out of stream order",
                     port, x, y, z, slot));
    port_last_key[port] = key;

    if (record_received[index] == 0)
      record_first_packet[index] = cycle;
    record_received[index]++;
    record_unissued[index] += expect_groups;
    array_record[port].push_back(serial);
    array_groups[port].push_back(expect_groups);

    packets_total++;
    groups_total += expect_groups;
    if (cycle >= window_start && cycle < window_end) begin
      window_groups += expect_groups;
      window_packets[port]++;
    end
  endfunction

  // RELEASE
  function automatic void on_release(logic [63:0] data);
    longint serial;
    int     index;

    if (release_order.size() == 0) begin
      fail($sformatf("release of %h with no record in flight", data));
      return;
    end
    serial = release_order.pop_front();
    index = record_index(serial);

    if (data !== {record_node[index], record_pointer[index]})
      fail($sformatf("release of record %0d (slot %0d): data %h, expected %h", serial,
                     record_slot[index], data, {record_node[index], record_pointer[index]}));

    if (record_kind[index] == KIND_MAYBE) begin
      record_kind[index] = KIND_GROUP;
      expect_group_either--;
      expect_group++;
    end
    case (record_kind[index])
      KIND_NORMAL: begin
        if (record_received[index] != record_packets[index])
          fail($sformatf("record %0d (slot %0d) released after %0d of %0d packets", serial,
                         record_slot[index], record_received[index], record_packets[index]));
        if (record_notified[index] < record_groups[index])
          fail($sformatf("record %0d (slot %0d) released with %0d of %0d groups retired", serial,
                         record_slot[index], record_notified[index], record_groups[index]));
      end
      default: begin
        if (record_received[index] != 0)
          fail($sformatf("record %0d (slot %0d) of kind %0d was sent packets", serial,
                         record_slot[index], record_kind[index]));
      end
    endcase

    // Late notices close to the release may count as stray instead of excess.
    for (int i = late_record.size() - 1; i >= 0; i--) begin
      if (late_record[i] == serial) begin
        if (cycle - late_cycle[i] <= DONE_BOUND) begin
          expect_excess--;
          expect_excess_or_stray++;
        end
        late_record.delete(i);
        late_cycle.delete(i);
      end
    end

    if (slot_record[record_slot[index]] == serial)
      slot_record[record_slot[index]] = -1;
    slot_release[record_slot[index]] = cycle;
    record_open[index] = 1'b0;
    in_flight--;
    releases_total++;
    last_release = cycle;
  endfunction

  // RETIRE NOTICES
  function automatic void notice_slot(int slot, int count);
    longint serial;
    int     index;
    longint left;

    serial = slot_record[slot];
    if (serial < 0) begin
      if (cycle - slot_release[slot] <= DONE_BOUND)
        expect_excess_or_stray++;
      else
        expect_stray++;
      return;
    end
    index = record_index(serial);
    left = (record_kind[index] == KIND_NORMAL || record_kind[index] == KIND_MAYBE) ?
           record_groups[index] - record_notified[index] : 0;
    if (left == 0) begin
      expect_excess++;
      late_record.push_back(serial);
      late_cycle.push_back(cycle);
    end else if (count <= left) begin
      record_notified[index] += count;
      if (record_notified[index] == record_groups[index])
        record_complete[index] = cycle;
    end else begin
      record_notified[index] = record_groups[index];
      record_complete[index] = cycle;
      expect_excess++;
    end
  endfunction

  function automatic void on_notices(logic [3:0] valid, logic [7:0] slot [4], logic [3:0] count [4]);
    int merged_slot [4];
    int merged_count [4];
    int merged = 0;
    bit found;

    for (int port = 0; port < 4; port++) begin
      if (valid[port] !== 1'b1)
        continue;
      if (hold_state == 2) begin
        expect_discarded++;
        continue;
      end
      // rst_n rises just after an edge, so the second edge after it comes
      // less than two cycles later, before the synchronizer can release the core.
      if (cycle - reset_release_cycle < RESET_DISCARD_EDGES)
        continue;
      if (cycle - reset_release_cycle < RESET_NOTICE_WINDOW) begin
        expect_stray_or_none++;
        continue;
      end
      if (count[port] == 0 || count[port] > 8) begin
        expect_count++;
        continue;
      end
      if (slot_record[slot[port]] < 0) begin
        notice_slot(int'(slot[port]), int'(count[port]));
        continue;
      end
      found = 1'b0;
      for (int i = 0; i < merged; i++) begin
        if (merged_slot[i] == int'(slot[port])) begin
          merged_count[i] += int'(count[port]);
          found = 1'b1;
        end
      end
      if (!found) begin
        merged_slot[merged] = int'(slot[port]);
        merged_count[merged] = int'(count[port]);
        merged++;
      end
    end
    for (int i = 0; i < merged; i++)
      notice_slot(merged_slot[i], merged_count[i]);
  endfunction

  // SAMPLES AT THE RISING EDGE
  logic         sample_rst_n = 1'b0;
  logic         sample_launch_valid = 1'b0;
  logic [127:0] sample_launch_data = '0;
  logic         sample_launch_ready = 1'b0;
  logic [3:0]   sample_dispatch_valid = '0;
  logic [3:0]   sample_dispatch_ready = '0;
  logic [127:0] sample_dispatch_data [4] = '{default: '0};
  logic         sample_release_valid = 1'b0;
  logic         sample_release_ready = 1'b0;
  logic [63:0]  sample_release_data = '0;
  logic [3:0]   sample_retire_valid = '0;
  logic [7:0]   sample_retire_slot [4] = '{default: '0};
  logic [3:0]   sample_retire_count [4] = '{default: '0};
  int           sample_mode = MODE_FUNCTIONAL;

  // Input cells as the core sees them in internal test. They capture the
  // ports only at edges in a wrapper test mode, so a cell holds its last
  // capture through functional mode.
  logic         cell_launch_valid;
  logic [127:0] cell_launch_data;
  logic [3:0]   cell_dispatch_ready;
  logic         cell_release_ready;
  logic [3:0]   cell_retire_valid;
  logic [7:0]   cell_retire_slot [4];
  logic [3:0]   cell_retire_count [4];

  // cells before the capture of this edge
  logic         old_launch_valid = 1'b0;
  logic [127:0] old_launch_data = '0;
  logic [3:0]   old_dispatch_ready = '0;
  logic         old_release_ready = 1'b0;
  logic [3:0]   old_retire_valid = '0;
  logic [7:0]   old_retire_slot [4] = '{default: '0};
  logic [3:0]   old_retire_count [4] = '{default: '0};

  always @(posedge clk) begin
    cycle++;
    old_launch_valid = cell_launch_valid;
    old_launch_data = cell_launch_data;
    old_dispatch_ready = cell_dispatch_ready;
    old_release_ready = cell_release_ready;
    old_retire_valid = cell_retire_valid;
    old_retire_slot = cell_retire_slot;
    old_retire_count = cell_retire_count;
    sample_mode = wrapper_mode;
    if (wrapper_mode != MODE_FUNCTIONAL) begin
      cell_launch_valid = launch_valid;
      cell_launch_data = launch_data;
      cell_dispatch_ready = dispatch_ready;
      cell_release_ready = release_ready;
      cell_retire_valid = retire_valid;
      for (int port = 0; port < 4; port++) begin
        cell_retire_slot[port] = retire_slot[port];
        cell_retire_count[port] = retire_count[port];
      end
    end

    sample_rst_n = rst_n;
    sample_launch_valid = launch_valid;
    sample_launch_data = launch_data;
    sample_launch_ready = launch_ready;
    sample_dispatch_valid = dispatch_valid;
    sample_dispatch_ready = dispatch_ready;
    for (int port = 0; port < 4; port++) begin
      sample_dispatch_data[port] = dispatch_data[port];
      sample_retire_slot[port] = retire_slot[port];
      sample_retire_count[port] = retire_count[port];
    end
    sample_release_valid = release_valid;
    sample_release_ready = release_ready;
    sample_release_data = release_data;
    sample_retire_valid = retire_valid;
  end

  // CORE VIEW OF EACH EDGE
  // Processed at the falling edge: in external test the output cells show
  // the core's values of the last rising edge only after it, and in internal
  // test the core sees what the input cells last captured.
  logic         view_launch_valid;
  logic [127:0] view_launch_data;
  logic         view_launch_ready;
  logic [3:0]   view_dispatch_valid;
  logic [3:0]   view_dispatch_ready;
  logic [127:0] view_dispatch_data [4];
  logic         view_release_valid;
  logic         view_release_ready;
  logic [63:0]  view_release_data;
  logic [3:0]   view_retire_valid;
  logic [7:0]   view_retire_slot [4];
  logic [3:0]   view_retire_count [4];

  logic [3:0]   last_dispatch_valid = '0;
  logic [3:0]   last_dispatch_ready = '0;
  logic [127:0] last_dispatch_data [4] = '{default: '0};
  logic         last_release_valid = 1'b0;
  logic         last_release_ready = 1'b0;
  logic [63:0]  last_release_data = '0;
  bit           last_hold_rule = 1'b0;
  bit           launch_taken = 1'b0;
  longint       release_late_reported = -1;

  function automatic void build_view();
    if (wrapper_mode == MODE_EXTEST) begin
      view_launch_ready = launch_ready;
      view_dispatch_valid = dispatch_valid;
      for (int port = 0; port < 4; port++)
        view_dispatch_data[port] = dispatch_data[port];
      view_release_valid = release_valid;
      view_release_data = release_data;
    end else begin
      view_launch_ready = sample_launch_ready;
      view_dispatch_valid = sample_dispatch_valid;
      view_dispatch_data = sample_dispatch_data;
      view_release_valid = sample_release_valid;
      view_release_data = sample_release_data;
    end
    if (sample_mode == MODE_INTEST) begin
      view_launch_valid = old_launch_valid;
      view_launch_data = old_launch_data;
      view_dispatch_ready = old_dispatch_ready;
      view_release_ready = old_release_ready;
      view_retire_valid = old_retire_valid;
      view_retire_slot = old_retire_slot;
      view_retire_count = old_retire_count;
    end else begin
      view_launch_valid = sample_launch_valid;
      view_launch_data = sample_launch_data;
      view_dispatch_ready = sample_dispatch_ready;
      view_release_ready = sample_release_ready;
      view_retire_valid = sample_retire_valid;
      view_retire_slot = sample_retire_slot;
      view_retire_count = sample_retire_count;
    end
  endfunction

  // A record behind the head may take its generator read and intake write in
  // the window, unless a packet of it left before the window opened.
  function automatic void check_release_bound();
    longint serial;
    int     index;
    longint start;
    int     accesses;

    if (release_order.size() == 0 || hold_state != 0 || cycle < settle_until)
      return;
    serial = release_order[0];
    index = record_index(serial);
    if (record_kind[index] != KIND_NORMAL || record_complete[index] < 0)
      return;
    start = (record_complete[index] > last_release) ? record_complete[index] : last_release;
    if (release_ready_low >= start)
      return;
    accesses = 0;
    for (int i = 1; i < release_order.size(); i++) begin
      int behind = record_index(release_order[i]);
      if (record_first_packet[behind] < 0 || record_first_packet[behind] >= start)
        accesses += 2;
    end
    if (cycle - start < RELEASE_BOUND + accesses)
      return;
    if (release_late_reported != serial) begin
      release_late_reported = serial;
      fail($sformatf("record %0d (slot %0d) done at cycle %0d, not released within %0d cycles of cycle %0d",
                     serial, record_slot[index], record_complete[index], RELEASE_BOUND + accesses, start));
    end
  endfunction

  function automatic void process_edge();
    bit closed;
    bit hold_rule;
    bit enabled;
    int limit;

    build_view();
    launch_taken = 1'b0;
    if (!checking)
      return;

    if (sample_rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges == 1) begin
        drop_records();
        clear_counters();
        config_reload();
        next_slot = 0;
        hold_state = 0;
      end
      if (reset_edges >= 2 && cycle >= settle_until) begin
        if (view_launch_ready !== 1'b0 || view_dispatch_valid !== 4'b0 || view_release_valid !== 1'b0)
          fail($sformatf("core reset: launch_ready %b, dispatch valid %b, release_valid %b",
                         view_launch_ready, view_dispatch_valid, view_release_valid));
      end
      last_hold_rule = 1'b0;
      return;
    end
    if (reset_edges != 0)
      reset_release_cycle = cycle;
    reset_edges = 0;

    if (hold_state == 2 && cycle == hold_from)
      drop_records(1'b0);
    closed = hold_state == 2 && cycle >= hold_from;
    if (closed && cycle >= settle_until) begin
      if (view_launch_ready !== 1'b0 || view_dispatch_valid !== 4'b0 || view_release_valid !== 1'b0)
        fail($sformatf("BIST hold: launch_ready %b, dispatch valid %b, release_valid %b",
                       view_launch_ready, view_dispatch_valid, view_release_valid));
    end
    if (cycle >= settle_until && $isunknown({view_launch_ready, view_dispatch_valid, view_release_valid}))
      fail($sformatf("unknown control output: launch_ready %b, dispatch valid %b, release_valid %b",
                     view_launch_ready, view_dispatch_valid, view_release_valid));

    // valid and data held until the transfer
    hold_rule = cycle >= settle_until && hold_state == 0 && cycle > reset_release_cycle + 1;
    if (hold_rule && last_hold_rule) begin
      for (int port = 0; port < 4; port++) begin
        if (last_dispatch_valid[port] === 1'b1 && last_dispatch_ready[port] !== 1'b1 &&
            (view_dispatch_valid[port] !== 1'b1 || view_dispatch_data[port] !== last_dispatch_data[port]))
          fail($sformatf("dispatch%0d dropped or changed a packet before its transfer", port));
      end
      if (last_release_valid === 1'b1 && last_release_ready !== 1'b1 &&
          (view_release_valid !== 1'b1 || view_release_data !== last_release_data))
        fail("release_valid dropped or release_data changed before the transfer");
    end
    last_hold_rule = hold_rule;
    last_dispatch_valid = view_dispatch_valid;
    last_dispatch_ready = view_dispatch_ready;
    last_dispatch_data = view_dispatch_data;
    last_release_valid = view_release_valid;
    last_release_ready = view_release_ready;
    last_release_data = view_release_data;

    // launch_ready only while a launch is allowed
    // A release at the same edge as the launch counts as already done.
    limit = 0;
    enabled = 1'b0;
    for (int i = config_floor(cycle); i < config_slot_limit.size(); i++) begin
      if (config_slot_limit[i] > limit)
        limit = config_slot_limit[i];
      enabled |= config_enable[i];
    end
    if (view_launch_ready === 1'b1 && !closed) begin
      if (!enabled)
        fail("launch_ready high while CONTROL.enable is clear");
      if (in_flight - (view_release_valid === 1'b1 && view_release_ready === 1'b1) >= limit)
        fail($sformatf("launch_ready high with %0d records in flight and SLOT_LIMIT %0d%s", in_flight, limit,
                       (view_release_valid === 1'b1) ? ", one of them waiting on release_ready" : ""));
    end

    if (view_release_ready !== 1'b1)
      release_ready_low = cycle;

    // transfers of this edge
    if (view_release_valid === 1'b1 && view_release_ready === 1'b1)
      on_release(view_release_data);
    for (int port = 0; port < 4; port++) begin
      if (view_dispatch_valid[port] === 1'b1 && view_dispatch_ready[port] === 1'b1)
        on_dispatch(port, view_dispatch_data[port]);
    end
    if (view_launch_valid === 1'b1 && view_launch_ready === 1'b1) begin
      on_launch(view_launch_data);
      launch_taken = 1'b1;
    end
    on_notices(view_retire_valid, view_retire_slot, view_retire_count);

    check_release_bound();
  endfunction

  // DRIVERS
  logic [127:0] launch_queue [$];
  bit           launch_gate = 1'b1;
  int           feed_period = 0;             // a new record every so many cycles
  int           feed_x = 32;
  int           feed_y = 4;
  int           feed_z = 1;
  int           feed_limit = 8;              // records waiting at most
  int           ready_mode [4] = '{default: READY_HIGH};
  int           ready_percent [4] = '{default: 50};
  int           release_mode = READY_HIGH;
  int           release_percent = 50;
  int           retire_mode = RETIRE_NONE;
  int           retire_percent = 60;
  int           inject_percent = 0;          // error notices in random retire
  logic [3:0]   notice_valid_queue [$];
  logic [31:0]  notice_slot_queue [$];
  logic [15:0]  notice_count_queue [$];
  bit           intest_launches = 1'b0;      // one-cycle launch pulses in internal test
  logic [3:0]   steady_valid = '0;           // notices held on the retire ports
  int           steady_slot = 0;
  int           steady_count = 0;
  int           descriptor_serial = 0;

  function automatic logic [127:0] make_descriptor(int x, int y, int z, logic [15:0] reserved = '0);
    logic [127:0] data;
    data[31:0] = random32();
    data[47:32] = 16'(random32());
    data[63:48] = 16'(descriptor_serial);
    data[79:64] = 16'(x);
    data[95:80] = 16'(y);
    data[111:96] = 16'(z);
    data[127:112] = reserved;
    descriptor_serial++;
    return data;
  endfunction

  function automatic void queue_notices(logic [3:0] valid, int slot [4], int count [4]);
    notice_valid_queue.push_back(valid);
    notice_slot_queue.push_back({8'(slot[3]), 8'(slot[2]), 8'(slot[1]), 8'(slot[0])});
    notice_count_queue.push_back({4'(count[3]), 4'(count[2]), 4'(count[1]), 4'(count[0])});
  endfunction

  // A free slot far from the ring's next allocations, for stray notices.
  function automatic int free_slot();
    int slot;
    for (int attempt = 0; attempt < 8; attempt++) begin
      slot = (next_slot + 96 + random_range(0, 63)) % 256;
      if (slot_record[slot] < 0 && cycle - slot_release[slot] > 16)
        return slot;
    end
    return -1;
  endfunction

  function automatic void draw_notice(int port, inout int merge_port, inout int merge_index);
    int     source;
    int     index;
    int     left;
    int     count;
    longint serial;
    int     record;
    int     slot;

    if (inject_percent > 0 && chance(inject_percent)) begin
      if (chance(50)) begin
        retire_valid[port] = 1'b1;
        retire_slot[port] = 8'(random32());
        retire_count[port] = chance(20) ? 4'd0 : 4'(random_range(9, 15));
        return;
      end
      slot = free_slot();
      if (slot >= 0) begin
        retire_valid[port] = 1'b1;
        retire_slot[port] = 8'(slot);
        retire_count[port] = 4'(random_range(1, 8));
        return;
      end
    end

    if (merge_port >= 0 && chance(20) && merge_index < array_groups[merge_port].size()) begin
      source = merge_port;
      index = merge_index;
    end else begin
      source = random_range(0, 3);
      for (int i = 0; i < 4 && array_groups[source].size() == 0; i++)
        source = (source + 1) % 4;
      if (array_groups[source].size() == 0)
        return;
      index = random_range(0, (array_groups[source].size() < 8) ? array_groups[source].size() - 1 : 7);
    end

    serial = array_record[source][index];
    record = record_index(serial);
    left = array_groups[source][index];
    count = chance(40) ? ((left < 8) ? left : 8) : random_range(1, (left < 8) ? left : 8);
    if (inject_percent > 0 && left < 8 && chance(inject_percent) &&
        record_received[record] == record_packets[record] && record_unissued[record] == left)
      count = random_range(left + 1, 8);

    retire_valid[port] = 1'b1;
    retire_slot[port] = 8'(record_slot[record]);
    retire_count[port] = 4'(count);
    if (count >= left) begin
      record_unissued[record] -= left;
      array_record[source].delete(index);
      array_groups[source].delete(index);
      merge_port = -1;
    end else begin
      record_unissued[record] -= count;
      array_groups[source][index] = left - count;
      merge_port = source;
      merge_index = index;
    end
  endfunction

  function automatic void drive_inputs();
    int merge_port = -1;
    int merge_index = 0;

    // launch
    if (launch_taken && launch_queue.size() > 0)
      void'(launch_queue.pop_front());
    if (feed_period > 0 && cycle % feed_period == 0 && launch_queue.size() < feed_limit)
      launch_queue.push_back(make_descriptor(feed_x, feed_y, feed_z));
    // In internal test the core sees the port one edge late, so a descriptor
    // is shown for one cycle and shown again only if the core missed it.
    if (wrapper_mode == MODE_INTEST) begin
      launch_valid = intest_launches && !launch_valid && launch_queue.size() > 0 && cycle % 8 == 0;
      if (launch_valid)
        launch_data = launch_queue[0];
    end else if (launch_queue.size() > 0 && ((launch_valid && !launch_taken) || launch_gate)) begin
      launch_valid = 1'b1;
      launch_data = launch_queue[0];
    end else begin
      launch_valid = 1'b0;
    end

    // dispatch and release ready
    for (int port = 0; port < 4; port++)
      dispatch_ready[port] = (ready_mode[port] == READY_HIGH) ||
                             (ready_mode[port] == READY_RANDOM && chance(ready_percent[port]));
    release_ready = (release_mode == READY_HIGH) || (release_mode == READY_RANDOM && chance(release_percent));

    // retire notices
    retire_valid = '0;
    for (int port = 0; port < 4; port++) begin
      retire_slot[port] = '0;
      retire_count[port] = '0;
    end
    if (steady_valid != '0) begin
      retire_valid = steady_valid;
      for (int port = 0; port < 4; port++) begin
        retire_slot[port] = 8'(steady_slot);
        retire_count[port] = 4'(steady_count);
      end
    end else if (notice_valid_queue.size() > 0) begin
      logic [31:0] slots;
      logic [15:0] counts;
      retire_valid = notice_valid_queue.pop_front();
      slots = notice_slot_queue.pop_front();
      counts = notice_count_queue.pop_front();
      for (int port = 0; port < 4; port++) begin
        retire_slot[port] = slots[8 * port +: 8];
        retire_count[port] = counts[4 * port +: 4];
      end
    end else if (retire_mode == RETIRE_IN_ORDER) begin
      for (int port = 0; port < 4; port++) begin
        if (array_record[port].size() > 0) begin
          longint serial;
          int     groups;
          int     record;
          serial = array_record[port].pop_front();
          groups = array_groups[port].pop_front();
          record = record_index(serial);
          record_unissued[record] -= groups;
          retire_valid[port] = 1'b1;
          retire_slot[port] = 8'(record_slot[record]);
          retire_count[port] = 4'(groups);
        end
      end
    end else if (retire_mode == RETIRE_RANDOM) begin
      for (int port = 0; port < 4; port++)
        if (chance(retire_percent))
          draw_notice(port, merge_port, merge_index);
    end
  endfunction

  always @(negedge clk) begin
    process_edge();
    drive_inputs();
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_idle(int limit, string what);
    longint start = cycle;
    while (!(release_order.size() == 0 && launch_queue.size() == 0 && !launch_valid)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d records still in flight after %0d cycles", what, release_order.size(), limit));
        return;
      end
    end
  endtask

  task automatic drain(string what, int limit = 20000);
    feed_period = 0;
    for (int port = 0; port < 4; port++)
      ready_mode[port] = READY_HIGH;
    release_mode = READY_HIGH;
    if (retire_mode == RETIRE_NONE)
      retire_mode = RETIRE_IN_ORDER;
    wait_until_idle(limit, what);
    wait_cycles(8);
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr,
                            input bit setup_now = 1'b0, output int waits, input bit track = 1'b0);
    if (!setup_now)
      @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if ($isunknown(apb_ready))
        fail("apb_ready unknown in an access");
      if (apb_ready === 1'b1) begin
        if (track && write && apb_slverr === 1'b0)
          apb_track_write(address, wdata);
        break;
      end
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    if (waits == 0)
      fail($sformatf("APB access to %h completed with no wait state", address));
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    apb_access(1'b1, address, data, rdata, slverr, 1'b0, waits, !expect_error);
    if (slverr !== expect_error)
      fail($sformatf("APB write of %h to %h: slverr %b, expected %b", data, address, slverr, expect_error));
  endtask

  function automatic void apb_track_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_CONTROL: begin
        apb_enable_reg = data[0];
        config_commit();
      end
      REG_SLOT_LIMIT: begin
        apb_slot_limit_reg = int'(data[8:0]);
        config_commit();
      end
      REG_GROUP_LIMIT_LO: apb_group_low_held = longint'(data);
      REG_GROUP_LIMIT_HI: begin
        apb_group_limit_reg = (longint'(data[15:0]) << 32) | apb_group_low_held;
        config_commit();
      end
      default: ;
    endcase
  endfunction

  task automatic apb_read_register(input logic [11:0] address, output logic [31:0] data,
                                   input bit expect_error = 1'b0);
    logic slverr;
    int   waits;
    apb_access(1'b0, address, '0, data, slverr, 1'b0, waits);
    if (slverr !== expect_error)
      fail($sformatf("APB read of %h: slverr %b, expected %b", address, slverr, expect_error));
    if (expect_error && data !== '0)
      fail($sformatf("APB read of %h ended with an error but returned %h", address, data));
  endtask

  // A core register read in a core reset, or before the configuration is back, ends after one wait state.
  task automatic apb_read_refused(logic [11:0] address, string what);
    logic [31:0] data;
    logic        slverr;
    int          waits;
    apb_access(1'b0, address, '0, data, slverr, 1'b0, waits);
    if (slverr !== 1'b1 || data !== '0 || waits != 1)
      fail($sformatf("%s: read of %h gave slverr %b, data %h, %0d wait states", what, address, slverr, data, waits));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // After a core reset the core registers answer with an error until the configuration is back.
  task automatic wait_core_out_of_reset();
    logic [31:0] data;
    logic        slverr = 1'b1;
    int          waits;
    for (int poll = 0; poll < 40 && slverr !== 1'b0; poll++) begin
      apb_access(1'b0, REG_STATUS, '0, data, slverr, 1'b0, waits);
      if (slverr === 1'b1 && (data !== '0 || waits != 1))
        fail($sformatf("STATUS read refused after the core reset: data %h, %0d wait states", data, waits));
    end
    if (slverr !== 1'b0 || data[17] !== 1'b1)
      fail($sformatf("core registers not back after the core reset: slverr %b, STATUS %h", slverr, data));
    apb_expect(REG_RESET_STATUS, 32'h3, 32'h0, "RESET_STATUS after the core reset");
  endtask

  task automatic set_group_limit(longint limit);
    apb_write_register(REG_GROUP_LIMIT_LO, limit[31:0]);
    apb_write_register(REG_GROUP_LIMIT_HI, {16'h0, limit[47:32]});
  endtask

  task automatic wait_config();
    wait_cycles(CONFIG_LATENCY + 2);
  endtask

  task automatic check_counter(logic [11:0] address, longint low, longint high, string name);
    logic [31:0] data;
    apb_read_register(address, data);
    if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
  endtask

  // Launches pause while the counters are read, since the intake counts its errors a few cycles late.
  task automatic check_counters();
    logic [31:0] stray;
    logic [31:0] excess;
    bit          gate = launch_gate;
    longint      start = cycle;
    launch_gate = 1'b0;
    while (launch_valid && hold_state == 0 && cycle - start < 400)
      @(posedge clk);
    wait_cycles(24);
    check_counter(REG_ERR_DESCRIPTOR, expect_descriptor, expect_descriptor, "ERR_DESCRIPTOR");
    check_counter(REG_ERR_GROUP_LIMIT, expect_group, expect_group + expect_group_either, "ERR_GROUP_LIMIT");
    check_counter(REG_ERR_COUNT, expect_count, expect_count, "ERR_COUNT");
    check_counter(REG_ERR_DISCARDED, expect_discarded, expect_discarded, "ERR_DISCARDED");
    apb_read_register(REG_ERR_STRAY, stray);
    apb_read_register(REG_ERR_EXCESS, excess);
    if (longint'(stray) < expect_stray ||
        longint'(stray) > expect_stray + expect_excess_or_stray + expect_stray_or_none ||
        longint'(excess) < expect_excess || longint'(excess) > expect_excess + expect_excess_or_stray ||
        longint'(stray) + longint'(excess) < expect_stray + expect_excess + expect_excess_or_stray ||
        longint'(stray) + longint'(excess) > expect_stray + expect_excess + expect_excess_or_stray +
                                             expect_stray_or_none)
      fail($sformatf("ERR_STRAY %0d and ERR_EXCESS %0d, expected %0d and %0d with %0d either way and %0d stray or none",
                     stray, excess, expect_stray, expect_excess, expect_excess_or_stray, expect_stray_or_none));
    launch_gate = gate;
  endtask

  task automatic check_idle_status();
    logic [31:0] status;
    apb_read_register(REG_STATUS, status);
    if (status[8:0] !== 9'(in_flight) || status[16] !== (in_flight == 0) || status[17] !== 1'b1)
      fail($sformatf("STATUS %h with %0d records in flight", status, in_flight));
  endtask

  // TAP
  task automatic tap_cycle(input bit tms, input bit tdi, output bit tdo);
    if (tap_tck)
      @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(bit tms);
    bit tdo;
    tap_cycle(tms, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to it; the mode changes on the edge leaving Update-IR.
  task automatic tap_shift_ir(logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_cycle(bit_index == 3, code[bit_index], tdo);
      captured[bit_index] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    case (code)
      IR_WRAPPER_INTEST: wrapper_mode = MODE_INTEST;
      IR_WRAPPER_EXTEST: wrapper_mode = MODE_EXTEST;
      IR_WRAPPER_FUNCTIONAL: wrapper_mode = MODE_FUNCTIONAL;
      default: ;
    endcase
    settle_until = cycle + 6;
  endtask

  task automatic tap_load(logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
  endtask

  task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_cycle(bit_index == length - 1, data_in[bit_index], tdo);
      data_out[bit_index] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    wrapper_mode = MODE_FUNCTIONAL;
    settle_until = cycle + 6;
    tap_move(1'b0);
  endtask

  task automatic tap_stop();
    if (tap_tck)
      @(negedge tap_tck);
    #1.0;
    tck_run = 1'b0;
  endtask

  // TRST with TCK stopped; TCK restarts with TMS low, so the first edge goes to Run-Test/Idle.
  task automatic tap_reset_by_trst(realtime hold_ns = 60.0);
    tap_stop();
    tap_trst_n = 1'b0;
    wrapper_mode = MODE_FUNCTIONAL;
    settle_until = cycle + 6;
    #(hold_ns);
    tap_trst_n = 1'b1;
    #15.0;
    tap_tms = 1'b0;
    tck_run = 1'b1;
  endtask

  task automatic tap_check_idcode(string what);
    logic [31:0] value;
    tap_load(IR_IDCODE);
    tap_shift_dr(32, 32'h0, value);
    if (value !== IDCODE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, value, IDCODE));
  endtask

  // START OF A RUN
  // The resets fall after time zero, so their asynchronous assertion is an event.
  task automatic start_run();
    #0.1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    wait_cycles(40);
    checking = 1'b1;
    wait_cycles(8);
    tap_trst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    #10.0;
    tap_tms = 1'b1;
    tck_run = 1'b1;
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic enable_launches();
    apb_write_register(REG_CONTROL, 32'h1);
  endtask

  // CORE RESET PULSE
  task automatic pulse_core_reset(int low_cycles);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #0.2;
    rst_n = 1'b1;
  endtask

  // TRAFFIC HELPERS
  task automatic wait_launches(longint count, int limit, string what);
    longint start = cycle;
    while (launches_total < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d launches after %0d cycles", what, launches_total, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_packets(longint count, int limit, string what);
    longint start = cycle;
    while (packets_total < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d packets after %0d cycles", what, packets_total, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_notices();
    while (notice_valid_queue.size() > 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  // Stop launches and hold every port still, for a wrapper mode change.
  task automatic quiesce(string what);
    launch_gate = 1'b0;
    drain(what);
    retire_mode = RETIRE_NONE;
    for (int port = 0; port < 4; port++)
      ready_mode[port] = READY_LOW;
    release_mode = READY_LOW;
    wait_cycles(8);
  endtask

  task automatic random_readies(int low_percent);
    for (int port = 0; port < 4; port++) begin
      ready_mode[port] = READY_RANDOM;
      ready_percent[port] = random_range(low_percent, 100);
    end
    release_mode = READY_RANDOM;
    release_percent = random_range(low_percent, 100);
  endtask

  task automatic all_ready();
    for (int port = 0; port < 4; port++)
      ready_mode[port] = READY_HIGH;
    release_mode = READY_HIGH;
  endtask

  // The bench's arrays forget a record whose notices a test sends itself.
  function automatic void array_forget(longint serial);
    int record = record_index(serial);
    for (int port = 0; port < 4; port++)
      for (int i = array_record[port].size() - 1; i >= 0; i--)
        if (array_record[port][i] == serial) begin
          record_unissued[record] -= array_groups[port][i];
          array_record[port].delete(i);
          array_groups[port].delete(i);
        end
  endfunction

  // Notices for one record in directed mode, up to four a cycle.
  task automatic retire_record(longint serial, longint groups, int chunk = 8);
    int slots [4];
    int counts [4];
    logic [3:0] valid;
    int slot = record_slot[record_index(serial)];
    array_forget(serial);
    while (groups > 0) begin
      valid = '0;
      for (int port = 0; port < 4; port++) begin
        slots[port] = slot;
        counts[port] = 0;
        if (groups > 0) begin
          counts[port] = (groups < chunk) ? int'(groups) : chunk;
          groups -= counts[port];
          valid[port] = 1'b1;
        end
      end
      queue_notices(valid, slots, counts);
    end
  endtask

  task automatic one_notice(int port, int slot, int count);
    int slots [4] = '{default: 0};
    int counts [4] = '{default: 0};
    slots[port] = slot;
    counts[port] = count;
    queue_notices(4'b1 << port, slots, counts);
  endtask

  // Values are drawn one statement at a time, so every simulator draws them in the same order.
  function automatic logic [127:0] random_descriptor();
    int pick;
    int x;
    int y;
    int z;
    logic [15:0] reserved;
    pick = random_range(0, 99);
    x = random_range(1, 48);
    y = random_range(1, 6);
    z = random_range(1, 3);
    reserved = '0;
    if (pick < 6) begin
      x = random_range(1, 40);
      y = random_range(1, 4);
      z = 1;
      reserved = 16'(random_range(1, 65535));
    end else if (pick < 14) begin
      x = random_range(0, 1) * 31;
      y = random_range(0, 3);
      z = random_range(0, 2);
      if (x != 0 && y != 0)
        z = 0;
    end else if (pick < 34) begin
      x = random_range(1, 8);
      y = 1;
      z = 1;
    end else if (pick < 46) begin
      x = 8 * random_range(1, 6);
      x += random_range(1, 7);
      y = random_range(1, 5);
      z = random_range(1, 2);
    end else if (pick < 52) begin
      x = 64;
      y = 10;
      z = 1;
    end
    return make_descriptor(x, y, z, reserved);
  endfunction

  task automatic random_launches(int cycles, int percent);
    repeat (cycles) begin
      @(posedge clk);
      if (launch_queue.size() < 3 && chance(percent))
        launch_queue.push_back(random_descriptor());
    end
  endtask

  // RUN 1: SUSTAINED EXPANSION
  task automatic test_workload();
    real groups_per_cycle;
    watchdog_ns = 8000.0;
    start_run();
    enable_launches();
    all_ready();
    retire_mode = RETIRE_IN_ORDER;
    feed_x = 32;
    feed_y = 4;
    feed_z = 1;
    feed_limit = 64;
    feed_period = 4;

    wait_packets(1, 1000, "first packet");
    window_start = cycle + 128;
    window_end = window_start + 1024;
    while (cycle < window_end + 2)
      @(posedge clk);
    groups_per_cycle = real'(window_groups) / real'(window_end - window_start);
    $display("FIGURE groups_per_cycle %0.3f", groups_per_cycle);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE steady_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(window_end) * period_ns);

    drain("workload drain");
    check_counters();
    check_idle_status();
  endtask

  // RUN 2: LAUNCH RATE
  task automatic test_launch_rate();
    longint first_cycle;
    real cycles_per_launch;
    watchdog_ns = 6000.0;
    start_run();
    enable_launches();
    all_ready();
    retire_mode = RETIRE_IN_ORDER;
    feed_x = 8;
    feed_y = 1;
    feed_z = 1;
    feed_limit = 4;
    feed_period = 1;

    wait_launches(16, 2000, "launch rate start");
    first_cycle = cycle;
    wait_launches(16 + 256, 4000, "launch rate window");
    cycles_per_launch = real'(cycle - first_cycle) / 256.0;
    $display("FIGURE cycles_per_launch %0.3f", cycles_per_launch);

    drain("launch rate drain");
    check_counters();
    check_idle_status();
  endtask

  // RUN 3: RANDOM TRAFFIC
  task automatic test_random();
    watchdog_ns = 20000.0;
    start_run();
    set_group_limit(600);
    enable_launches();
    retire_mode = RETIRE_RANDOM;
    inject_percent = 2;
    for (int phase = 0; phase < 12; phase++) begin
      random_readies(phase % 3 == 0 ? 0 : 30);
      if (phase % 4 == 1)
        ready_mode[random_range(0, 3)] = READY_LOW;
      retire_percent = random_range(40, 95);
      random_launches(250, random_range(10, 60));
    end
    inject_percent = 0;
    retire_percent = 90;
    drain("random drain");
    check_counters();
    check_idle_status();
    $display("errors met: descriptor %0d, group limit %0d to %0d, stray %0d, count %0d, excess %0d, either %0d",
             expect_descriptor, expect_group, expect_group + expect_group_either, expect_stray, expect_count,
             expect_excess, expect_excess_or_stray);
  endtask

  // RUN 4: STALLED ARRAY, SAME-BANK NOTICES, RELEASE BURST
  task automatic test_stall();
    longint stall_start;
    longint others;
    longint first;
    int expect_rate;
    int slots [4];
    int counts [4];
    int base_slot;
    watchdog_ns = 12000.0;
    start_run();
    enable_launches();
    all_ready();
    retire_mode = RETIRE_IN_ORDER;
    feed_x = 32;
    feed_y = 4;
    feed_z = 1;
    feed_limit = 16;
    feed_period = 4;
    wait_cycles(200);

    // dispatch2 stalled for 200 cycles
    ready_mode[2] = READY_LOW;
    stall_start = cycle;
    // Below four lanes the stalled port takes its share of packets until its
    // buffer and output stage are full, so the count starts after that.
    window_start = stall_start + 8 + ((LANES < 4) ? (BUFFER_DEPTH + 2) * 4 / LANES : 0);
    window_end = stall_start + 200;
    while (cycle < window_end + 1)
      @(posedge clk);
    ready_mode[2] = READY_HIGH;
    others = window_packets[0] + window_packets[1] + window_packets[3];
    expect_rate = (LANES < 3) ? LANES : 3;
    $display("stall: %0d packets on the other ports in %0d cycles", others, window_end - window_start);
    if (others < longint'(expect_rate) * (window_end - window_start))
      fail($sformatf("dispatch2 stalled: other ports took %0d packets in %0d cycles, expected %0d a cycle",
                     others, window_end - window_start, expect_rate));
    if (window_packets[2] != 0)
      fail("dispatch2 transferred while its ready was low");
    drain("stall drain");

    // four final notices for four slots of one bank in one cycle
    retire_mode = RETIRE_NONE;
    first = record_count;
    base_slot = next_slot;
    for (int i = 0; i < 16; i++)
      launch_queue.push_back(make_descriptor(8, 1, 1));
    wait_launches(launches_total + 16, 400, "same-bank records");
    wait_packets(packets_total + 0, 10, "same-bank packets");
    wait_cycles(40);
    for (int i = 0; i < 16; i++)
      array_forget(first + i);
    for (int i = 0; i < 16; i++)
      if (i % 4 != 0)
        retire_record(first + i, 8);
    for (int port = 0; port < 4; port++) begin
      slots[port] = (base_slot + 4 * port) % 256;
      counts[port] = 7;
    end
    queue_notices(4'hF, slots, counts);
    wait_notices();
    wait_cycles(20);
    if (release_order.size() != 16)
      fail($sformatf("same-bank records: %0d of 16 still in flight before the final notices", release_order.size()));
    for (int port = 0; port < 4; port++)
      counts[port] = 1;
    queue_notices(4'hF, slots, counts);
    wait_notices();
    wait_cycles(40);
    if (release_order.size() != 0)
      fail("same-bank records not all released after their final notices");

    // notices for four slots of one bank every cycle
    first = record_count;
    base_slot = next_slot;
    for (int i = 0; i < 64; i++)
      launch_queue.push_back(make_descriptor(8, 4, 1));
    wait_launches(launches_total + 64, 1000, "bank storm records");
    wait_cycles(60);
    for (int i = 0; i < 64; i++)
      array_forget(first + i);
    for (int round = 0; round < 4; round++)
      for (int bank = 0; bank < 4; bank++)
        for (int group = 0; group < 4; group++) begin
          for (int port = 0; port < 4; port++) begin
            slots[port] = (base_slot + bank + 4 * (4 * group + port)) % 256;
            counts[port] = 8;
          end
          queue_notices(4'hF, slots, counts);
        end
    wait_notices();
    wait_cycles(100);
    if (release_order.size() != 0)
      fail($sformatf("bank storm: %0d records not released", release_order.size()));

    // wrap the ring, so the burst below reuses rows with old descriptors
    retire_mode = RETIRE_IN_ORDER;
    for (int i = 0; i < 64; i++)
      launch_queue.push_back(make_descriptor(8, 1, 1));
    drain("ring wrap");

    // release burst with empty and oversize launches during it
    set_group_limit(64);
    wait_config();
    retire_mode = RETIRE_NONE;
    first = record_count;
    for (int i = 0; i < 40; i++)
      launch_queue.push_back(make_descriptor(8, 1, 1));
    wait_launches(launches_total + 40, 400, "burst records");
    wait_cycles(60);
    for (int i = 1; i < 40; i++)
      retire_record(first + i, 8);
    wait_notices();
    wait_cycles(20);
    for (int i = 0; i < 12; i++) begin
      case (i % 4)
        0: launch_queue.push_back(make_descriptor(0, 4, 1));
        1: launch_queue.push_back(make_descriptor(16, 8, 1));
        2: launch_queue.push_back(make_descriptor(8, 0, 2));
        default: launch_queue.push_back(make_descriptor(3, 3, 0));
      endcase
    end
    retire_record(first, 8);
    wait_notices();
    wait_cycles(120);
    if (release_order.size() != 0)
      fail($sformatf("release burst: %0d records not released", release_order.size()));
    set_group_limit(64'hFFFF_FFFF_FFFF);
    drain("burst drain");
    check_counters();
    check_idle_status();
  endtask

  // RUN 5: RESETS
  task automatic test_resets();
    logic [31:0] data;
    logic        slverr;
    int          waits;
    longint      count;
    watchdog_ns = 40000.0;
    start_run();
    enable_launches();
    random_readies(60);
    release_mode = READY_HIGH;             // back-pressure on release is the random runs' part
    retire_mode = RETIRE_RANDOM;
    retire_percent = 70;
    feed_x = 16;
    feed_y = 2;
    feed_z = 1;
    feed_limit = 4;
    feed_period = 6;
    wait_cycles(300);

    // non-default limits in mid-traffic
    apb_write_register(REG_SLOT_LIMIT, 32'd4);
    set_group_limit(100);
    wait_config();
    wait_cycles(100);

    // core reset in mid-traffic, with a launch held through it
    feed_period = 0;
    launch_gate = 1'b0;
    while (launch_valid)
      @(posedge clk);
    launch_queue.delete();
    launch_queue.push_back(make_descriptor(8, 16, 1));
    launch_queue.push_back(make_descriptor(8, 8, 1));
    if (packets_total == 0 || release_order.size() == 0)
      fail("core reset test: no traffic in flight before the reset");
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    launch_gate = 1'b1;
    one_notice(1, 1, 3);
    data = '0;
    for (int poll = 0; poll < 20 && data[0] !== 1'b1; poll++)
      apb_read_register(REG_RESET_STATUS, data);
    if (data[0] !== 1'b1)
      fail("RESET_STATUS[0] never showed the core reset");
    apb_read_refused(REG_ERR_STRAY, "core reset");
    apb_read_refused(REG_STATUS, "core reset");
    apb_read_refused(REG_BIST_STATUS, "core reset");
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h1, "CONTROL in core reset");
    apb_expect(REG_SLOT_LIMIT, 32'hFFFF_FFFF, 32'd4, "SLOT_LIMIT in core reset");
    wait_cycles(20);
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    // notices in the first four cycles after the reset, the last one surely stray
    for (int port = 0; port < 4; port++)
      one_notice(port, 200 + port, 1 + port);

    // the held launch exceeds the group limit of 100, which must be in force at once
    retire_mode = RETIRE_NONE;
    feed_x = 4;
    feed_y = 1;
    feed_z = 1;
    feed_period = 5;
    feed_limit = 2;
    wait_launches(launches_total + 2, 3000, "launch after core reset");
    count = cycle;
    while (in_flight < 4 && cycle - count < 1000)
      @(posedge clk);
    if (in_flight != 4)
      fail($sformatf("SLOT_LIMIT 4: %0d records in flight", in_flight));
    wait_cycles(100);
    retire_mode = RETIRE_RANDOM;
    wait_cycles(200);
    check_counters();

    // group limit written low word then high word in mid-traffic
    apb_write_register(REG_SLOT_LIMIT, 32'd256);
    feed_x = 8;
    feed_y = 4;
    feed_period = 8;
    apb_write_register(REG_GROUP_LIMIT_LO, 32'd0);
    wait_cycles(300);
    apb_expect(REG_GROUP_LIMIT_LO, 32'hFFFF_FFFF, 32'd100, "group limit held before its high word");
    apb_write_register(REG_GROUP_LIMIT_HI, 32'd1);
    feed_x = 64;
    wait_cycles(400);
    apb_write_register(REG_GROUP_LIMIT_LO, 32'd50);
    feed_x = 8;
    feed_y = 8;
    wait_cycles(300);
    apb_expect(REG_GROUP_LIMIT_LO, 32'hFFFF_FFFF, 32'd0, "group limit low word in force");
    apb_expect(REG_GROUP_LIMIT_HI, 32'hFFFF_FFFF, 32'd1, "group limit high word in force");
    apb_write_register(REG_GROUP_LIMIT_HI, 32'd0);
    wait_cycles(400);
    check_counters();

    // APB reset in mid-traffic
    apb_write_register(REG_SLOT_LIMIT, 32'd8);
    wait_config();
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    apb_sel = 1'b1;
    apb_addr = REG_CONTROL;
    apb_write = 1'b0;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    count = releases_total;
    for (int apb_cycle = 0; apb_cycle < 36; apb_cycle++) begin
      @(posedge apb_clk);
      if (apb_cycle >= 1 && apb_ready !== 1'b0)
        fail("apb_ready not low during the APB reset");
    end
    if (releases_total == count)
      fail("no release while the APB domain was in reset");
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    apb_enable_reg = 1'b0;
    apb_slot_limit_reg = 256;
    apb_group_limit_reg = 64'hFFFF_FFFF_FFFF;
    apb_group_low_held = 64'hFFFF_FFFF;
    config_commit();
    apb_access(1'b1, REG_CONTROL, 32'h1, data, slverr, 1'b1, waits, 1'b1);
    if (slverr !== 1'b0)
      fail("write of CONTROL in the first cycle after the APB reset ended with an error");
    apb_expect(REG_SLOT_LIMIT, 32'hFFFF_FFFF, 32'd256, "SLOT_LIMIT after the APB reset");
    apb_expect(REG_GROUP_LIMIT_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "GROUP_LIMIT_LO after the APB reset");
    apb_expect(REG_GROUP_LIMIT_HI, 32'hFFFF_FFFF, 32'h0000_FFFF, "GROUP_LIMIT_HI after the APB reset");
    feed_x = 64;
    feed_y = 4;
    wait_cycles(400);

    // TAP reset in mid-traffic, Shift-DR from the first edges
    tap_reset_by_trst();
    begin
      logic [31:0] value;
      tap_move(1'b0);
      tap_shift_dr(32, 32'h0, value);
      if (value !== IDCODE)
        fail($sformatf("IDCODE after a TAP reset in mid-traffic: %h", value));
    end
    wait_cycles(200);

    // core reset of two cycles while apb_clk runs
    feed_x = 16;
    feed_y = 2;
    count = launches_total;
    pulse_core_reset(2);
    wait_launches(count + 1, 3000, "launch after a two-cycle core reset");
    wait_core_out_of_reset();
    apb_expect(REG_STATUS, 32'h0002_0000, 32'h0002_0000, "STATUS loaded after a short core reset");
    wait_cycles(200);

    drain("resets drain");
    check_counters();
    check_idle_status();
  endtask

  // RUN 6: ERROR INPUTS AND REGISTERS
  task automatic test_errors();
    logic [31:0] data;
    longint first;
    longint count;
    int slots [4];
    int counts [4];
    int slot;
    watchdog_ns = 30000.0;
    start_run();

    // register map, reset values and refused accesses
    launch_queue.push_back(make_descriptor(8, 1, 1));
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL reset value");
    apb_expect(REG_SLOT_LIMIT, 32'hFFFF_FFFF, 32'd256, "SLOT_LIMIT reset value");
    apb_expect(REG_GROUP_LIMIT_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "GROUP_LIMIT_LO reset value");
    apb_expect(REG_GROUP_LIMIT_HI, 32'hFFFF_FFFF, 32'h0000_FFFF, "GROUP_LIMIT_HI reset value");
    apb_expect(REG_RESET_STATUS, 32'hFFFF_FFFF, 32'h0, "RESET_STATUS");
    apb_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS reset value");
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0003_0000, "STATUS after reset");
    foreach (slots[i]) slots[i] = 0;
    apb_read_register(12'h018, data, 1'b1);
    apb_read_register(12'h100, data, 1'b1);
    apb_read_register(12'hFFC, data, 1'b1);
    apb_write_register(12'h018, 32'h1, 1'b1);
    apb_write_register(12'h044, 32'h1, 1'b1);
    apb_write_register(REG_STATUS, 32'h1, 1'b1);
    apb_write_register(REG_RESET_STATUS, 32'h1, 1'b1);
    apb_write_register(REG_ERR_STRAY, 32'h1, 1'b1);
    apb_write_register(REG_BIST_STATUS, 32'h1, 1'b1);
    apb_write_register(REG_SLOT_LIMIT, 32'd0, 1'b1);
    apb_write_register(REG_SLOT_LIMIT, 32'd257, 1'b1);
    apb_write_register(REG_SLOT_LIMIT, 32'd511, 1'b1);
    apb_write_register(REG_SLOT_LIMIT, 32'h0001_0010, 1'b1);
    apb_expect(REG_SLOT_LIMIT, 32'hFFFF_FFFF, 32'd256, "SLOT_LIMIT after refused writes");
    apb_write_register(REG_SLOT_LIMIT, 32'd1);
    apb_expect(REG_SLOT_LIMIT, 32'hFFFF_FFFF, 32'd1, "SLOT_LIMIT of 1");
    apb_write_register(REG_SLOT_LIMIT, 32'd256);
    apb_write_register(REG_CONTROL, 32'hFFFF_FFFE);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL after a write of other bits");
    apb_write_register(REG_GROUP_LIMIT_LO, 32'h0000_1234);
    apb_expect(REG_GROUP_LIMIT_LO, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "GROUP_LIMIT_LO before its high word");
    apb_write_register(REG_GROUP_LIMIT_HI, 32'hABCD_0012);
    apb_expect(REG_GROUP_LIMIT_LO, 32'hFFFF_FFFF, 32'h0000_1234, "GROUP_LIMIT_LO after the high word");
    apb_expect(REG_GROUP_LIMIT_HI, 32'hFFFF_FFFF, 32'h0000_0012, "GROUP_LIMIT_HI with other bits written");
    if (launches_total != 0)
      fail("a launch was accepted while CONTROL.enable was clear");

    // descriptor and group-limit errors
    set_group_limit(200);
    enable_launches();
    all_ready();
    retire_mode = RETIRE_IN_ORDER;
    launch_queue.push_back(make_descriptor(8, 25, 1));
    launch_queue.push_back(make_descriptor(201, 1, 1));
    launch_queue.push_back(make_descriptor(8, 26, 1));
    launch_queue.push_back(make_descriptor(8, 1, 1, 16'h0001));
    launch_queue.push_back(make_descriptor(8, 1, 1, 16'h0080));
    launch_queue.push_back(make_descriptor(8, 1, 1, 16'h0100));
    launch_queue.push_back(make_descriptor(8, 1, 1, 16'h0800));
    launch_queue.push_back(make_descriptor(8, 1, 1, 16'h1000));
    launch_queue.push_back(make_descriptor(8, 1, 1, 16'h8000));
    launch_queue.push_back(make_descriptor(400, 1, 1, 16'h0400));
    launch_queue.push_back(make_descriptor(0, 5, 5));
    launch_queue.push_back(make_descriptor(40, 2, 2));
    launch_queue.push_back(make_descriptor(13, 3, 2));
    drain("descriptor errors");
    check_counters();

    // count errors and stray notices
    retire_mode = RETIRE_NONE;
    first = record_count;
    launch_queue.push_back(make_descriptor(8, 4, 1));
    wait_launches(launches_total + 1, 200, "count error record");
    wait_cycles(40);
    slot = record_slot[record_index(first)];
    for (int port = 0; port < 4; port++) begin
      slots[port] = slot;
      counts[port] = (port == 0) ? 0 : 8 + port;
    end
    queue_notices(4'hF, slots, counts);
    for (int port = 0; port < 4; port++) begin
      slots[port] = (slot + 100 + port) % 256;
      counts[port] = 12 + port;
    end
    queue_notices(4'hF, slots, counts);
    for (int port = 0; port < 4; port++) begin
      slots[port] = (slot + 120 + 2 * port) % 256;
      counts[port] = 3;
    end
    queue_notices(4'hF, slots, counts);
    slots[0] = (slot + 140) % 256;
    slots[1] = (slot + 140) % 256;
    counts[0] = 2;
    counts[1] = 3;
    queue_notices(4'b0011, slots, counts);
    wait_notices();
    wait_cycles(30);
    if (release_order.size() != 1)
      fail("count errors or stray notices changed the record in flight");
    retire_record(first, 32);
    wait_notices();
    wait_cycles(40);
    check_counters();

    // excess notices
    first = record_count;
    launch_queue.push_back(make_descriptor(8, 1, 1));
    launch_queue.push_back(make_descriptor(8, 1, 1));
    launch_queue.push_back(make_descriptor(8, 1, 1));
    launch_queue.push_back(make_descriptor(8, 1, 1));
    launch_queue.push_back(make_descriptor(8, 1, 1, 16'h0002));
    launch_queue.push_back(make_descriptor(8, 2, 1));
    wait_launches(launches_total + 6, 400, "excess records");
    wait_cycles(60);
    for (int i = 0; i < 6; i++)
      array_forget(first + i);
    one_notice(0, record_slot[record_index(first)], 3);
    one_notice(2, record_slot[record_index(first)], 8);
    foreach (slots[i]) slots[i] = record_slot[record_index(first + 1)];
    counts = '{8, 8, 0, 0};
    queue_notices(4'b0011, slots, counts);
    retire_record(first + 3, 8);
    wait_notices();
    wait_cycles(10);
    one_notice(1, record_slot[record_index(first + 3)], 2);
    one_notice(3, record_slot[record_index(first + 4)], 1);
    foreach (slots[i]) slots[i] = record_slot[record_index(first + 5)];
    counts = '{8, 8, 8, 0};
    queue_notices(4'b0111, slots, counts);
    wait_notices();
    wait_cycles(40);
    if (release_order.size() != 4)
      fail($sformatf("excess notices: %0d records in flight, expected 4", release_order.size()));
    retire_record(first + 2, 8);
    wait_notices();
    wait_cycles(40);
    if (release_order.size() != 0)
      fail("excess notices: records left in flight");
    check_counters();

    // SLOT_LIMIT, enable and group limit changed in mid-traffic
    feed_x = 8;
    feed_y = 1;
    feed_z = 1;
    feed_limit = 2;
    feed_period = 4;
    retire_mode = RETIRE_IN_ORDER;
    apb_write_register(REG_SLOT_LIMIT, 32'd6);
    wait_config();
    retire_mode = RETIRE_NONE;
    wait_cycles(300);
    if (in_flight != 6)
      fail($sformatf("SLOT_LIMIT 6 with notices held: %0d records in flight", in_flight));
    apb_write_register(REG_SLOT_LIMIT, 32'd256);
    count = cycle;
    while (in_flight < 12 && cycle - count < 1000)
      @(posedge clk);
    if (in_flight < 12)
      fail("launches did not resume after SLOT_LIMIT was raised");
    retire_mode = RETIRE_RANDOM;
    random_readies(50);
    wait_cycles(200);
    apb_write_register(REG_CONTROL, 32'h0);
    wait_cycles(400);
    count = launches_total;
    wait_cycles(100);
    if (launches_total != count)
      fail("launches accepted with CONTROL.enable clear");
    apb_write_register(REG_CONTROL, 32'h1);
    wait_launches(count + 4, 1000, "launches after enable");
    feed_y = 4;
    set_group_limit(20);
    wait_cycles(400);
    set_group_limit(64'hFFFF_FFFF_FFFF);
    wait_cycles(300);

    drain("errors drain");
    check_counters();
    check_idle_status();

    bist_after_run();
  endtask

  // RUN 7: BORROWS IN A CROWDED BANK
  task automatic test_borrow();
    longint first;
    longint target;
    int slots [4];
    int counts [4];
    int target_slot;
    watchdog_ns = 20000.0;
    start_run();
    enable_launches();
    for (int port = 0; port < 4; port++)
      ready_mode[port] = READY_LOW;
    release_mode = READY_HIGH;
    retire_mode = RETIRE_NONE;

    first = record_count;
    for (int i = 0; i < 252; i++)
      launch_queue.push_back(make_descriptor(64, 128, 1));
    wait_launches(252, 3000, "ring fill");
    wait_cycles(50);

    // one group off every other slot of bank 0, then the new record's first borrow
    launch_queue.push_back(make_descriptor(64, 128, 1));
    for (int group = 0; group < 16; group++) begin
      for (int port = 0; port < 4; port++) begin
        slots[port] = 16 * group + 4 * port;
        counts[port] = 1;
      end
      queue_notices((group == 15) ? 4'b0111 : 4'b1111, slots, counts);
    end
    wait_launches(253, 200, "record in the last slot of bank 0");
    target = first + 252;
    target_slot = record_slot[record_index(target)];
    if (target_slot != 252)
      fail($sformatf("record took slot %0d, expected 252", target_slot));
    wait_notices();
    wait_cycles(10);
    one_notice(0, target_slot, 1);
    retire_record(target, 8192 - 1 - 7);
    one_notice(1, target_slot, 6);
    wait_notices();
    wait_cycles(40);
    check_counters();
    one_notice(2, target_slot, 1);
    wait_notices();
    wait_cycles(20);
    check_counters();
    one_notice(3, target_slot, 1);
    wait_notices();
    wait_cycles(20);
    if (expect_excess != 1)
      fail("bench: the last notice was not counted as excess");
    check_counters();
    if (releases_total != 0)
      fail("a record was released while slot 0 had groups left");

    // bank 3 borrow queue
    // Every slot of bank 3 asks for its borrow within 16 cycles, with the
    // intake's write for slot 255 among the requests. Slot 3 asks first, so
    // round-robin serves it last, and it loses 4,096 groups at the full notice
    // rate. Every other slot of the bank then loses 4,096, which its low part
    // covers only once its borrow has landed.
    for (int i = 0; i < 3; i++)
      launch_queue.push_back(make_descriptor(64, 128, 1));
    wait_launches(256, 200, "records in slots 253 to 255");
    for (int group = 0; group < 16; group++) begin
      for (int port = 0; port < 4; port++) begin
        slots[port] = 3 + 4 * (4 * group + port);
        counts[port] = 1;
      end
      queue_notices(4'hF, slots, counts);
    end
    for (int index = 0; index < 64; index++) begin
      longint serial = slot_record[3 + 4 * index];
      if (serial < 0) begin
        fail($sformatf("bank 3 queue: slot %0d holds no record", 3 + 4 * index));
        continue;
      end
      retire_record(serial, 4096);
    end
    wait_notices();
    wait_cycles(20);
    check_counters();
    if (releases_total != 0)
      fail("a record was released while the bank 3 borrows were drained");

    // the core reset drops the ring, then ordinary traffic
    pulse_core_reset(10);
    all_ready();
    retire_mode = RETIRE_IN_ORDER;
    for (int i = 0; i < 8; i++)
      launch_queue.push_back(make_descriptor(24, 3, 2));
    drain("borrow drain");
    check_counters();
    check_idle_status();
  endtask

  // RUN 8: BIST IN MID-TRAFFIC
  task automatic test_bist();
    logic [31:0] data;
    logic [31:0] value;
    longint start;
    longint done_cycle;
    bit saw_running;
    int slots [4];
    int counts [4];
    watchdog_ns = 80000.0;
    start_run();
    enable_launches();
    random_readies(70);
    retire_mode = RETIRE_RANDOM;
    retire_percent = 60;
    feed_x = 16;
    feed_y = 2;
    feed_z = 1;
    feed_limit = 4;
    feed_period = 6;
    wait_cycles(400);

    // start with groups outstanding in the shader arrays
    retire_mode = RETIRE_NONE;
    tap_load(IR_BIST_CONTROL);
    tap_shift_dr(1, 32'h1, value);
    start = cycle;
    hold_state = 2;
    hold_from = cycle + 10;
    if (array_groups[0].size() + array_groups[1].size() + array_groups[2].size() + array_groups[3].size() == 0)
      fail("BIST test: no groups outstanding at the start");
    wait_cycles(20);
    retire_mode = RETIRE_RANDOM;
    retire_percent = 50;
    wait_cycles(100);
    retire_mode = RETIRE_NONE;

    // every discarded notice counts, merged slots and bad counts too
    foreach (slots[i]) slots[i] = 5;
    counts = '{2, 3, 4, 8};
    queue_notices(4'hF, slots, counts);
    counts = '{0, 9, 15, 1};
    queue_notices(4'b1011, slots, counts);
    wait_notices();

    saw_running = 1'b0;
    apb_expect(REG_RESET_STATUS, 32'h3, 32'h2, "RESET_STATUS during BIST");
    data = '0;
    while (data[1] !== 1'b1 && cycle - start < 6000) begin
      apb_read_register(REG_BIST_STATUS, data);
      if (data[0] === 1'b1)
        saw_running = 1'b1;
      if (data[1] !== 1'b1 && data[28:2] !== '0)
        fail($sformatf("BIST_STATUS %h shows a result before done", data));
      if (cycle - start > 1000 && cycle - start < 1100) begin
        tap_reset_by_trst();
        tap_move(1'b0);
      end
    end
    done_cycle = cycle;
    if (!saw_running)
      fail("BIST_STATUS never showed running");
    if (data !== 32'h0000_0006)
      fail($sformatf("BIST_STATUS %h, expected done and pass", data));
    if (done_cycle - start < 2560 || done_cycle - start > 2565 + 400)
      fail($sformatf("BIST done seen %0d cycles after the start", done_cycle - start));
    tap_load(IR_BIST_STATUS);
    tap_shift_dr(16, 32'h0, value);
    if (value[15:0] !== 16'h0006)
      fail($sformatf("BIST status through the TAP: %h, expected 0006", value[15:0]));

    // the core stays held after the run
    launch_queue.push_back(make_descriptor(8, 1, 1));
    wait_cycles(300);
    apb_expect(REG_RESET_STATUS, 32'h3, 32'h2, "RESET_STATUS after BIST");
    check_counters();

    // rst_n ends the hold; late notices for old slots are stray
    feed_period = 0;
    launch_gate = 1'b0;
    launch_queue.delete();
    pulse_core_reset(10);
    wait_cycles(10);
    for (int port = 0; port < 4; port++)
      one_notice(port, port + 1, 2);
    wait_notices();
    wait_core_out_of_reset();
    apb_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after the core reset");
    apb_expect(REG_RESET_STATUS, 32'h3, 32'h0, "RESET_STATUS after the core reset");
    launch_gate = 1'b1;
    feed_period = 6;
    retire_mode = RETIRE_RANDOM;
    random_readies(60);
    wait_cycles(600);
    drain("BIST drain");
    check_counters();
    check_idle_status();
  endtask

  // Fail bit of a macro by its instance path below the block, or -1.
  function automatic int macro_fail_bit(string path);
    if (path == "u_store.u_macro")
      return FAIL_STORE;
    for (int port = 0; port < 4; port++)
      for (int half = 0; half < 2; half++)
        if (path == $sformatf("g_buffer_ram[%0d].g_half[%0d].u_ram.u_macro", port, half))
          return FAIL_BUFFER + 2 * port + half;
    for (int bank = 0; bank < 4; bank++)
      if (path == $sformatf("g_bank_ram[%0d].u_ram.u_macro", bank))
        return FAIL_BANK + bank;
    return -1;
  endfunction

  // BIST AFTER A RUN
  // The model of the macro that +macro_fault names reads one bit stuck at 1,
  // and BIST must name exactly that macro. With no macro named, every macro
  // must pass.
  task automatic bist_after_run();
    string       path;
    int          fail_bit;
    logic [12:0] expected;
    logic [31:0] data;
    logic [31:0] value;
    longint      start;

    expected = '0;
    if ($value$plusargs("macro_fault=%s", path)) begin
      fail_bit = macro_fail_bit(path);
      if (fail_bit < 0) begin
        fail($sformatf("+macro_fault=%s names no macro of the block", path));
        return;
      end
      expected[fail_bit] = 1'b1;
    end

    launch_gate = 1'b0;
    tap_load(IR_BIST_CONTROL);
    tap_shift_dr(1, 32'h0, value);
    tap_shift_dr(1, 32'h1, value);
    start = cycle;
    hold_state = 2;
    hold_from = cycle + 10;
    data = '0;
    while (data[1] !== 1'b1 && cycle - start < 6000)
      apb_read_register(REG_BIST_STATUS, data);
    if (data !== {3'b000, expected, 13'h0, expected == '0, 2'b10})
      fail($sformatf("BIST with %s: BIST_STATUS %h, expected %h", (expected == '0) ? "good macros" : path, data,
                     {3'b000, expected, 13'h0, expected == '0, 2'b10}));
    tap_load(IR_BIST_STATUS);
    tap_shift_dr(16, 32'h0, value);
    if (value[15:0] !== {expected, expected == '0, 2'b10})
      fail($sformatf("BIST with %s: TAP status %h, expected %h", (expected == '0) ? "good macros" : path,
                     value[15:0], {expected, expected == '0, 2'b10}));

    // the core reset clears the result and ends the hold
    pulse_core_reset(10);
    wait_core_out_of_reset();
    apb_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after the core reset");
    launch_gate = 1'b1;
    all_ready();
    retire_mode = RETIRE_IN_ORDER;
    for (int i = 0; i < 8; i++)
      launch_queue.push_back(make_descriptor(16, 2, 1));
    drain("after BIST");
    check_counters();
    check_idle_status();
  endtask

  // RUN 9: TAP AND CORE WRAPPER
  task automatic test_tap();
    logic [3:0] captured;
    logic [31:0] value;
    watchdog_ns = 40000.0;
    start_run();

    // TRST with TCK stopped, then Shift-IR from the first edges
    tap_reset_by_trst();
    tap_move(1'b0);
    tap_shift_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR after TRST: %b", captured));
    tap_shift_dr(8, 32'h0000_00A5, value);
    if (value[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shifted %h, expected 4a", value[7:0]));
    tap_reset_by_trst();
    tap_move(1'b0);
    tap_shift_dr(32, 32'h0, value);
    if (value !== IDCODE)
      fail($sformatf("IDCODE from the first edges after TRST: %h", value));

    // TAP work while traffic flows in functional mode
    enable_launches();
    random_readies(50);
    retire_mode = RETIRE_RANDOM;
    feed_x = 24;
    feed_y = 2;
    feed_z = 1;
    feed_limit = 4;
    feed_period = 8;
    tap_load(IR_BYPASS);
    tap_reset_by_tms();
    tap_shift_dr(32, 32'h0, value);
    if (value !== IDCODE)
      fail($sformatf("IDCODE after Test-Logic-Reset by TMS: %h", value));
    tap_load(IR_BIST_STATUS);
    tap_shift_dr(16, 32'h0, value);
    if (value[15:0] !== 16'h0)
      fail($sformatf("BIST status with no run: %h", value[15:0]));
    tap_load(7);
    tap_shift_dr(3, 32'h7, value);
    if (value[2:0] !== 3'b110)
      fail($sformatf("unused code 0111 is not BYPASS: shifted %b", value[2:0]));
    wait_cycles(200);

    // external test: output cells drive the ports from their flops
    quiesce("before external test");
    tap_load(IR_WRAPPER_EXTEST);
    wait_cycles(20);
    launch_gate = 1'b1;
    random_readies(40);
    retire_mode = RETIRE_RANDOM;
    feed_period = 8;
    wait_cycles(600);
    quiesce("external test");

    // packets left waiting for internal test
    launch_gate = 1'b1;
    for (int i = 0; i < 12; i++)
      launch_queue.push_back(make_descriptor(60, 1, 1));
    wait_launches(launches_total + 12, 400, "records for internal test");
    wait_cycles(60);
    launch_gate = 1'b0;

    // internal test: input cells drive the core from their flops
    tap_load(IR_WRAPPER_INTEST);
    wait_cycles(20);
    random_readies(40);
    retire_mode = RETIRE_RANDOM;
    wait_until_idle(4000, "internal test");
    for (int port = 0; port < 4; port++)
      ready_mode[port] = READY_LOW;
    release_mode = READY_LOW;
    retire_mode = RETIRE_NONE;
    wait_cycles(20);

    // back to functional
    tap_load(IR_WRAPPER_FUNCTIONAL);
    wait_cycles(20);
    launch_gate = 1'b1;
    random_readies(40);
    retire_mode = RETIRE_RANDOM;
    wait_cycles(400);

    // Test-Logic-Reset returns the wrapper to functional
    quiesce("before Test-Logic-Reset");
    tap_load(IR_WRAPPER_EXTEST);
    wait_cycles(20);
    settle_until = cycle + 100;
    tap_reset_by_tms();
    wait_cycles(20);
    launch_gate = 1'b1;
    feed_period = 8;
    random_readies(40);
    retire_mode = RETIRE_RANDOM;
    wait_cycles(300);

    // a held TRST keeps the wrapper functional
    quiesce("before TRST");
    tap_load(IR_WRAPPER_EXTEST);
    wait_cycles(20);
    tap_stop();
    tap_trst_n = 1'b0;
    wrapper_mode = MODE_FUNCTIONAL;
    settle_until = cycle + 6;
    wait_cycles(20);
    launch_gate = 1'b1;
    feed_period = 8;
    random_readies(40);
    retire_mode = RETIRE_RANDOM;
    wait_cycles(400);
    tap_trst_n = 1'b1;
    #15.0;
    tap_tms = 1'b1;
    tck_run = 1'b1;
    wait_cycles(200);
    tap_move(1'b0);

    // input cells hold their last test capture through functional mode
    quiesce("before the held capture");
    tap_load(IR_WRAPPER_EXTEST);
    wait_cycles(20);
    steady_valid = 4'b0001;
    steady_slot = 77;
    steady_count = 0;
    wait_cycles(10);
    tap_load(IR_WRAPPER_FUNCTIONAL);
    wait_cycles(10);
    steady_valid = '0;
    wait_cycles(20);
    tap_load(IR_WRAPPER_INTEST);
    wait_cycles(20);
    tap_load(IR_WRAPPER_FUNCTIONAL);
    wait_cycles(20);
    check_counters();

    intest_ports();

    drain("TAP drain");
    check_counters();
    check_idle_status();

    bist_after_run();
  endtask

  // Launches and APB accesses through the input cells in internal test, with
  // each bit of the launch and APB inputs at 0 and at 1 in some access.
  task automatic intest_ports();
    logic [127:0] data;

    quiesce("before internal test");
    set_group_limit(65534);
    wait_config();
    all_ready();
    tap_load(IR_WRAPPER_EXTEST);
    wait_cycles(20);
    tap_load(IR_WRAPPER_INTEST);
    wait_cycles(20);

    // pointer and node all ones, then all zeros
    data = make_descriptor(8, 2, 1);
    data[63:0] = '1;
    launch_queue.push_back(data);
    data = make_descriptor(16, 1, 1);
    data[63:0] = '0;
    launch_queue.push_back(data);

    // one grid field at 65535 groups, over the limit of 65534
    launch_queue.push_back(make_descriptor(65535, 1, 1));
    launch_queue.push_back(make_descriptor(1, 65535, 1));
    launch_queue.push_back(make_descriptor(1, 1, 65535));

    // one grid field at zero
    launch_queue.push_back(make_descriptor(0, 1, 1));
    launch_queue.push_back(make_descriptor(1, 0, 1));
    launch_queue.push_back(make_descriptor(1, 1, 0));

    // one reserved bit set
    for (int index = 0; index < 16; index++)
      launch_queue.push_back(make_descriptor(8, 1, 1, 16'(1) << index));
    launch_queue.push_back(make_descriptor(24, 3, 2));

    intest_launches = 1'b1;
    retire_mode = RETIRE_IN_ORDER;
    wait_until_idle(2000, "launches in internal test");
    intest_launches = 1'b0;
    retire_mode = RETIRE_NONE;

    // group limit words of alternate bits, written and read back
    apb_intest_write(REG_GROUP_LIMIT_LO, 32'h5555_5555, 1'b0);
    apb_intest_write(REG_GROUP_LIMIT_HI, 32'h0000_AAAA, 1'b0);
    apb_intest_read(REG_GROUP_LIMIT_LO, 32'h5555_5555, 1'b0);
    apb_intest_read(REG_GROUP_LIMIT_HI, 32'h0000_AAAA, 1'b0);
    apb_intest_write(REG_GROUP_LIMIT_LO, 32'hAAAA_AAAA, 1'b0);
    apb_intest_write(REG_GROUP_LIMIT_HI, 32'h0000_5555, 1'b0);
    apb_intest_read(REG_GROUP_LIMIT_LO, 32'hAAAA_AAAA, 1'b0);
    apb_intest_read(REG_GROUP_LIMIT_HI, 32'h0000_5555, 1'b0);
    apb_intest_write(REG_SLOT_LIMIT, 32'h0100_0004, 1'b1);

    // every address bit
    apb_intest_read(REG_CONTROL, 32'h1, 1'b0);
    apb_intest_read(REG_SLOT_LIMIT, 32'd256, 1'b0);
    apb_intest_read(REG_STATUS, 32'h0003_0000, 1'b0);
    apb_intest_read(REG_ERR_COUNT, 32'(expect_count), 1'b0);
    apb_intest_read(REG_BIST_STATUS, 32'h0, 1'b0);
    apb_intest_read(12'h001, 32'h0, 1'b1);
    apb_intest_read(12'h002, 32'h0, 1'b1);
    for (int address_bit = 7; address_bit < 12; address_bit++)
      apb_intest_read(12'(1) << address_bit, 32'h0, 1'b1);

    tap_load(IR_WRAPPER_FUNCTIONAL);
    wait_cycles(20);
    apb_expect(REG_GROUP_LIMIT_LO, 32'hFFFF_FFFF, 32'hAAAA_AAAA, "GROUP_LIMIT_LO written in internal test");
    apb_expect(REG_STATUS, 32'h0003_01FF, 32'h0003_0000, "STATUS after internal test");
    set_group_limit(64'hFFFF_FFFF_FFFF);
    check_counters();
  endtask

  // APB access in internal test. The completer sees the port one edge late
  // and apb_ready comes from its flop, so the access phase is ended in the
  // cycle before the edge at which the completer takes it.
  task automatic apb_intest_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                   output logic [31:0] rdata, output logic slverr);
    int waits = 0;
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    forever begin
      @(negedge apb_clk);
      if (apb_ready === 1'b1)
        break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB access to %h in internal test never completed", address));
        break;
      end
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    if (write && slverr === 1'b0)
      apb_track_write(address, wdata);
  endtask

  task automatic apb_intest_write(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    logic        slverr;
    apb_intest_access(1'b1, address, data, rdata, slverr);
    if (slverr !== expect_error)
      fail($sformatf("APB write of %h to %h in internal test: slverr %b, expected %b", data, address, slverr,
                     expect_error));
  endtask

  task automatic apb_intest_read(logic [11:0] address, logic [31:0] expected, bit expect_error);
    logic [31:0] rdata;
    logic        slverr;
    apb_intest_access(1'b0, address, '0, rdata, slverr);
    if (slverr !== expect_error || rdata !== expected)
      fail($sformatf("APB read of %h in internal test: %h slverr %b, expected %h slverr %b", address, rdata,
                     slverr, expected, expect_error));
  endtask

  // RUN 10: LARGE GRIDS
  task automatic test_large();
    longint packets = 475142 + 819;          // of the records below
    watchdog_ns = real'(packets) / LANES * 1.25 * 1.25 + 10000.0;
    start_run();
    enable_launches();
    all_ready();
    retire_mode = RETIRE_IN_ORDER;
    launch_queue.push_back(make_descriptor(65535, 2, 1));
    launch_queue.push_back(make_descriptor(8, 3, 1));
    launch_queue.push_back(make_descriptor(8, 65535, 2));
    launch_queue.push_back(make_descriptor(16, 3, 1));
    launch_queue.push_back(make_descriptor(16, 65535, 1));
    launch_queue.push_back(make_descriptor(24, 1, 1));
    launch_queue.push_back(make_descriptor(24, 65535, 1));
    launch_queue.push_back(make_descriptor(8, 1, 1));

    // planes that carry into the high part of z
    launch_queue.push_back(make_descriptor(8, 2, 12));
    launch_queue.push_back(make_descriptor(16, 1, 20));
    launch_queue.push_back(make_descriptor(8, 1, 17));
    launch_queue.push_back(make_descriptor(40, 3, 10));
    launch_queue.push_back(make_descriptor(8, 1, 70));
    launch_queue.push_back(make_descriptor(24, 2, 33));

    // single rows, each followed by a narrow grid with no rows
    for (int i = 0; i < 4; i++) begin
      launch_queue.push_back(make_descriptor(8 + 4 * i, 1, 40));
      launch_queue.push_back(make_descriptor(1 + 2 * i, 0, 2));
    end
    wait_until_idle(int'(packets / LANES) + 8000, "large grids");
    check_counters();
    check_idle_status();
  endtask

  // RUN 11: EVERY REFCOUNT SLOT
  // Records of 8,192 groups pass once through the ring, so every slot takes a
  // high part in its bank, borrows it back and counts down to zero. With 33
  // records in flight, the intake writes the high part of slot s + 32, which
  // shares the bank and the low index bits of slot s, while slot s counts down.
  task automatic test_slots();
    watchdog_ns = 120000.0;
    start_run();
    apb_write_register(REG_SLOT_LIMIT, 32'd33);
    enable_launches();
    all_ready();
    retire_mode = RETIRE_IN_ORDER;
    for (int i = 0; i < 256; i++)
      launch_queue.push_back(make_descriptor(64, 128, 1));
    wait_until_idle(256 * 8192 / (8 * LANES) + 4000, "refcount slots");
    if (releases_total != 256)
      fail($sformatf("refcount slots: %0d of 256 records released", releases_total));
    check_counters();
    check_idle_status();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "launch_rate": test_launch_rate();
      "random": test_random();
      "stall": test_stall();
      "resets": test_resets();
      "errors": test_errors();
      "borrow": test_borrow();
      "bist": test_bist();
      "tap": test_tap();
      "large": test_large();
      "slots": test_slots();
      default: fail($sformatf("no run named %s", test_name));
    endcase
  endtask

  // WATCHDOG
  // Every run but the large grids was sized at four lanes.
  initial begin
    #1.0;
    if (test_name != "large")
      watchdog_ns = watchdog_ns * 4.0 / LANES;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    int seed;
    seed = 1;
    for (int slot = 0; slot < 256; slot++) begin
      slot_record[slot] = -1;
      slot_release[slot] = -1000;
    end
    for (int index = 0; index < MAX_RECORDS; index++)
      record_open[index] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    $display("run %s, LANES %0d, core clock %0.3f ns", test_name, LANES, period_ns);
    run_test();
    finish_run();
  end

endmodule

