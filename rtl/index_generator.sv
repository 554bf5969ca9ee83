// Reads descriptor rows in allocation order and walks each grid in packet lanes.
module index_generator
  import expander_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [PTR_BITS-1:0]               written_ptr,
  output logic [PTR_BITS-1:0]               read_ptr,

  output logic                              store_rd_req,
  output logic [SLOT_BITS-1:0]              store_rd_slot,
  input  logic                              store_rd_grant,
  input  logic [127:0]                      store_rd_data,

  input  logic                              hold,
  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0][SLOT_BITS-1:0]   lane_slot,
  output logic [LANES-1:0][RECORD_BITS-1:0] lane_record,
  output logic [LANES-1:0][DIM_BITS-1:0]    lane_x,
  output logic [LANES-1:0][DIM_BITS-1:0]    lane_y,
  output logic [LANES-1:0][DIM_BITS-1:0]    lane_z,
  output logic [LANES-1:0][2:0]             lane_groups,
  output logic [LANES-1:0]                  lane_last
);

  // PREFETCH
  // A record counts from its grant until its queue entry retires. At most
  // three are held, in the read, the row register and the two entries.
  logic                 read_granted;
  logic [PTR_BITS-1:0]  read_ptr_next;
  logic                 read_pending;      // row on store_rd_data this cycle
  logic [SLOT_BITS-1:0] pending_slot;
  logic                 row_valid;
  logic [1:0]           count;
  logic [2:0]           records_ahead;

  assign read_granted = store_rd_req & store_rd_grant;
  assign read_ptr_next = read_ptr + PTR_BITS'(read_granted);
  assign store_rd_slot = read_ptr[SLOT_BITS-1:0];
  assign records_ahead = 3'(count) + 3'(row_valid) + 3'(read_pending) + 3'(read_granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      store_rd_req <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_ptr <= read_ptr_next;
      store_rd_req <= (read_ptr_next != written_ptr) & (records_ahead < 3'd3);
      read_pending <= read_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (read_granted) begin
      pending_slot <= read_ptr[SLOT_BITS-1:0];
    end
  end

  // ROW REGISTER
  // A row that sends no packets is dropped here. A row waits in this register
  // while both queue entries are in use, and loads in the cycle after an entry
  // retires. Loading in the retire cycle itself would put the lane loop in
  // front of the enables of every entry register.
  logic                      queue_load;
  logic [SLOT_BITS-1:0]      row_slot;
  logic [ROW_NO_PACKETS-1:0] row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (read_pending) begin
      row_valid <= ~store_rd_data[ROW_NO_PACKETS];
    end else if (queue_load) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      row <= store_rd_data[ROW_NO_PACKETS-1:0];
      row_slot <= pending_slot;
    end
  end

  // RECORD SETUP
  logic [COLUMN_BITS-2:0] setup_column_last;
  logic [2:0]             setup_width_last;
  logic [2:0]             setup_column_step;
  logic [COLUMN_BITS:0]   setup_column_wrap;
  logic [2:0]             setup_row_step;
  logic [2:0]             setup_row_step_carry;
  logic [DIM_BITS+1:0]    setup_y_wrap;
  logic [DIM_BITS+1:0]    setup_y_wrap_carry;
  logic [DIM_BITS-1:0]    setup_y_last;
  logic [DIM_BITS-1:0]    setup_z_last;
  logic                   setup_small_y;
  logic [LANES-2:0][1:0]  setup_small_y_next;
  logic [LANES-2:0][1:0]  setup_small_y_next_carry;
  logic [LANES-2:0][2:0]  setup_small_z_step;
  logic [LANES-2:0]       setup_small_z_step_carry;
  logic [LANES-1:0][1:0]  setup_start_column;
  logic [LANES-1:0][1:0]  setup_start_y;
  logic [LANES-1:0][1:0]  setup_start_z;
  logic [LANES-1:0]       setup_start_present;
  logic [1:0]             setup_packets_mod;

  generator_setup u_setup (
    .size_x             (row[79:64]),
    .size_y             (row[95:80]),
    .size_z             (row[111:96]),
    .column_last        (setup_column_last),
    .width_last         (setup_width_last),
    .column_step        (setup_column_step),
    .column_wrap        (setup_column_wrap),
    .row_step           (setup_row_step),
    .row_step_carry     (setup_row_step_carry),
    .y_wrap             (setup_y_wrap),
    .y_wrap_carry       (setup_y_wrap_carry),
    .y_last             (setup_y_last),
    .z_last             (setup_z_last),
    .small_y            (setup_small_y),
    .small_y_next       (setup_small_y_next),
    .small_y_next_carry (setup_small_y_next_carry),
    .small_z_step       (setup_small_z_step),
    .small_z_step_carry (setup_small_z_step_carry),
    .start_column       (setup_start_column),
    .start_y            (setup_start_y),
    .start_z            (setup_start_z),
    .start_present      (setup_start_present),
    .packets_mod        (setup_packets_mod)
  );

  // QUEUE
  // Two entries, addressed by bit 0 of a 2-bit record tag. The head entry has
  // tag head and the next one head + 1, so entries never move.
  logic [1:0]                   head;
  logic [1:0]                   entry_new;       // loaded in the previous cycle
  logic [1:0]                   entry_aligned_held;
  logic [1:0]                   entry_aligned;
  logic [1:0][SLOT_BITS-1:0]    entry_slot;
  logic [1:0][RECORD_BITS-1:0]  entry_record;
  logic [1:0][COLUMN_BITS-2:0]  entry_column_last;
  logic [1:0][2:0]              entry_width_last;
  logic [1:0][2:0]              entry_column_step;
  logic [1:0][COLUMN_BITS:0]    entry_column_wrap;
  logic [1:0][2:0]              entry_row_step;
  logic [1:0][2:0]              entry_row_step_carry;
  logic [1:0][DIM_BITS+1:0]     entry_y_wrap;
  logic [1:0][DIM_BITS+1:0]     entry_y_wrap_carry;
  logic [1:0][DIM_BITS-1:0]     entry_y_last;
  logic [1:0][DIM_BITS-1:0]     entry_z_last;
  logic [1:0]                   entry_small_y;
  logic [1:0][LANES-2:0][1:0]   entry_small_y_next;
  logic [1:0][LANES-2:0][1:0]   entry_small_y_next_carry;
  logic [1:0][LANES-2:0][2:0]   entry_small_z_step;
  logic [1:0][LANES-2:0]        entry_small_z_step_carry;
  logic [1:0][LANES-1:0][1:0]   entry_start_column;
  logic [1:0][LANES-1:0][1:0]   entry_start_y;
  logic [1:0][LANES-1:0][1:0]   entry_start_z;
  logic [1:0][LANES-1:0]        entry_start_present;
  logic [1:0][1:0]              entry_start_lane;
  logic [1:0][1:0]              entry_packets_mod;

  logic [LANES-1:0] lane_waiting;
  logic [LANES-1:0] keep_head;
  logic [LANES-1:0] keep_next;
  logic             any_waiting;
  logic             retire_head;
  logic             retire_next;
  logic             load_entry;

  // START LANE
  // A record starts where the record ahead of it ends. If a lane is already
  // waiting when the record first shows, it starts aligned at lane 0 in the
  // cycle after the last packets of the record ahead. That is decided in the
  // entry's first cycle, since a lane can start to wait in its load cycle.
  logic       tail;
  logic [1:0] tail_start;
  logic [2:0] tail_end;
  logic [1:0] load_start_lane;

  assign any_waiting = |lane_waiting;

  for (genvar entry = 0; entry < 2; entry++) begin : g_aligned
    assign entry_aligned[entry] = entry_new[entry] ? any_waiting : entry_aligned_held[entry];
  end

  assign tail = head[0] ^ count[1];
  assign tail_start = entry_aligned[tail] ? 2'd0 : entry_start_lane[tail];
  assign tail_end = 3'(tail_start) + 3'(entry_packets_mod[tail]);
  assign load_start_lane = (count == 2'd0) ? 2'd0 : 2'(tail_end % 3'(LANES));

  // RETIRE AND LOAD
  assign retire_head = ~hold & (count != 2'd0) & ~|keep_head;
  assign retire_next = retire_head & count[1] & ~|keep_next;
  assign queue_load = row_valid & ~count[1];
  assign load_entry = head[0] ^ count[0];

  // The late retire signals only select among sums made ahead.
  logic [1:0] head_step;
  logic [1:0] head_step_two;
  logic [1:0] count_loaded;
  logic [1:0] count_less_one;
  logic [1:0] count_less_two;

  assign head_step = head + 2'd1;
  assign head_step_two = head + 2'd2;
  assign count_loaded = count + 2'(queue_load);
  assign count_less_one = count_loaded - 2'd1;
  assign count_less_two = count_loaded - 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      count <= 2'd0;
      entry_new <= 2'b00;
    end else begin
      head <= retire_next ? head_step_two : (retire_head ? head_step : head);
      count <= retire_next ? count_less_two : (retire_head ? count_less_one : count_loaded);
      entry_new <= {queue_load & load_entry, queue_load & ~load_entry};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_new[entry]) begin
        entry_aligned_held[entry] <= any_waiting;
      end
    end

    always_ff @(posedge clk) begin
      if (queue_load && load_entry == entry) begin
        entry_slot[entry] <= row_slot;
        entry_record[entry] <= row[RECORD_BITS-1:0];
        entry_column_last[entry] <= setup_column_last;
        entry_width_last[entry] <= setup_width_last;
        entry_column_step[entry] <= setup_column_step;
        entry_column_wrap[entry] <= setup_column_wrap;
        entry_row_step[entry] <= setup_row_step;
        entry_row_step_carry[entry] <= setup_row_step_carry;
        entry_y_wrap[entry] <= setup_y_wrap;
        entry_y_wrap_carry[entry] <= setup_y_wrap_carry;
        entry_y_last[entry] <= setup_y_last;
        entry_z_last[entry] <= setup_z_last;
        entry_small_y[entry] <= setup_small_y;
        entry_small_y_next[entry] <= setup_small_y_next;
        entry_small_y_next_carry[entry] <= setup_small_y_next_carry;
        entry_small_z_step[entry] <= setup_small_z_step;
        entry_small_z_step_carry[entry] <= setup_small_z_step_carry;
        entry_start_column[entry] <= setup_start_column;
        entry_start_y[entry] <= setup_start_y;
        entry_start_z[entry] <= setup_start_z;
        entry_start_present[entry] <= setup_start_present;
        entry_start_lane[entry] <= load_start_lane;
        entry_packets_mod[entry] <= setup_packets_mod;
      end
    end
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    generator_lane #(.LANE(lane)) u_lane (
      .clk                      (clk),
      .rst_n                    (rst_n),
      .hold                     (hold),
      .head                     (head),
      .count                    (count),
      .entry_slot               (entry_slot),
      .entry_record             (entry_record),
      .entry_column_last        (entry_column_last),
      .entry_width_last         (entry_width_last),
      .entry_column_step        (entry_column_step),
      .entry_column_wrap        (entry_column_wrap),
      .entry_row_step           (entry_row_step),
      .entry_row_step_carry     (entry_row_step_carry),
      .entry_y_wrap             (entry_y_wrap),
      .entry_y_wrap_carry       (entry_y_wrap_carry),
      .entry_y_last             (entry_y_last),
      .entry_z_last             (entry_z_last),
      .entry_small_y            (entry_small_y),
      .entry_small_y_next       (entry_small_y_next),
      .entry_small_y_next_carry (entry_small_y_next_carry),
      .entry_small_z_step       (entry_small_z_step),
      .entry_small_z_step_carry (entry_small_z_step_carry),
      .entry_start_column       (entry_start_column),
      .entry_start_y            (entry_start_y),
      .entry_start_z            (entry_start_z),
      .entry_start_present      (entry_start_present),
      .entry_start_lane         (entry_start_lane),
      .entry_aligned            (entry_aligned),
      .waiting                  (lane_waiting[lane]),
      .keep_head                (keep_head[lane]),
      .keep_next                (keep_next[lane]),
      .lane_valid               (lane_valid[lane]),
      .lane_slot                (lane_slot[lane]),
      .lane_record              (lane_record[lane]),
      .lane_x                   (lane_x[lane]),
      .lane_y                   (lane_y[lane]),
      .lane_z                   (lane_z[lane]),
      .lane_groups              (lane_groups[lane]),
      .lane_last                (lane_last[lane])
    );
  end

endmodule
