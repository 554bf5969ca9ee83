`timescale 1ns / 1ps

module extest_tb;
  import expander_pkg::*;

  localparam int CHAINS = 24;
  localparam int MAX_SHIFTS = 1024;

  `include "expander_signals.svh"

  expander dut (.*);

  `include "test_access.svh"
  `include "extest_ports.svh"

  // CLOCKS
  // The tester pulses the core and APB clocks together at 100 MHz, and TCK
  // runs on its own at 50 MHz.
  assign apb_clk = clk;

  initial begin
    tap_tck = 1'b0;
    #0.7;
    forever #10.0 tap_tck = ~tap_tck;
  end

  task automatic pulse();
    #2.0 clk = 1'b1;
    #5.0 clk = 1'b0;
    #3.0;
  endtask

  // PATTERNS
  logic [MAX_SHIFTS-1:0]  load_bits [CHAINS];
  logic [MAX_SHIFTS-1:0]  unload_bits [CHAINS];
  logic [MAX_SHIFTS-1:0]  unload_mask [CHAINS];
  logic [OUTPUT_BITS-1:0] expected_outputs [1];
  logic [INPUT_BITS-1:0]  input_values [1];
  logic [31:0]            shift_count [1];

  task automatic read_patterns();
    string folder;
    if (!$value$plusargs("patterns=%s", folder))
      $fatal(1, "no +patterns= folder");
    $readmemb({folder, "/load.mem"}, load_bits);
    $readmemb({folder, "/unload.mem"}, unload_bits);
    $readmemb({folder, "/unload_mask.mem"}, unload_mask);
    $readmemb({folder, "/outputs.mem"}, expected_outputs);
    $readmemb({folder, "/inputs.mem"}, input_values);
    $readmemh({folder, "/shifts.mem"}, shift_count);
    if ($isunknown(shift_count[0]) || shift_count[0] == 0 || shift_count[0] > MAX_SHIFTS)
      $fatal(1, "no shift count in %s", folder);
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(load_bits[chain]) || $isunknown(unload_bits[chain]) || $isunknown(unload_mask[chain]))
        $fatal(1, "pattern files in %s lack chain %0d", folder, chain);
    if ($isunknown(expected_outputs[0]) || $isunknown(input_values[0]))
      $fatal(1, "port pattern files in %s are incomplete", folder);
  endtask

  // RUN
  initial begin
    logic [OUTPUT_BITS-1:0] outputs;
    int output_errors;
    int capture_errors;
    int captured;

    read_patterns();
    clk = 1'b0;
    drive_inputs('0);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tap_trst_n = 1'b1;

    // WRAPPER MODE
    tap_reset();
    tap_load(IR_WRAPPER_EXTEST);

    // LOAD
    for (int shift = 0; shift < shift_count[0]; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = load_bits[chain][shift];
      pulse();
    end

    // OUTPUT CELLS DRIVE THE PORTS
    #5.0;
    outputs = sample_outputs();
    output_errors = 0;
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      if (outputs[index] !== expected_outputs[0][index]) begin
        output_errors++;
        if (output_errors <= 10)
          $display("%s is %b, loaded %b", output_name(index), outputs[index], expected_outputs[0][index]);
      end
    end
    $display("output ports: %0d of %0d differ from the loaded cells", output_errors, OUTPUT_BITS);

    // CAPTURE
    drive_inputs(input_values[0]);
    scan_en = 1'b0;
    pulse();
    scan_en = 1'b1;

    // UNLOAD
    // The scan output is read before each shift.
    capture_errors = 0;
    captured = 0;
    scan_in = '0;
    for (int shift = 0; shift < shift_count[0]; shift++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!unload_mask[chain][shift])
          continue;
        captured++;
        if (scan_out[chain] !== unload_bits[chain][shift]) begin
          capture_errors++;
          if (capture_errors <= 10)
            $display("scan_out[%0d] is %b before shift %0d, expected %b", chain, scan_out[chain], shift,
                     unload_bits[chain][shift]);
        end
      end
      pulse();
    end
    $display("input cells: %0d of %0d captured a wrong value", capture_errors, captured);

    if (output_errors == 0 && capture_errors == 0 && captured == INPUT_BITS)
      $display("EXTEST PASS: %0d output and %0d input cells", OUTPUT_BITS, captured);
    else
      $error("EXTEST FAIL: %0d output and %0d capture errors, %0d input cells read", output_errors,
             capture_errors, captured);
    $finish;
  end

endmodule
