// Retire port registers and the merge of notices by slot.
module retire_merge
  import expander_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [PORTS-1:0]                retire_valid,
  input  logic [PORTS-1:0][SLOT_BITS-1:0] retire_slot,
  input  logic [PORTS-1:0][3:0]           retire_count,

  input  logic [SLOTS-1:0]                slot_in_flight,

  output logic [PORTS-1:0]                merged_valid,
  output logic [PORTS-1:0][SLOT_BITS-1:0] merged_slot,
  output logic [PORTS-1:0][5:0]           merged_delta,

  output logic [2:0]                      err_count,
  output logic [2:0]                      err_stray
);

  // PORT REGISTERS
  logic [PORTS-1:0]                notice_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0] notice_slot;
  logic [PORTS-1:0][3:0]           notice_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      notice_valid <= '0;
    else
      notice_valid <= retire_valid;
  end

  always_ff @(posedge clk) begin
    notice_slot  <= retire_slot;
    notice_count <= retire_count;
  end

  // CLASSIFICATION
  logic [PORTS-1:0] count_bad;
  logic [PORTS-1:0] stray;
  logic [PORTS-1:0] good;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      count_bad[port] = notice_valid[port] & ((notice_count[port] == 4'd0) | (notice_count[port] > 4'd8));
      stray[port]     = notice_valid[port] & ~count_bad[port] & ~slot_in_flight[notice_slot[port]];
      good[port]      = notice_valid[port] & ~count_bad[port] & slot_in_flight[notice_slot[port]];
    end
  end

  // MERGE BY SLOT
  // The earliest port of each slot carries the sum of its own count and the
  // counts of the later ports with the same slot.
  logic [PORTS-1:0][PORTS-1:0] same_slot;
  logic [PORTS-1:0]            leader;
  logic [PORTS-1:0][5:0]       delta;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int other = 0; other < PORTS; other++) begin
        same_slot[port][other] = good[other] & (notice_slot[other] == notice_slot[port]);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      leader[port] = good[port];
      delta[port] = 6'd0;
      for (int other = 0; other < port; other++) begin
        if (same_slot[port][other])
          leader[port] = 1'b0;
      end
      for (int other = port; other < PORTS; other++) begin
        if (same_slot[port][other])
          delta[port] = delta[port] + 6'(notice_count[other]);
      end
    end
  end

  // ERROR COUNTS
  logic [2:0] count_errors;
  logic [2:0] stray_errors;

  always_comb begin
    count_errors = '0;
    stray_errors = '0;
    for (int port = 0; port < PORTS; port++) begin
      count_errors = count_errors + 3'(count_bad[port]);
      stray_errors = stray_errors + 3'(stray[port]);
    end
  end

  // MERGED NOTICES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= '0;
      err_count    <= '0;
      err_stray    <= '0;
    end else begin
      merged_valid <= leader;
      err_count    <= count_errors;
      err_stray    <= stray_errors;
    end
  end

  always_ff @(posedge clk) begin
    merged_slot  <= notice_slot;
    merged_delta <= delta;
  end

endmodule
