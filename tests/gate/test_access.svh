// TAP
// TMS and TDI change on the falling edge of TCK and TDO is read on the
// rising edge, as a tester does.
task automatic tap_cycle(input bit tms, input bit tdi, output logic tdo);
  @(negedge tap_tck);
  tap_tms = tms;
  tap_tdi = tdi;
  @(posedge tap_tck);
  tdo = tap_tdo;
endtask

task automatic tap_move(bit tms);
  logic tdo;
  tap_cycle(tms, 1'b0, tdo);
endtask

task automatic tap_reset();
  tap_trst_n = 1'b0;
  repeat (2) @(posedge tap_tck);
  tap_trst_n = 1'b1;
  repeat (5) tap_move(1'b1);
  tap_move(1'b0);
endtask

// From Run-Test/Idle through Shift-IR and back to Run-Test/Idle.
task automatic tap_load(logic [3:0] code);
  logic tdo;
  logic [3:0] captured;
  tap_move(1'b1);
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int index = 0; index < 4; index++) begin
    tap_cycle(index == 3, code[index], tdo);
    captured[index] = tdo;
  end
  tap_move(1'b1);
  tap_move(1'b0);
  if (captured !== 4'b0001)
    $error("Capture-IR gave %b, expected 0001", captured);
endtask

task automatic tap_shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
  logic tdo;
  data_out = '0;
  tap_move(1'b1);
  tap_move(1'b0);
  tap_move(1'b0);
  for (int index = 0; index < length; index++) begin
    tap_cycle(index == length - 1, data_in[index], tdo);
    data_out[index] = tdo;
  end
  tap_move(1'b1);
  tap_move(1'b0);
endtask

// APB
task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic slverr);
  int waits;
  @(negedge apb_clk);
  apb_sel = 1'b1;
  apb_enable = 1'b0;
  apb_write = 1'b0;
  apb_addr = address;
  @(negedge apb_clk);
  apb_enable = 1'b1;
  waits = 0;
  do begin
    @(posedge apb_clk);
    waits++;
  end while (apb_ready !== 1'b1 && waits < 2000);
  if (apb_ready !== 1'b1)
    $error("APB read of %h never completed", address);
  data = apb_rdata;
  slverr = apb_slverr;
  @(negedge apb_clk);
  apb_sel = 1'b0;
  apb_enable = 1'b0;
endtask
