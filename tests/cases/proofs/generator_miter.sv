// The index generator and a mutated copy on the same inputs, compared at their outputs.
module generator_miter
  import expander_pkg::*;
#(
  parameter bit EMPTY_ROWS_FLAGGED = 1'b0  // a row with a zero grid size comes marked as sending no packets
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [PTR_BITS-1:0]  written_ptr,
  input  logic                 store_rd_grant,
  input  logic [127:0]         store_rd_data,
  input  logic                 store_wr_req,
  input  logic                 hold
);

  // ORIGINAL
  logic [PTR_BITS-1:0]               original_read_ptr;
  logic                              original_rd_req;
  logic [SLOT_BITS-1:0]              original_rd_slot;
  logic [LANES-1:0]                  original_valid;
  logic [LANES-1:0][SLOT_BITS-1:0]   original_slot;
  logic [LANES-1:0][RECORD_BITS-1:0] original_record;
  logic [LANES-1:0][DIM_BITS-1:0]    original_x;
  logic [LANES-1:0][DIM_BITS-1:0]    original_y;
  logic [LANES-1:0][DIM_BITS-1:0]    original_z;
  logic [LANES-1:0][2:0]             original_groups;
  logic [LANES-1:0]                  original_last;

  index_generator original (
    .clk            (clk),
    .rst_n          (rst_n),
    .written_ptr    (written_ptr),
    .read_ptr       (original_read_ptr),
    .store_rd_req   (original_rd_req),
    .store_rd_slot  (original_rd_slot),
    .store_rd_grant (store_rd_grant),
    .store_rd_data  (store_rd_data),
    .store_wr_req   (store_wr_req),
    .hold           (hold),
    .lane_valid     (original_valid),
    .lane_slot      (original_slot),
    .lane_record    (original_record),
    .lane_x         (original_x),
    .lane_y         (original_y),
    .lane_z         (original_z),
    .lane_groups    (original_groups),
    .lane_last      (original_last)
  );

  // MUTANT
  logic [PTR_BITS-1:0]               mutant_read_ptr;
  logic                              mutant_rd_req;
  logic [SLOT_BITS-1:0]              mutant_rd_slot;
  logic [LANES-1:0]                  mutant_valid;
  logic [LANES-1:0][SLOT_BITS-1:0]   mutant_slot;
  logic [LANES-1:0][RECORD_BITS-1:0] mutant_record;
  logic [LANES-1:0][DIM_BITS-1:0]    mutant_x;
  logic [LANES-1:0][DIM_BITS-1:0]    mutant_y;
  logic [LANES-1:0][DIM_BITS-1:0]    mutant_z;
  logic [LANES-1:0][2:0]             mutant_groups;
  logic [LANES-1:0]                  mutant_last;

  index_generator_mutant mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .written_ptr    (written_ptr),
    .read_ptr       (mutant_read_ptr),
    .store_rd_req   (mutant_rd_req),
    .store_rd_slot  (mutant_rd_slot),
    .store_rd_grant (store_rd_grant),
    .store_rd_data  (store_rd_data),
    .store_wr_req   (store_wr_req),
    .hold           (hold),
    .lane_valid     (mutant_valid),
    .lane_slot      (mutant_slot),
    .lane_record    (mutant_record),
    .lane_x         (mutant_x),
    .lane_y         (mutant_y),
    .lane_z         (mutant_z),
    .lane_groups    (mutant_groups),
    .lane_last      (mutant_last)
  );

  // RESET
  // The first cycle is a reset cycle, and reset may come again at any time.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // INPUTS
  // The intake marks a descriptor with a zero grid size as sending no packets,
  // so such a row never reaches the queue.
  always_comb begin
    if (EMPTY_ROWS_FLAGGED && !store_rd_data[ROW_NO_PACKETS]) begin
      assume (store_rd_data[79:64] != '0 && store_rd_data[95:80] != '0 && store_rd_data[111:96] != '0);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (mutant_read_ptr == original_read_ptr);
    assert (mutant_rd_req == original_rd_req);
    assert (mutant_rd_slot == original_rd_slot);
    assert (mutant_valid == original_valid);
    assert (mutant_slot == original_slot);
    assert (mutant_record == original_record);
    assert (mutant_x == original_x);
    assert (mutant_y == original_y);
    assert (mutant_z == original_z);
    assert (mutant_groups == original_groups);
    assert (mutant_last == original_last);
  end

endmodule
