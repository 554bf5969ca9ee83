// Row of core-wrapper cells on one port group.
module wrapper_bank #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_drive,
  input  logic [WIDTH-1:0] func_in,
  output logic [WIDTH-1:0] func_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_cell
    wrapper_cell u_cell (
      .clk        (clk),
      .test_drive (test_drive),
      .func_in    (func_in[i]),
      .func_out   (func_out[i])
    );
  end

endmodule
