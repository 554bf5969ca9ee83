// In-order release of finished records and their output stage.
module release_sequencer
  import expander_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [SLOTS-1:0]     done,
  input  logic [PTR_BITS-1:0]  read_ptr,
  output logic [PTR_BITS-1:0]  head_ptr,

  output logic                 store_rd_req,
  output logic [SLOT_BITS-1:0] store_rd_slot,
  input  logic                 store_rd_grant,
  input  logic [127:0]         store_rd_data,

  output logic                 release_clear,
  output logic [SLOT_BITS-1:0] release_slot,

  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [63:0]          release_data
);

  localparam int ENTRIES = 3;

  // RELEASE
  // read_head is the next record to read from the store. head_ptr counts the
  // records taken at the port, so a record waiting in the output stage still
  // counts as in flight for the slot limit.
  logic                advance;
  logic [PTR_BITS-1:0] read_head;

  assign advance       = store_rd_grant;
  assign release_clear = advance;
  assign release_slot  = read_head[SLOT_BITS-1:0];
  assign store_rd_slot = read_head[SLOT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_head <= '0;
    else if (advance)
      read_head <= read_head + PTR_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_ptr <= '0;
    else if (release_valid & release_ready)
      head_ptr <= head_ptr + PTR_BITS'(1);
  end

  // DONE LOOKAHEAD
  // The done bits of the head and the next slot are registered one cycle
  // ahead, so the 256-bit selection stays out of the release loop. Done bits
  // only rise while a record waits, so a late copy delays and never misleads.
  logic [SLOT_BITS-1:0] slot_next;
  logic [SLOT_BITS-1:0] slot_after;
  logic                 done_head;
  logic                 done_next;

  assign slot_next  = read_head[SLOT_BITS-1:0] + SLOT_BITS'(1);
  assign slot_after = read_head[SLOT_BITS-1:0] + SLOT_BITS'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head <= 1'b0;
      done_next <= 1'b0;
    end else if (advance) begin
      done_head <= done[slot_next];
      done_next <= done[slot_after];
    end else begin
      done_head <= done[read_head[SLOT_BITS-1:0]];
      done_next <= done[slot_next];
    end
  end

  // OUTPUT STAGE
  // Three entries cover the entry on the port, the row in flight from the
  // store and the read granted in the cycle that release_ready falls.
  logic                     arriving;
  logic                     pop;
  logic [ENTRIES-1:0]       entry_valid;
  logic [ENTRIES-1:0][63:0] entry_data;
  logic [ENTRIES-1:0]       shifted_valid;
  logic [ENTRIES-1:0]       entry_valid_next;

  assign pop = entry_valid[0] & release_ready;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry == ENTRIES - 1)
        shifted_valid[entry] = ~pop & entry_valid[entry];
      else
        shifted_valid[entry] = pop ? entry_valid[entry + 1] : entry_valid[entry];
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry == 0)
        entry_valid_next[entry] = shifted_valid[entry] | arriving;
      else
        entry_valid_next[entry] = shifted_valid[entry] | (arriving & shifted_valid[entry - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving    <= 1'b0;
      entry_valid <= '0;
    end else begin
      arriving    <= advance;
      entry_valid <= entry_valid_next;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic push;

    assign push = arriving & ~shifted_valid[entry] & entry_valid_next[entry];

    if (entry == ENTRIES - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (push)
          entry_data[entry] <= store_rd_data[RECORD_BITS-1:0];
      end
    end else begin : g_inner
      always_ff @(posedge clk) begin
        if (push)
          entry_data[entry] <= store_rd_data[RECORD_BITS-1:0];
        else if (pop)
          entry_data[entry] <= entry_data[entry + 1];
      end
    end
  end

  assign release_valid = entry_valid[0];
  assign release_data  = entry_data[0];

  // REQUEST
  // A read is asked for only while the entries and the reads in flight
  // leave room for it, whatever release_ready does next.
  logic head_read;
  logic next_read;
  logic room;
  logic request_next;

  assign head_read    = read_head != read_ptr;
  assign next_read    = (read_head + PTR_BITS'(1)) != read_ptr;
  assign room         = ~entry_valid_next[ENTRIES-1] & ~(entry_valid_next[ENTRIES-2] & advance);
  assign request_next = room & (advance ? (done_next & next_read) : (done_head & head_read));

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_rd_req <= 1'b0;
    else
      store_rd_req <= request_next;
  end

endmodule
