// Steers parked and new packets to the dispatch buffers that have space.
module dispatch_crossbar
  import expander_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [LANES-1:0]         packet_valid,
  input  logic [LANES-1:0][127:0]  packet_data,

  input  logic [PORTS-1:0]         port_space,
  output logic [PORTS-1:0]         port_write,
  output logic [PORTS-1:0][127:0]  port_data,

  output logic                     hold
);

  localparam int CANDIDATES = 2 * LANES;
  localparam int PORT_BITS = $clog2(PORTS);
  localparam int RANK_BITS = $clog2(CANDIDATES + 1);

  // PARK REGISTERS
  logic [LANES-1:0]        park_valid;
  logic [LANES-1:0][127:0] park_data;

  // HOLD
  // Hold is taken from registers only. While more packets are parked than
  // ports have space, the builder's packets are not offered and the builder
  // and the generator stand still.
  logic [RANK_BITS-1:0] parked;
  logic [RANK_BITS-1:0] spaces;

  always_comb begin
    parked = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      parked = parked + RANK_BITS'(park_valid[lane]);
    end
    spaces = '0;
    for (int port = 0; port < PORTS; port++) begin
      spaces = spaces + RANK_BITS'(port_space[port]);
    end
  end

  assign hold = parked > spaces;

  // CANDIDATES
  // Parked packets come first, since they are older, then the builder's, each
  // group in lane order. A candidate's rank is the number of candidates ahead
  // of it. It is counted without hold, because hold only removes the
  // builder's packets from the end of the order.
  logic [CANDIDATES-1:0]                 candidate_present;
  logic [CANDIDATES-1:0]                 candidate_valid;
  logic [CANDIDATES-1:0][127:0]          candidate_data;
  logic [CANDIDATES-1:0][RANK_BITS-1:0]  candidate_rank;
  logic [RANK_BITS-1:0]                  offered;

  assign candidate_present = {packet_valid, park_valid};
  assign candidate_valid = {packet_valid & {LANES{~hold}}, park_valid};
  assign candidate_data = {packet_data, park_data};

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      candidate_rank[candidate] = '0;
      for (int ahead = 0; ahead < candidate; ahead++) begin
        candidate_rank[candidate] = candidate_rank[candidate] + RANK_BITS'(candidate_present[ahead]);
      end
    end
    offered = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      offered = offered + RANK_BITS'(candidate_present[candidate]);
    end
  end

  // PORT ORDER
  // A port's rank counts the ports with space from the rotating pointer up to
  // it, so the k-th candidate goes to the k-th such port.
  logic [PORT_BITS-1:0]                pointer;
  logic [PORTS-1:0][RANK_BITS-1:0]     port_rank;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [PORT_BITS-1:0] distance;

      distance = PORT_BITS'(port) - pointer;
      port_rank[port] = '0;
      for (int other = 0; other < PORTS; other++) begin
        logic [PORT_BITS-1:0] other_distance;

        other_distance = PORT_BITS'(other) - pointer;
        if (other_distance < distance) begin
          port_rank[port] = port_rank[port] + RANK_BITS'(port_space[other]);
        end
      end
    end
  end

  // GRANTS
  // A valid candidate is granted when fewer than spaces candidates are ahead
  // of it. The grant count needs no hold, because under hold the parked
  // packets alone exceed the spaces.
  logic [PORTS-1:0][CANDIDATES-1:0] select;
  logic [CANDIDATES-1:0]            in_reach;
  logic [PORT_BITS-1:0]             grants;          // modulo PORTS

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      in_reach[candidate] = candidate_rank[candidate] < spaces;
    end
    grants = PORT_BITS'((offered < spaces) ? offered : spaces);
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        select[port][candidate] = port_space[port] & candidate_valid[candidate]
                                  & (candidate_rank[candidate] == port_rank[port]);
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_write[port] = |select[port];
      port_data[port] = '0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        port_data[port] = port_data[port] | ({128{select[port][candidate]}} & candidate_data[candidate]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + grants;
    end
  end

  // PARKING
  // Without hold every parked packet is granted, so a lane's park register
  // is free for the builder's packet that found no port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= '0;
    end else if (hold) begin
      park_valid <= park_valid & ~in_reach[LANES-1:0];
    end else begin
      park_valid <= packet_valid & ~in_reach[CANDIDATES-1:LANES];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_park
    always_ff @(posedge clk) begin
      if (!hold && packet_valid[lane] && !in_reach[LANES+lane]) begin
        park_data[lane] <= packet_data[lane];
      end
    end
  end

endmodule
