// Descriptor store macro with its BIST multiplexers and comparator.
module sram_descriptor (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_active,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_fail
);

  // MACRO
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  assign macro_ce    = bist_active ? (bist_write | bist_read) : ce;
  assign macro_we    = bist_active ? bist_write : we;
  assign macro_addr  = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // COMPARATOR
  // The background is solid, so a row matches when it is all ones or all
  // zeros, and no per-bit compare is needed.
  logic check;
  logic expected;
  logic mismatch;

  always_ff @(posedge clk) begin
    check    <= bist_read;
    expected <= bist_data;
  end

  assign mismatch = expected ? ~&rdata : |rdata;

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (check && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
