// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan mode takes the reset straight from the port so the tester controls it.
  assign sync_rst_n = scan_mode ? rst_n : second;

endmodule
