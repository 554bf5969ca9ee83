`timescale 1ns / 1ps

module reset_tb;

  localparam int RESET_CYCLES = 8;         // APB cycles with every reset asserted
  localparam int SETTLE_CYCLES = 8;        // core cycles for the reset synchronizers
  localparam int CHECK_CYCLES = 400;       // core cycles checked after the release

  `include "expander_signals.svh"

  expander dut (.*);

  // CLOCKS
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

  // CONTROL OUTPUTS
  localparam int CONTROLS = 9;

  logic [CONTROLS-1:0] control;
  string control_names [CONTROLS] = '{"launch_ready", "release_valid", "dispatch0_valid", "dispatch1_valid",
                                      "dispatch2_valid", "dispatch3_valid", "apb_ready", "apb_slverr", "tap_tdo"};

  assign control = {tap_tdo, apb_slverr, apb_ready, dispatch3_valid, dispatch2_valid,
                    dispatch1_valid, dispatch0_valid, release_valid, launch_ready};

  // RUN
  // Every input but the resets is held at a known idle value from the start,
  // and the design itself starts unknown.
  initial begin
    int unknowns;
    logic [CONTROLS-1:0] seen_unknown;

    clear_functional_inputs();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge apb_clk);
    #1.0;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    tap_trst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    unknowns = 0;
    seen_unknown = '0;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          unknowns++;
          if (!seen_unknown[index])
            $display("%s unknown %0d core cycles after the release", control_names[index],
                     SETTLE_CYCLES + cycle);
          seen_unknown[index] = 1'b1;
        end
      end
    end

    $display("after reset: launch_ready %b release_valid %b dispatch_valid %b%b%b%b apb_ready %b apb_slverr %b tap_tdo %b",
             launch_ready, release_valid, dispatch3_valid, dispatch2_valid, dispatch1_valid, dispatch0_valid,
             apb_ready, apb_slverr, tap_tdo);
    if (unknowns == 0)
      $display("RESET UNKNOWN PASS: %0d control outputs known for %0d core cycles", CONTROLS, CHECK_CYCLES);
    else
      $error("RESET UNKNOWN FAIL: %0d unknown samples", unknowns);
    $finish;
  end

endmodule
