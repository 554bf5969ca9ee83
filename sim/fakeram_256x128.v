// Simulation model of the 256x128 single-port descriptor store macro.
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [127:0] wd_in,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire         ce_in,
  input  wire         clk
);

  reg [127:0] mem [0:255];
  reg [127:0] read_row;

  // A write stores the whole row and the output shows the row as it was
  // before the write. The output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      read_row <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // STUCK BIT FOR MEMORY TESTS
  // +macro_fault=NAME makes bit 127 read as 1 in the instance whose path ends
  // with NAME. The block never uses that bit of the store, so only BIST sees
  // the fault. Escapes and spaces are dropped before the compare, because a
  // flat netlist names its macros with escaped identifiers.
  reg [127:0] stuck_bits;

  initial begin : select_fault
    string target;
    string scope;
    string plain;
    string wanted;
    stuck_bits = {128{1'b0}};
    scope = $sformatf("%m");
    plain = "";
    for (int index = 0; index < scope.len(); index++)
      if (scope[index] != "\\" && scope[index] != " ")
        plain = {plain, scope.substr(index, index)};
    if ($value$plusargs("macro_fault=%s", target)) begin
      wanted = {target, ".select_fault"};
      if (plain.len() >= wanted.len() && plain.substr(plain.len() - wanted.len(), plain.len() - 1) == wanted)
        stuck_bits[127] = 1'b1;
    end
  end

  assign rd_out = read_row | stuck_bits;

endmodule
