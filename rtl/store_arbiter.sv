// Fixed-priority arbiter for the single port of the descriptor store.
module store_arbiter
  import expander_pkg::*;
(
  // The grants are combinational, so the clock and reset are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 clk,
  input  logic                 rst_n,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                 gen_rd_req,
  input  logic [SLOT_BITS-1:0] gen_rd_slot,
  output logic                 gen_rd_grant,

  input  logic                 wr_req,
  input  logic [SLOT_BITS-1:0] wr_slot,
  input  logic [127:0]         wr_data,
  output logic                 wr_grant,

  input  logic                 rel_rd_req,
  input  logic [SLOT_BITS-1:0] rel_rd_slot,
  output logic                 rel_rd_grant,

  output logic                 mem_ce,
  output logic                 mem_we,
  output logic [SLOT_BITS-1:0] mem_addr,
  output logic [127:0]         mem_wdata
);

  // GRANTS
  // The intake's write ranks above the release read so that a release burst
  // cannot hold off new records.
  assign gen_rd_grant = gen_rd_req;
  assign wr_grant = wr_req & ~gen_rd_req;
  assign rel_rd_grant = rel_rd_req & ~gen_rd_req & ~wr_req;

  // MACRO PORT
  assign mem_ce = gen_rd_req | wr_req | rel_rd_req;
  assign mem_we = wr_grant;
  assign mem_wdata = wr_data;

  always_comb begin
    if (gen_rd_req)
      mem_addr = gen_rd_slot;
    else if (wr_req)
      mem_addr = wr_slot;
    else
      mem_addr = rel_rd_slot;
  end

endmodule
