// Per-slot remaining counts, done bits and borrow requests.
module refcount_slots
  import expander_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              init_valid,
  input  logic [SLOT_BITS-1:0]              init_slot,
  input  logic [COUNT_BITS-1:0]             init_count,

  input  logic [PORTS-1:0]                  merged_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0]   merged_slot,
  input  logic [PORTS-1:0][5:0]             merged_delta,

  input  logic                              release_clear,
  input  logic [SLOT_BITS-1:0]              release_slot,

  output logic [SLOTS-1:0]                  in_flight,
  output logic [SLOTS-1:0]                  done,

  output logic [BANKS-1:0][BANK_DEPTH-1:0]  borrow_request,
  input  logic [BANKS-1:0]                  borrow_grant,
  input  logic [BANKS-1:0][5:0]             borrow_grant_index,
  input  logic [BANKS-1:0]                  borrow_done,
  input  logic [BANKS-1:0][5:0]             borrow_done_index,
  input  logic [BANKS-1:0]                  borrow_high_zero,

  output logic [2:0]                        err_excess
);

  localparam int INDEX_BITS = $clog2(BANK_DEPTH);

  function automatic logic [SLOTS-1:0] slot_decode(input logic valid, input logic [SLOT_BITS-1:0] slot);
    logic [15:0] upper;
    logic [15:0] lower;
    upper = 16'(valid) << slot[7:4];
    lower = 16'd1 << slot[3:0];
    for (int line = 0; line < SLOTS; line++) begin
      slot_decode[line] = upper[line / 16] & lower[line % 16];
    end
  endfunction

  function automatic logic [BANK_DEPTH-1:0] index_decode(input logic valid, input logic [INDEX_BITS-1:0] index);
    logic [7:0] upper;
    logic [7:0] lower;
    upper = 8'(valid) << index[5:3];
    lower = 8'd1 << index[2:0];
    for (int line = 0; line < BANK_DEPTH; line++) begin
      index_decode[line] = upper[line / 8] & lower[line % 8];
    end
  endfunction

  // DECODE
  logic [PORTS-1:0][SLOTS-1:0]      notice_hit;
  logic [SLOTS-1:0]                 init_hit;
  logic [SLOTS-1:0]                 release_hit;
  logic [BANKS-1:0][BANK_DEPTH-1:0] grant_hit;
  logic [BANKS-1:0][BANK_DEPTH-1:0] refill_hit;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      notice_hit[port] = slot_decode(merged_valid[port], merged_slot[port]);
    end
    init_hit    = slot_decode(init_valid, init_slot);
    release_hit = slot_decode(release_clear, release_slot);
    for (int bank = 0; bank < BANKS; bank++) begin
      grant_hit[bank]  = index_decode(borrow_grant[bank], borrow_grant_index[bank]);
      refill_hit[bank] = index_decode(borrow_done[bank], borrow_done_index[bank]);
    end
  end

  // INITIAL COUNT
  // A count of 8,192 or more keeps 4,096 plus its low 12 bits here, and the
  // bank holds the rest less one.
  logic                large_count;
  logic                empty_count;
  logic [LOW_BITS-1:0] init_low;

  assign large_count = |init_count[COUNT_BITS-1:LOW_BITS];
  assign empty_count = ~|init_count;
  assign init_low    = {init_count[LOW_BITS-1] | large_count, init_count[LOW_BITS-2:0]};

  // SLOTS
  logic [SLOTS-1:0] excess;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int BANK = slot % BANKS;
    localparam int INDEX = slot / BANKS;

    logic [LOW_BITS-1:0] low;
    logic                high_zero;
    logic                pending;
    logic                hit;
    logic [5:0]          delta;
    logic                refill;
    logic [LOW_BITS-1:0] low_refilled;
    logic [LOW_BITS-1:0] remaining;
    logic                lower_borrow;
    logic                underflow;
    logic                reach_zero;

    // DELTA SELECT
    always_comb begin
      hit = 1'b0;
      delta = '0;
      for (int port = 0; port < PORTS; port++) begin
        hit = hit | notice_hit[port][slot];
        delta = delta | ({6{notice_hit[port][slot]}} & merged_delta[port]);
      end
    end

    // SUBTRACT
    // A refill arrives only while the low part is below 4,096, so adding
    // 4,096 sets bit 12.
    assign refill       = refill_hit[BANK][INDEX];
    assign low_refilled = {low[LOW_BITS-1] | refill, low[LOW_BITS-2:0]};
    assign {lower_borrow, remaining[5:0]} = {1'b0, low_refilled[5:0]} - {1'b0, delta};
    assign remaining[LOW_BITS-1:6] = low_refilled[LOW_BITS-1:6] - (LOW_BITS - 6)'(lower_borrow);
    assign underflow    = lower_borrow & ~|low_refilled[LOW_BITS-1:6];
    assign reach_zero   = high_zero & (underflow | ~|remaining);
    assign excess[slot] = hit & (underflow | done[slot] | ~in_flight[slot]);

    // STATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[slot] <= 1'b0;
        done[slot]      <= 1'b0;
        pending         <= 1'b0;
      end else if (init_hit[slot]) begin
        in_flight[slot] <= 1'b1;
        done[slot]      <= empty_count;
        pending         <= 1'b0;
      end else if (release_hit[slot]) begin
        in_flight[slot] <= 1'b0;
        done[slot]      <= 1'b0;
      end else begin
        done[slot]      <= done[slot] | (in_flight[slot] & reach_zero);
        pending         <= (pending & ~refill) | grant_hit[BANK][INDEX];
      end
    end

    // After an underflow the low part is left as it wraps, because the done
    // bit is set and every later notice counts as excess.
    always_ff @(posedge clk) begin
      if (init_hit[slot]) begin
        low       <= init_low;
        high_zero <= ~large_count;
      end else begin
        low       <= remaining;
        high_zero <= refill ? borrow_high_zero[BANK] : high_zero;
      end
    end

    assign borrow_request[BANK][INDEX] = in_flight[slot] & ~high_zero & ~low[LOW_BITS-1] & ~pending;
  end

  // EXCESS ERRORS
  logic [PORTS-1:0] notice_excess;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_excess <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        notice_excess[port] <= |(notice_hit[port] & excess);
      end
    end
  end

  always_comb begin
    err_excess = '0;
    for (int port = 0; port < PORTS; port++) begin
      err_excess = err_excess + 3'(notice_excess[port]);
    end
  end

endmodule
