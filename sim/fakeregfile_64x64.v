// Simulation model of the 64x64 register file macro with one write and one read port.
module fakeregfile_64x64 (
  output wire [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:63];
  reg [63:0] read_row;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

  // READ PORT
  // A read and a write of one row on the same edge return the old row.
  always @(posedge rclk) begin
    if (ren_in)
      read_row <= mem[raddr_in];
  end

  // STUCK BIT FOR MEMORY TESTS
  // +macro_fault=NAME makes bit 63 read as 1 in the instance whose path ends
  // with NAME. A refcount bank never uses that bit, so there only BIST sees
  // the fault. Escapes and spaces are dropped before the compare, because a
  // flat netlist names its macros with escaped identifiers.
  reg [63:0] stuck_bits;

  initial begin : select_fault
    string target;
    string scope;
    string plain;
    string wanted;
    stuck_bits = {64{1'b0}};
    scope = $sformatf("%m");
    plain = "";
    for (int index = 0; index < scope.len(); index++)
      if (scope[index] != "\\" && scope[index] != " ")
        plain = {plain, scope.substr(index, index)};
    if ($value$plusargs("macro_fault=%s", target)) begin
      wanted = {target, ".select_fault"};
      if (plain.len() >= wanted.len() && plain.substr(plain.len() - wanted.len(), plain.len() - 1) == wanted)
        stuck_bits[63] = 1'b1;
    end
  end

  assign rdata_out = read_row | stuck_bits;

endmodule
