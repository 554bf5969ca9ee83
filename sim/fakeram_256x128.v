// Simulation model of the 256x128 single-port descriptor store macro.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [127:0] wd_in,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire         ce_in,
  input  wire         clk
);

  reg [127:0] mem [0:255];

  // A write stores the whole row and the output shows the row as it was
  // before the write. The output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
