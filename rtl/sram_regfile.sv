// Register file macro with its BIST multiplexers and comparator.
module sram_regfile (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  // MACRO
  // The BIST walks 256 rows, and this macro takes part only in the first 64.
  logic        in_range;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  assign in_range = bist_addr[7:6] == 2'b00;

  assign macro_wen   = bist_active ? (bist_write & in_range) : wr_en;
  assign macro_waddr = bist_active ? bist_addr[5:0] : wr_addr;
  assign macro_wdata = bist_active ? {64{bist_data}} : wr_data;
  assign macro_wmask = bist_active ? {64{1'b1}} : wr_mask;
  assign macro_ren   = bist_active ? (bist_read & in_range) : rd_en;
  assign macro_raddr = bist_active ? bist_addr[5:0] : rd_addr;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data)
  );

  // COMPARATOR
  logic check;
  logic expected;
  logic mismatch;

  always_ff @(posedge clk) begin
    check    <= bist_read & in_range;
    expected <= bist_data;
  end

  assign mismatch = expected ? ~&rd_data : |rd_data;

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (check && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
