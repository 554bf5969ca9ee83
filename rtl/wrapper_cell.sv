// Core-wrapper boundary cell on one functional port bit.
module wrapper_cell (
  input  logic clk,
  input  logic test_drive,
  input  logic func_in,
  output logic func_out
);

  logic capture;

  always_ff @(posedge clk) begin
    capture <= func_in;
  end

  assign func_out = test_drive ? capture : func_in;

endmodule
