// One packet lane of the index generator.
module generator_lane
  import expander_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              hold,

  input  logic [1:0]                        head,           // tag of the head entry
  input  logic [1:0]                        count,          // entries in the queue

  input  logic [1:0][SLOT_BITS-1:0]         entry_slot,
  input  logic [1:0][RECORD_BITS-1:0]       entry_record,
  input  logic [1:0][COLUMN_BITS-2:0]       entry_column_last,
  input  logic [1:0][2:0]                   entry_width_last,
  input  logic [1:0][2:0]                   entry_column_step,
  input  logic [1:0][COLUMN_BITS:0]         entry_column_wrap,
  input  logic [1:0][2:0]                   entry_row_step,
  input  logic [1:0][2:0]                   entry_row_step_carry,
  input  logic [1:0][DIM_BITS+1:0]          entry_y_wrap,
  input  logic [1:0][DIM_BITS+1:0]          entry_y_wrap_carry,
  input  logic [1:0][DIM_BITS-1:0]          entry_y_last,
  input  logic [1:0][DIM_BITS-1:0]          entry_z_last,
  input  logic [1:0]                        entry_small_y,
  input  logic [1:0][LANES-2:0][1:0]        entry_small_y_next,
  input  logic [1:0][LANES-2:0][1:0]        entry_small_y_next_carry,
  input  logic [1:0][LANES-2:0][2:0]        entry_small_z_step,
  input  logic [1:0][LANES-2:0]             entry_small_z_step_carry,
  input  logic [1:0][LANES-1:0][1:0]        entry_start_column,
  input  logic [1:0][LANES-1:0][1:0]        entry_start_y,
  input  logic [1:0][LANES-1:0][1:0]        entry_start_z,
  input  logic [1:0][LANES-1:0]             entry_start_present,
  input  logic [1:0][1:0]                   entry_start_lane,
  input  logic [1:0]                        entry_aligned,

  output logic                              waiting,
  output logic                              keep_head,
  output logic                              keep_next,

  output logic                              lane_valid,
  output logic [SLOT_BITS-1:0]              lane_slot,
  output logic [RECORD_BITS-1:0]            lane_record,
  output logic [DIM_BITS-1:0]               lane_x,
  output logic [DIM_BITS-1:0]               lane_y,
  output logic [DIM_BITS-1:0]               lane_z,
  output logic [2:0]                        lane_groups,
  output logic                              lane_last
);

  // POSITION
  logic [1:0]             tag;             // record tag, current or awaited
  logic [COLUMN_BITS-2:0] column;
  logic [DIM_BITS-1:0]    y;
  logic [DIM_BITS-1:0]    z;
  logic [DIM_BITS-1:0]    z_left;          // planes left after z

  // RECORD SELECT
  // Copies of tag[0], one for each group of record constants and one for the
  // next record, keep the select fanout off the one-cycle loop.
  logic                   current;
  logic [4:0]             select_copy;

  assign current = tag[0];

  // HIGH PARTS STEPPED AHEAD
  // Steps of at most LANES + 1 are added to the low three bits only, and the
  // carry picks the high part or its increment, which comes early from the
  // registers. This keeps the late step off a 16-bit carry chain.
  logic [COLUMN_BITS-5:0] column_high_up;
  logic [DIM_BITS-4:0]    y_high_up;
  logic [DIM_BITS-4:0]    z_high_up;
  logic [DIM_BITS-4:0]    z_left_high_down;

  assign column_high_up = column[COLUMN_BITS-2:3] + 1'b1;
  assign y_high_up = y[DIM_BITS-1:3] + 1'b1;
  assign z_high_up = z[DIM_BITS-1:3] + 1'b1;
  assign z_left_high_down = z_left[DIM_BITS-1:3] - 1'b1;

  // A record's first planes are at most 3, so the z_left of a lane that
  // enters uses the same split.
  logic [1:0][DIM_BITS-4:0] z_last_high_down;

  assign z_last_high_down[0] = entry_z_last[0][DIM_BITS-1:3] - 1'b1;
  assign z_last_high_down[1] = entry_z_last[1][DIM_BITS-1:3] - 1'b1;

  // COLUMN STEP
  logic [3:0]             column_low;
  logic [COLUMN_BITS-2:0] column_sum;
  logic [COLUMN_BITS:0]   column_diff;
  logic                   column_carry;
  logic [COLUMN_BITS-2:0] column_next;

  assign column_low = {1'b0, column[2:0]} + {1'b0, entry_column_step[select_copy[0]]};
  assign column_sum = {column_low[3] ? column_high_up : column[COLUMN_BITS-2:3], column_low[2:0]};
  assign column_diff = (COLUMN_BITS+1)'(column) + entry_column_wrap[select_copy[0]];
  assign column_carry = ~column_diff[COLUMN_BITS];
  assign column_next = column_carry ? column_diff[COLUMN_BITS-2:0] : column_sum;

  // ROW STEP
  // Both row steps and their wrap compares run beside the column adder, and
  // the column carry picks one.
  logic [3:0]          y_low;
  logic [3:0]          y_low_carry;
  logic [DIM_BITS-1:0] y_sum;
  logic [DIM_BITS-1:0] y_sum_carry;
  logic [DIM_BITS+1:0] y_diff;
  logic [DIM_BITS+1:0] y_diff_carry;
  logic                y_wraps;
  logic                y_wraps_carry;
  logic [DIM_BITS-1:0] wide_y_next;
  logic [DIM_BITS-1:0] wide_y_next_carry;

  assign y_low = {1'b0, y[2:0]} + {1'b0, entry_row_step[select_copy[1]]};
  assign y_low_carry = {1'b0, y[2:0]} + {1'b0, entry_row_step_carry[select_copy[1]]};
  assign y_sum = {y_low[3] ? y_high_up : y[DIM_BITS-1:3], y_low[2:0]};
  assign y_sum_carry = {y_low_carry[3] ? y_high_up : y[DIM_BITS-1:3], y_low_carry[2:0]};
  assign y_diff = (DIM_BITS+2)'(y) + entry_y_wrap[select_copy[1]];
  assign y_diff_carry = (DIM_BITS+2)'(y) + entry_y_wrap_carry[select_copy[2]];
  assign y_wraps = ~y_diff[DIM_BITS+1];
  assign y_wraps_carry = ~y_diff_carry[DIM_BITS+1];
  assign wide_y_next = y_wraps ? y_diff[DIM_BITS-1:0] : y_sum;
  assign wide_y_next_carry = y_wraps_carry ? y_diff_carry[DIM_BITS-1:0] : y_sum_carry;

  // ROW STEP, FEWER ROWS THAN LANES
  logic [1:0] small_y_next;
  logic [1:0] small_y_next_carry;
  logic [2:0] small_z_step;
  logic       small_z_step_carry;

  always_comb begin
    small_y_next = entry_small_y_next[select_copy[3]][0];
    small_y_next_carry = entry_small_y_next_carry[select_copy[3]][0];
    small_z_step = entry_small_z_step[select_copy[3]][0];
    small_z_step_carry = entry_small_z_step_carry[select_copy[3]][0];
    for (int row = 1; row < LANES - 1; row++) begin
      if (y[1:0] == 2'(row)) begin
        small_y_next = entry_small_y_next[select_copy[3]][row];
        small_y_next_carry = entry_small_y_next_carry[select_copy[3]][row];
        small_z_step = entry_small_z_step[select_copy[3]][row];
        small_z_step_carry = entry_small_z_step_carry[select_copy[3]][row];
      end
    end
  end

  // PLANE STEP
  // The plane advances by z_base, plus one when z_extra is set. Both low sums
  // are formed while z_extra is still on its way.
  logic [DIM_BITS-1:0] y_next;
  logic [2:0]          z_base;
  logic                z_extra;
  logic [3:0]          z_low;
  logic [3:0]          z_low_extra;
  logic [3:0]          z_left_low;        // two's complement, bit 3 is the borrow
  logic [3:0]          z_left_low_extra;
  logic [3:0]          z_low_next;
  logic [3:0]          z_left_low_next;
  logic                z_left_high_zero;
  logic                in_record;
  logic [DIM_BITS-1:0] z_next;
  logic [DIM_BITS-1:0] z_left_next;

  always_comb begin
    if (entry_small_y[select_copy[3]]) begin
      y_next = DIM_BITS'(column_carry ? small_y_next_carry : small_y_next);
      z_base = small_z_step;
      z_extra = column_carry & small_z_step_carry;
    end else begin
      y_next = column_carry ? wide_y_next_carry : wide_y_next;
      z_base = 3'd0;
      z_extra = column_carry ? y_wraps_carry : y_wraps;
    end
  end

  assign z_low = {1'b0, z[2:0]} + {1'b0, z_base};
  assign z_low_extra = {1'b0, z[2:0]} + {1'b0, z_base} + 4'd1;
  assign z_left_low = {1'b0, z_left[2:0]} - {1'b0, z_base};
  assign z_left_low_extra = {1'b0, z_left[2:0]} - {1'b0, z_base} - 4'd1;
  assign z_low_next = z_extra ? z_low_extra : z_low;
  assign z_left_low_next = z_extra ? z_left_low_extra : z_left_low;
  assign z_left_high_zero = z_left[DIM_BITS-1:3] == '0;

  assign in_record = ~(z_left_low_next[3] & z_left_high_zero);
  assign z_next = {z_low_next[3] ? z_high_up : z[DIM_BITS-1:3], z_low_next[2:0]};
  assign z_left_next = {z_left_low_next[3] ? z_left_high_down : z_left[DIM_BITS-1:3], z_left_low_next[2:0]};

  // NEXT RECORD
  // A waiting lane enters its awaited record at its own lane number. A lane
  // that runs past its record enters the next one at its overshoot, unless
  // that record starts aligned at lane 0. It then enters at its lane number,
  // or sits out one cycle (late) while lower lanes still carry the old record.
  localparam int INDEX_BITS = $clog2(LANES);

  logic [1:0]            target_tag;
  logic                  target;
  logic                  target_visible;
  logic [1:0]            start_lane;
  logic [2:0]            lane_ahead;       // LANE + LANES - start_lane
  logic                  wraps;
  logic [INDEX_BITS-1:0] overshoot;
  logic [INDEX_BITS-1:0] index;
  logic                  late;
  logic                  present;
  logic                  moving;
  logic                  enter;
  logic [1:0]            wait_tag;
  logic [1:0]            next_tag;

  assign target_tag = waiting ? tag : tag + 2'd1;
  assign target = select_copy[4] ^ ~waiting;

  always_comb begin
    if (target_tag == head) begin
      target_visible = count != 2'd0;
    end else begin
      target_visible = (target_tag == head + 2'd1) & count[1];
    end
  end

  assign start_lane = entry_start_lane[target];
  assign lane_ahead = 3'(LANE + LANES) - {1'b0, start_lane};
  assign wraps = lane_ahead >= 3'(LANES);
  assign overshoot = wraps ? INDEX_BITS'(lane_ahead - 3'(LANES)) : INDEX_BITS'(lane_ahead);
  assign index = (waiting | entry_aligned[target]) ? INDEX_BITS'(LANE) : overshoot;
  assign late = ~waiting & entry_aligned[target] & (start_lane != 2'd0) & wraps;
  // The start table is read by a loop, since for LANES = 3 the index has
  // one value more than the table.
  logic [1:0] start_column;
  logic [1:0] start_y;
  logic [1:0] start_z;

  always_comb begin
    present = entry_start_present[target][0];
    start_column = entry_start_column[target][0];
    start_y = entry_start_y[target][0];
    start_z = entry_start_z[target][0];
    for (int entry_index = 1; entry_index < LANES; entry_index++) begin
      if (index == INDEX_BITS'(entry_index)) begin
        present = entry_start_present[target][entry_index];
        start_column = entry_start_column[target][entry_index];
        start_y = entry_start_y[target][entry_index];
        start_z = entry_start_z[target][entry_index];
      end
    end
  end

  assign moving = waiting | ~in_record;
  assign enter = target_visible & ~late & present;
  assign wait_tag = (target_visible & ~late) ? target_tag + 2'd1 : target_tag;

  // The tag compares are made from registers, and moving only selects.
  logic stay_head;
  logic stay_next;
  logic leave_head;
  logic leave_next;

  assign next_tag = moving ? (enter ? target_tag : wait_tag) : tag;
  assign stay_head = tag == head;
  assign stay_next = tag == head + 2'd1;
  assign leave_head = (enter ? target_tag : wait_tag) == head;
  assign leave_next = (enter ? target_tag : wait_tag) == head + 2'd1;
  assign keep_head = moving ? leave_head : stay_head;
  assign keep_next = moving ? leave_next : stay_next;

  // ENTRY POSITION
  logic [3:0]          z_left_enter_low;
  logic [DIM_BITS-1:0] z_left_enter;

  assign z_left_enter_low = {1'b0, entry_z_last[target][2:0]} - {2'b00, start_z};
  assign z_left_enter = {z_left_enter_low[3] ? z_last_high_down[target] : entry_z_last[target][DIM_BITS-1:3],
                         z_left_enter_low[2:0]};

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      tag <= 2'd0;
      select_copy <= '0;
    end else if (!hold) begin
      waiting <= moving & ~enter;
      tag <= next_tag;
      select_copy <= {5{next_tag[0]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      if (!moving) begin
        column <= column_next;
        y <= y_next;
        z <= z_next;
        z_left <= z_left_next;
      end else if (enter) begin
        column <= (COLUMN_BITS-1)'(start_column);
        y <= DIM_BITS'(start_y);
        z <= DIM_BITS'(start_z);
        z_left <= z_left_enter;
      end
    end
  end

  // OUTPUTS
  logic column_is_last;

  assign column_is_last = column == entry_column_last[current];

  assign lane_valid = ~waiting;
  assign lane_slot = entry_slot[current];
  assign lane_record = entry_record[current];
  assign lane_x = {column, 3'b000};
  assign lane_y = y;
  assign lane_z = z;
  assign lane_groups = column_is_last ? entry_width_last[current] : 3'd7;
  assign lane_last = column_is_last & (y == entry_y_last[current]) & (z_left == '0);

endmodule
