// Forms one 128-bit dispatch packet per generator lane.
module packet_builder
  import expander_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              hold,

  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0]   lane_slot,
  input  logic [LANES-1:0][RECORD_BITS-1:0] lane_record,
  input  logic [LANES-1:0][DIM_BITS-1:0]    lane_x,
  input  logic [LANES-1:0][DIM_BITS-1:0]    lane_y,
  input  logic [LANES-1:0][DIM_BITS-1:0]    lane_z,
  input  logic [LANES-1:0][2:0]             lane_groups,
  input  logic [LANES-1:0]                  lane_last,

  output logic [LANES-1:0]                  packet_valid,
  output logic [LANES-1:0][127:0]           packet_data
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // FIELDS
    logic [PACKET_PARITY_LSB-1:0] fields;
    logic [3:0]                   parity;

    assign fields = {lane_last[lane], lane_groups[lane], lane_slot[lane],
                     lane_z[lane], lane_y[lane], lane_x[lane], lane_record[lane]};

    // PARITY
    assign parity[0] = ^fields[31:0];
    assign parity[1] = ^fields[63:32];
    assign parity[2] = ^fields[95:64];
    assign parity[3] = ^fields[PACKET_PARITY_LSB-1:96];

    // REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        packet_valid[lane] <= 1'b0;
      end else if (!hold) begin
        packet_valid[lane] <= lane_valid[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!hold && lane_valid[lane]) begin
        packet_data[lane] <= {parity, fields};
      end
    end
  end

endmodule
