// High count parts of one refcount bank and its borrow pipeline.
module refcount_bank
  import expander_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  init_valid,
  input  logic [SLOT_BITS-1:0]  init_slot,
  input  logic [COUNT_BITS-1:0] init_count,

  input  logic [BANK_DEPTH-1:0] borrow_request,
  output logic                  borrow_grant,
  output logic [5:0]            grant_index,
  output logic                  borrow_done,
  output logic [5:0]            done_index,
  output logic                  done_high_zero,

  output logic                  rf_wr_en,
  output logic [5:0]            rf_wr_addr,
  output logic [63:0]           rf_wr_data,
  output logic [63:0]           rf_wr_mask,
  output logic                  rf_rd_en,
  output logic [5:0]            rf_rd_addr,
  input  logic [63:0]           rf_rd_data
);

  localparam int INDEX_BITS = $clog2(BANK_DEPTH);
  localparam int HIGH_LSB = COUNT_BITS - HIGH_BITS;

  // INTAKE WRITE
  // Slots are allocated in ring order and the store takes one row a cycle,
  // so two writes for one bank are at least BANKS cycles apart and
  // init_high holds until the write has passed the capture stage.
  logic                  init_take;
  logic                  init_waiting;
  logic [INDEX_BITS-1:0] init_index;
  logic [HIGH_BITS-1:0]  init_high;

  assign init_take = init_valid & (init_slot[1:0] == 2'(BANK)) & (|init_count[COUNT_BITS-1:LOW_BITS]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_waiting <= 1'b0;
    else
      init_waiting <= init_take;
  end

  always_ff @(posedge clk) begin
    if (init_take) begin
      init_index <= init_slot[SLOT_BITS-1:2];
      init_high  <= init_count[COUNT_BITS-1:HIGH_LSB];
    end
  end

  // PIPELINE REGISTERS
  logic                  read_valid;
  logic                  read_init;
  logic [INDEX_BITS-1:0] read_index;
  logic                  capture_valid;
  logic                  capture_init;
  logic [INDEX_BITS-1:0] capture_index;
  logic                  write_valid;
  logic                  write_init;
  logic [INDEX_BITS-1:0] write_index;
  logic [HIGH_BITS-1:0]  high_value;

  // INTAKE WRITE SPACING
  assert property (@(posedge clk)
    !(rst_n & init_take & (init_waiting | (read_valid & read_init) | (capture_valid & capture_init))));

  // BORROW SELECT
  // An intake write still ahead of its write-back stage blocks borrows of
  // its slot, because a read beside the write would return the old row.
  logic [INDEX_BITS-1:0] last_index;
  logic [BANK_DEPTH-1:0] blocked;
  logic [BANK_DEPTH-1:0] candidates;
  logic [BANK_DEPTH-1:0] after_last;
  logic [BANK_DEPTH-1:0] ahead;
  logic [BANK_DEPTH-1:0] pick;
  logic [BANK_DEPTH-1:0] lowest;
  logic [INDEX_BITS-1:0] winner;

  always_comb begin
    for (int index = 0; index < BANK_DEPTH; index++) begin
      blocked[index] = (read_valid & read_init & (read_index == INDEX_BITS'(index)))
                     | (capture_valid & capture_init & (capture_index == INDEX_BITS'(index)));
      after_last[index] = INDEX_BITS'(index) > last_index;
    end
  end

  assign candidates = borrow_request & ~blocked;
  assign ahead      = candidates & after_last;
  assign pick       = (|ahead) ? ahead : candidates;
  assign lowest     = pick & (~pick + BANK_DEPTH'(1));

  always_comb begin
    winner = '0;
    for (int index = 0; index < BANK_DEPTH; index++) begin
      winner = winner | ({INDEX_BITS{lowest[index]}} & INDEX_BITS'(index));
    end
  end

  assign borrow_grant = ~init_waiting & (|candidates);
  assign grant_index  = winner;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_index <= '0;
    else if (borrow_grant)
      last_index <= winner;
  end

  // READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      read_valid    <= init_waiting | borrow_grant;
      capture_valid <= read_valid;
      write_valid   <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_init     <= init_waiting;
    read_index    <= init_waiting ? init_index : winner;
    capture_init  <= read_init;
    capture_index <= read_index;
    write_init    <= capture_init;
    write_index   <= capture_index;
  end

  assign rf_rd_en   = read_valid & ~read_init;
  assign rf_rd_addr = read_index;

  // CAPTURE
  always_ff @(posedge clk) begin
    high_value <= capture_init ? init_high : rf_rd_data[HIGH_BITS-1:0];
  end

  // WRITE BACK
  // Both operations store one less than the captured value: a borrow moves
  // 4,096 down to the slot, and an intake count keeps 4,096 in the slot.
  assign rf_wr_en       = write_valid;
  assign rf_wr_addr     = write_index;
  assign rf_wr_data     = {{(64 - HIGH_BITS){1'b0}}, high_value - HIGH_BITS'(1)};
  assign rf_wr_mask     = {{(64 - HIGH_BITS){1'b0}}, {HIGH_BITS{1'b1}}};
  assign borrow_done    = write_valid & ~write_init;
  assign done_index     = write_index;
  assign done_high_zero = high_value == HIGH_BITS'(1);

endmodule
