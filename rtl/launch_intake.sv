// Launch intake: takes descriptors, counts their groups and writes them to the store.
module launch_intake
  import expander_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  launch_valid,
  output logic                  launch_ready,
  input  logic [127:0]          launch_data,

  input  logic                  cfg_loaded,
  input  logic                  cfg_enable,
  input  logic [8:0]            cfg_slot_limit,
  input  logic [COUNT_BITS-1:0] cfg_group_limit,
  input  logic [PTR_BITS-1:0]   head_ptr,

  output logic                  store_wr_req,
  output logic [SLOT_BITS-1:0]  store_wr_slot,
  output logic [127:0]          store_wr_data,
  input  logic                  store_wr_grant,

  output logic                  init_valid,
  output logic [SLOT_BITS-1:0]  init_slot,
  output logic [COUNT_BITS-1:0] init_count,
  output logic [PTR_BITS-1:0]   written_ptr,

  output logic [8:0]            records_in_flight,
  output logic                  idle,
  output logic                  err_descriptor,
  output logic                  err_group_limit
);

  localparam int PRODUCT_ROWS = DIM_BITS;
  localparam int TREE_STEPS = PRODUCT_ROWS - 2;
  localparam int TREE_ROWS = PRODUCT_ROWS + 2 * TREE_STEPS;

  logic                  accept;
  logic [PTR_BITS-1:0]   accept_ptr;     // records taken from the port
  logic [PTR_BITS-1:0]   alloc_ptr;      // records written to the store
  logic [PTR_BITS-1:0]   in_flight;
  logic                  below_limit;
  logic                  ready_next;

  logic [111:0]          skid_record;
  logic                  skid_reserved;  // reserved field nonzero
  logic                  skid_empty;     // a grid dimension is zero
  logic                  skid_new;       // taken in the previous cycle
  logic                  product_valid;
  logic                  tree_valid;
  logic                  count_valid;
  logic                  skid_busy;
  logic                  record_moves;
  logic                  write_free_next;

  logic [31:0]           row_product;    // x * y
  logic [47:0]           tree_rows [TREE_ROWS];
  logic [47:0]           tree_sum;
  logic [47:0]           tree_carry;
  logic [47:0]           group_count;
  logic                  over_limit;

  logic [111:0]          write_record;
  logic                  write_no_packets;
  logic [COUNT_BITS-1:0] write_count;
  logic [INIT_LATENCY-2:0] grant_delay;

  // PORT
  assign accept = launch_valid & launch_ready;
  assign in_flight = accept_ptr - head_ptr;
  assign below_limit = in_flight < cfg_slot_limit;

  // A taken descriptor keeps the skid register busy until it moves to the
  // write register, so ready falls for at least the cycle after a launch.
  // The slot limit is checked against the head pointer of the current cycle,
  // which can only understate the room.
  assign skid_busy = skid_new | product_valid | tree_valid | count_valid;
  assign write_free_next = ~store_wr_req | store_wr_grant;
  assign ready_next = cfg_loaded & cfg_enable & below_limit & ~accept
                    & (~skid_busy | record_moves | (tree_valid & write_free_next));

  always_ff @(posedge clk) begin
    if (!rst_n)
      launch_ready <= 1'b0;
    else
      launch_ready <= ready_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      accept_ptr <= '0;
    else if (accept)
      accept_ptr <= accept_ptr + 9'd1;
  end

  // SKID REGISTER
  // The register loads whenever ready is high, since it is empty then, which
  // keeps launch_valid off its enables.
  always_ff @(posedge clk) begin
    if (launch_ready) begin
      skid_record <= launch_data[111:0];
      skid_reserved <= |launch_data[127:112];
      skid_empty <= (launch_data[79:64] == '0) | (launch_data[95:80] == '0) | (launch_data[111:96] == '0);
    end
  end

  // STAGE VALIDS
  assign record_moves = count_valid & write_free_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_new <= 1'b0;
      product_valid <= 1'b0;
      tree_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      skid_new <= accept;
      product_valid <= skid_new;
      tree_valid <= product_valid;
      count_valid <= tree_valid | (count_valid & ~record_moves);
    end
  end

  // GROUP COUNT
  // The stages have no enables. The skid register holds its record until the
  // record moves on, so each stage keeps its value while the write waits.
  always_ff @(posedge clk) begin
    row_product <= 32'(skid_record[79:64]) * 32'(skid_record[95:80]);
  end

  // Partial products of row_product * z reduced by carry-save steps in
  // arrival order, which gives a tree six adders deep.
  always_comb begin
    for (int row = 0; row < PRODUCT_ROWS; row++)
      tree_rows[row] = skid_record[96 + row] ? (48'(row_product) << row) : '0;
    for (int step = 0; step < TREE_STEPS; step++) begin
      tree_rows[PRODUCT_ROWS + 2 * step] = tree_rows[3 * step] ^ tree_rows[3 * step + 1] ^ tree_rows[3 * step + 2];
      tree_rows[PRODUCT_ROWS + 2 * step + 1] = ((tree_rows[3 * step] & tree_rows[3 * step + 1])
                                              | (tree_rows[3 * step] & tree_rows[3 * step + 2])
                                              | (tree_rows[3 * step + 1] & tree_rows[3 * step + 2])) << 1;
    end
  end

  always_ff @(posedge clk) begin
    tree_sum <= tree_rows[TREE_ROWS - 2];
    tree_carry <= tree_rows[TREE_ROWS - 1];
  end

  always_ff @(posedge clk) begin
    group_count <= tree_sum + tree_carry;
  end

  // LIMIT COMPARE AND WRITE REGISTER
  assign over_limit = group_count > cfg_group_limit;

  always_ff @(posedge clk) begin
    if (record_moves) begin
      write_record <= skid_record;
      write_no_packets <= skid_reserved | skid_empty | over_limit;
      write_count <= (skid_reserved | over_limit) ? '0 : group_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_wr_req <= 1'b0;
      err_descriptor <= 1'b0;
      err_group_limit <= 1'b0;
    end else begin
      store_wr_req <= record_moves | (store_wr_req & ~store_wr_grant);
      err_descriptor <= record_moves & skid_reserved;
      err_group_limit <= record_moves & ~skid_reserved & over_limit;
    end
  end

  assign store_wr_slot = alloc_ptr[SLOT_BITS-1:0];
  assign store_wr_data = {15'd0, write_no_packets, write_record};

  // SLOT INITIALISATION
  assign init_valid = store_wr_grant;
  assign init_slot = alloc_ptr[SLOT_BITS-1:0];
  assign init_count = write_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      alloc_ptr <= '0;
    else if (store_wr_grant)
      alloc_ptr <= alloc_ptr + 9'd1;
  end

  // WRITTEN POINTER
  // A record becomes readable INIT_LATENCY cycles after its grant, once its
  // bank has the high part of the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_delay <= '0;
      written_ptr <= '0;
    end else begin
      grant_delay <= {grant_delay[INIT_LATENCY-3:0], store_wr_grant};
      written_ptr <= written_ptr + 9'(grant_delay[INIT_LATENCY-2]);
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_in_flight <= '0;
      idle <= 1'b1;
    end else begin
      records_in_flight <= in_flight;
      idle <= in_flight == '0;
    end
  end

endmodule
