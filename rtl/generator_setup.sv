// Per-record constants that the generator lanes step with.
module generator_setup
  import expander_pkg::*;
(
  input  logic [DIM_BITS-1:0]                size_x,
  input  logic [DIM_BITS-1:0]                size_y,
  input  logic [DIM_BITS-1:0]                size_z,

  output logic [COLUMN_BITS-2:0]             column_last,    // packets per row minus one
  output logic [2:0]                         width_last,     // groups in a row's last packet minus one
  output logic [2:0]                         column_step,
  output logic [COLUMN_BITS:0]               column_wrap,    // column_step minus packets per row
  output logic [2:0]                         row_step,
  output logic [2:0]                         row_step_carry,
  output logic [DIM_BITS+1:0]                y_wrap,         // row_step minus size_y
  output logic [DIM_BITS+1:0]                y_wrap_carry,   // row_step_carry minus size_y
  output logic [DIM_BITS-1:0]                y_last,
  output logic [DIM_BITS-1:0]                z_last,
  output logic                               small_y,
  output logic [LANES-2:0][1:0]              small_y_next,
  output logic [LANES-2:0][1:0]              small_y_next_carry,
  output logic [LANES-2:0][2:0]              small_z_step,
  output logic [LANES-2:0]                   small_z_step_carry,
  output logic [LANES-1:0][1:0]              start_column,
  output logic [LANES-1:0][1:0]              start_y,
  output logic [LANES-1:0][1:0]              start_z,
  output logic [LANES-1:0]                   start_present,
  output logic [1:0]                         packets_mod
);

  // SMALL DIVISION
  // Quotient and remainder of a 3-bit value by 1 to 4, as a select among
  // constant divisions. Any other divisor gives a quotient of 0, so that the
  // logic is defined for every value of the row register.
  function automatic logic [4:0] divide(input logic [2:0] dividend, input logic [2:0] divisor);
    case (divisor)
      3'd1:    return {dividend, 2'd0};
      3'd2:    return {dividend >> 1, 1'b0, dividend[0]};
      3'd3:    return {dividend / 3'd3, 2'(dividend % 3'd3)};
      3'd4:    return {dividend >> 2, dividend[1:0]};
      default: return {3'd0, dividend[1:0]};
    endcase
  endfunction

  // ROW OF PACKETS
  // The narrow-row constants come from size_x directly, off the decrement.
  logic [DIM_BITS-1:0] x_minus_one;
  logic                wide_row;
  logic [2:0]          row_packets;        // packets per row, saturated at LANES
  logic                row_partial;        // last packet short of 8 groups

  assign x_minus_one = size_x - 1'b1;
  assign column_last = x_minus_one[DIM_BITS-1:3];
  assign width_last = x_minus_one[2:0];
  assign wide_row = size_x > DIM_BITS'(8 * (LANES - 1));
  assign row_partial = size_x[2:0] != 3'd0;
  assign row_packets = wide_row ? 3'(LANES) : {1'b0, size_x[4:3]} + 3'(row_partial);

  // LANE STEP IN COLUMNS AND ROWS
  // A wide row advances LANES columns and carries at most one row. A row of
  // fewer than LANES packets advances whole rows (row_step) plus column_step.
  logic [2:0]           narrow_step;
  logic [2:0]           narrow_rows;
  logic [COLUMN_BITS:0] narrow_wrap;
  logic [COLUMN_BITS:0] wide_wrap;

  assign {narrow_rows, narrow_step[1:0]} = divide(3'(LANES), row_packets);
  assign narrow_step[2] = 1'b0;
  assign narrow_wrap = (COLUMN_BITS+1)'(narrow_step) - (COLUMN_BITS+1)'(row_packets);
  assign wide_wrap = {2'b11, ~column_last} + (COLUMN_BITS+1)'(LANES);

  assign column_step = wide_row ? 3'(LANES) : narrow_step;
  assign column_wrap = wide_row ? wide_wrap : narrow_wrap;
  assign row_step = wide_row ? 3'd0 : narrow_rows;
  assign row_step_carry = wide_row ? 3'd1 : narrow_rows + 3'd1;

  // ROW WRAP
  // Both sums are 18 bits wide, so y + step never wraps before the compare.
  logic [DIM_BITS+1:0] y_negative;

  assign y_negative = -(DIM_BITS+2)'(size_y);
  assign y_wrap = y_negative + (DIM_BITS+2)'(row_step);
  assign y_wrap_carry = y_negative + (DIM_BITS+2)'(row_step_carry);
  assign y_last = size_y - 1'b1;
  assign z_last = size_z - 1'b1;

  // FEWER ROWS THAN LANES
  // With fewer than LANES rows in y, one step can wrap y more than once, so
  // the next y and the z step are looked up by the lane's y.
  logic [2:0] y_rows;                      // size_y saturated at LANES
  logic [2:0] z_planes;                    // size_z saturated at LANES

  assign small_y = size_y < DIM_BITS'(LANES);
  assign y_rows = small_y ? size_y[2:0] : 3'(LANES);
  assign z_planes = (size_z < DIM_BITS'(LANES)) ? size_z[2:0] : 3'(LANES);

  always_comb begin
    for (int row = 0; row < LANES - 1; row++) begin
      logic [2:0] planes;
      logic [2:0] planes_carry;

      {planes, small_y_next[row]} = divide(3'(row) + row_step, y_rows);
      {planes_carry, small_y_next_carry[row]} = divide(3'(row) + row_step_carry, y_rows);
      small_z_step[row] = planes;
      small_z_step_carry[row] = planes_carry != planes;
    end
  end

  // FIRST PACKETS OF A RECORD
  always_comb begin
    for (int index = 0; index < LANES; index++) begin
      logic [2:0] row;
      logic [2:0] plane;

      {row, start_column[index]} = divide(3'(index), row_packets);
      {plane, start_y[index]} = divide(row, y_rows);
      start_z[index] = 2'(plane);
      start_present[index] = plane < z_planes;
    end
  end

  // PACKET COUNT MODULO LANES
  logic [1:0] columns_mod;
  logic [1:0] rows_mod;
  logic [1:0] planes_mod;
  logic [3:0] area;
  logic [1:0] area_mod;
  logic [3:0] volume;

  assign columns_mod = 2'((COLUMN_BITS'(column_last) + 1'b1) % COLUMN_BITS'(LANES));
  assign rows_mod = 2'(size_y % DIM_BITS'(LANES));
  assign planes_mod = 2'(size_z % DIM_BITS'(LANES));
  assign area = {2'b00, columns_mod} * {2'b00, rows_mod};
  assign area_mod = 2'(area % 4'(LANES));
  assign volume = {2'b00, area_mod} * {2'b00, planes_mod};
  assign packets_mod = 2'(volume % 4'(LANES));

endmodule
