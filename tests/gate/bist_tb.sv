`timescale 1ns / 1ps

module bist_tb;
  import expander_pkg::*;

  `include "expander_signals.svh"

  expander dut (.*);

  `include "test_access.svh"

  // CLOCKS
  // Offsets keep the edges of the three clocks apart.
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #0.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  initial begin
    tap_tck = 1'b0;
    #0.7;
    forever #10.0 tap_tck = ~tap_tck;
  end

  // RUN
  // +expect_fail=N names the fail bit that the run must report, and
  // +expect_fail=none a run that must pass.
  initial begin
    string       expect_text;
    int          expect_bit;
    logic [12:0] expected_fail;
    logic [31:0] status;
    logic [31:0] register;
    logic        slverr;
    int          polls;
    int          errors;

    if (!$value$plusargs("expect_fail=%s", expect_text))
      $fatal(1, "no +expect_fail= given");
    expected_fail = '0;
    if (expect_text != "none") begin
      expect_bit = expect_text.atoi();
      if (expect_bit < 0 || expect_bit >= MACROS)
        $fatal(1, "+expect_fail=%s is no fail bit", expect_text);
      expected_fail[expect_bit] = 1'b1;
    end

    clear_functional_inputs();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tap_reset();

    // The core answers APB reads once it holds its configuration again.
    polls = 0;
    do begin
      apb_read(REG_STATUS, register, slverr);
      polls++;
    end while (slverr !== 1'b0 && polls < 40);
    if (slverr !== 1'b0)
      $fatal(1, "core registers never became readable");

    // START THROUGH THE TAP
    // The start level is low after Test-Logic-Reset, so one write of 1 starts.
    tap_load(IR_BIST_CONTROL);
    tap_shift_dr(1, 32'h1, status);

    tap_load(IR_BIST_STATUS);
    polls = 0;
    do begin
      repeat (20) tap_move(1'b0);
      tap_shift_dr(16, 32'h0, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 40);

    // RESULT
    errors = 0;
    $display("TAP BIST_STATUS %04h after %0d polls", status[15:0], polls);
    if (status[2:0] !== {expected_fail == '0, 2'b10}) begin
      $display("TAP status: running %b done %b pass %b", status[0], status[1], status[2]);
      errors++;
    end
    if (status[15:3] !== expected_fail) begin
      $display("TAP fail bits %013b, expected %013b", status[15:3], expected_fail);
      errors++;
    end

    apb_read(REG_BIST_STATUS, register, slverr);
    $display("APB BIST_STATUS %08h slverr %b", register, slverr);
    if (slverr !== 1'b0 || register[2:0] !== {expected_fail == '0, 2'b10}) begin
      $display("APB status: running %b done %b pass %b", register[0], register[1], register[2]);
      errors++;
    end
    if (register[28:16] !== expected_fail) begin
      $display("APB fail bits %013b, expected %013b", register[28:16], expected_fail);
      errors++;
    end

    if (errors == 0)
      $display("BIST PASS: expected fail bits %013b", expected_fail);
    else
      $error("BIST FAIL: expected fail bits %013b", expected_fail);
    $finish;
  end

endmodule
