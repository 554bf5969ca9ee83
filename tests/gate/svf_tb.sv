`timescale 1ns / 1ps

module svf_tb;
  import expander_pkg::*;

  localparam int REPORTED_MISMATCHES = 10;
  localparam int CHAINS = 24;
  localparam int MAX_SHIFTS = 1024;
  localparam int OUTPUT_BITS = 616;

  `include "expander_signals.svh"

  expander dut (.*);

  `include "test_access.svh"

  // CLOCKS
  // Offsets keep the edges of the clocks apart. TCK is driven by the vectors
  // below, since it stops low while the SVF waits in core clock cycles. In a
  // reset pattern clk and apb_clk stay low until the bench pulses them
  // together as the tester clock.
  initial begin
    clk = 1'b0;
    if (!$test$plusargs("reset_pattern="))
      forever #0.625 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #0.3;
    if (!$test$plusargs("reset_pattern="))
      forever #5.0 apb_clk = ~apb_clk;
  end

  task automatic tester_pulse();
    #2.0;
    clk = 1'b1;
    apb_clk = 1'b1;
    #5.0;
    clk = 1'b0;
    apb_clk = 1'b0;
    #3.0;
  endtask

  // TMS, TDI and TRST_N change on the falling edge of TCK and TDO is read on
  // the rising edge, at 50 MHz.
  task automatic tck_cycle(input logic [2:0] inputs, output logic tdo);
    {tap_trst_n, tap_tms, tap_tdi} = inputs;
    #10.0;
    tap_tck = 1'b1;
    tdo = tap_tdo;
    #10.0;
    tap_tck = 1'b0;
  endtask

  // RESET PATTERN FILES
  logic [MAX_SHIFTS-1:0]  load_bits [CHAINS];
  logic [31:0]            shift_count [1];
  logic [OUTPUT_BITS-1:0] loaded_outputs;
  logic [OUTPUT_BITS-1:0] capture_outputs;
  string                  output_names [OUTPUT_BITS];

  // Bit 0 is launch_ready, in the order of the pattern converter.
  function automatic logic [OUTPUT_BITS-1:0] port_outputs();
    return {dispatch3_data, dispatch3_valid, dispatch2_data, dispatch2_valid,
            dispatch1_data, dispatch1_valid, dispatch0_data, dispatch0_valid,
            apb_rdata, apb_slverr, apb_ready, release_data, release_valid, launch_ready};
  endfunction

  task automatic read_reset_pattern(input string name, input string folder);
    string line;
    string port;
    int    file;
    int    index;
    logic  loaded;
    logic  at_capture;

    $readmemb({folder, "/load.mem"}, load_bits);
    $readmemh({folder, "/shifts.mem"}, shift_count);
    if ($isunknown(shift_count[0]) || shift_count[0] == 0 || shift_count[0] > MAX_SHIFTS)
      $fatal(1, "SVF FAIL %s: no shift count in %s", name, folder);
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(load_bits[chain]))
        $fatal(1, "SVF FAIL %s: the load in %s lacks chain %0d", name, folder, chain);

    file = $fopen({folder, "/outputs.mem"}, "r");
    if (file == 0)
      $fatal(1, "SVF FAIL %s: cannot open %s/outputs.mem", name, folder);
    index = 0;
    while ($fgets(line, file) > 0) begin
      if (index >= OUTPUT_BITS || $sscanf(line, "%b %b %s", loaded, at_capture, port) != 3)
        $fatal(1, "SVF FAIL %s: unreadable line %0d of %s/outputs.mem", name, index + 1, folder);
      loaded_outputs[index] = loaded;
      capture_outputs[index] = at_capture;
      output_names[index] = port;
      index++;
    end
    $fclose(file);
    if (index != OUTPUT_BITS || $isunknown({loaded_outputs, capture_outputs}))
      $fatal(1, "SVF FAIL %s: %s/outputs.mem gives %0d of %0d ports", name, folder, index, OUTPUT_BITS);
  endtask

  function automatic int port_mismatches(input logic [OUTPUT_BITS-1:0] read, input logic [OUTPUT_BITS-1:0] expected,
                                         input string when, output string first);
    int count;
    count = 0;
    first = "";
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      if (read[index] !== expected[index]) begin
        count++;
        if (count <= REPORTED_MISMATCHES)
          $display("%s: %s is %b, expected %b", when, output_names[index], read[index], expected[index]);
        if (count <= 3)
          first = {first, count == 1 ? "" : ", ", $sformatf("%s read %b", output_names[index], read[index])};
      end
    end
    return count;
  endfunction

  // RUN
  initial begin
    string       name;
    string       path;
    string       line;
    string       first_mismatches;
    string       verdict;
    int          file;
    int          line_number;
    int          svf_line;
    int          svf_bit;
    int          wait_cycles;
    int          cycles;
    int          compared;
    int          mismatches;
    int          expected_cycles;
    int          expected_compared;
    bit          ended;
    logic [4:0]  vector;
    logic        tdo;
    logic [31:0] register;
    logic        slverr;
    int          polls;
    string       pattern;
    bit          reset_pattern;
    int          capture_errors;
    int          load_errors;
    string       first_capture;
    string       first_load;

    if (!$value$plusargs("name=%s", name))
      name = "unnamed";
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "SVF FAIL %s: no +vectors= file", name);
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SVF FAIL %s: cannot open %s", name, path);

    // Every file but a reset pattern is played on a running core, as BIST
    // needs: resets released, scan off, functional inputs quiet and TRST held
    // from power-up.
    reset_pattern = $value$plusargs("reset_pattern=%s", pattern);
    clear_functional_inputs();
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tap_tck = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    tap_trst_n = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;

    // A reset pattern holds rst_n and apb_rst_n low from power-up and sets
    // the other test inputs as for an external test load, with the clocks
    // stopped.
    if (reset_pattern) begin
      read_reset_pattern(name, pattern);
      scan_mode = 1'b1;
      scan_en = 1'b1;
      #20.0;
    end
    else begin
      repeat (4) @(posedge apb_clk);
      rst_n = 1'b1;
      apb_rst_n = 1'b1;

      polls = 0;
      do begin
        apb_read(REG_STATUS, register, slverr);
        polls++;
      end while (slverr !== 1'b0 && polls < 40);
      if (slverr !== 1'b0)
        $fatal(1, "SVF FAIL %s: core registers never became readable after reset", name);
    end

    // VECTORS
    // The APB read ends on a falling edge of apb_clk. The offset keeps every
    // TCK edge off the edges of clk and apb_clk.
    #0.4;
    cycles = 0;
    compared = 0;
    mismatches = 0;
    line_number = 0;
    ended = 1'b0;
    first_mismatches = "";
    while (!ended && $fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if (line.substr(0, 3) == "end ") begin
        if ($sscanf(line, "end %d %d", expected_cycles, expected_compared) != 2)
          $fatal(1, "SVF FAIL %s: unreadable line %0d of %s", name, line_number, path);
        ended = 1'b1;
      end
      else if (line.substr(0, 4) == "wait ") begin
        if ($sscanf(line, "wait %d %d", wait_cycles, svf_line) != 2)
          $fatal(1, "SVF FAIL %s: unreadable line %0d of %s", name, line_number, path);
        repeat (wait_cycles) @(posedge clk);
        #0.7;
      end
      else begin
        if ($sscanf(line, "%b %d %d", vector, svf_line, svf_bit) != 3 || $isunknown(vector))
          $fatal(1, "SVF FAIL %s: unreadable line %0d of %s", name, line_number, path);
        tck_cycle(vector[4:2], tdo);
        if (vector[0]) begin
          compared++;
          if (tdo !== vector[1]) begin
            mismatches++;
            if (mismatches <= REPORTED_MISMATCHES) begin
              $display("TDO mismatch: SVF line %0d bit %0d, TCK cycle %0d, read %b, expected %b",
                       svf_line, svf_bit, cycles, tdo, vector[1]);
              if (mismatches <= 3)
                first_mismatches = {first_mismatches, mismatches == 1 ? "" : ", ",
                                    $sformatf("line %0d bit %0d read %b", svf_line, svf_bit, tdo)};
            end
          end
        end
        cycles++;
      end
    end
    $fclose(file);

    // LOAD AND CAPTURE WITH THE RESETS LOW
    // The ports are read where the capture edge would rise, as a neighbour's
    // input cells take them. rst_n and apb_rst_n are then released with the
    // clocks stopped, and the ports must show the loaded cells, so a pattern
    // that never loaded its cells cannot pass.
    capture_errors = 0;
    load_errors = 0;
    if (reset_pattern) begin
      for (int shift = 0; shift < shift_count[0]; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = load_bits[chain][shift];
        tester_pulse();
      end
      scan_en = 1'b0;
      #2.0;
      capture_errors = port_mismatches(port_outputs(), capture_outputs, "capture with the resets low", first_capture);
      rst_n = 1'b1;
      apb_rst_n = 1'b1;
      #1.0;
      load_errors = port_mismatches(port_outputs(), loaded_outputs, "resets released", first_load);
    end

    // VERDICT
    // The verdict is displayed, so that its line starts with SVF, and a
    // failure also ends the run with an error.
    $display("SVF %s: %0d TCK cycles, %0d TDO bits compared, %0d mismatches", name, cycles, compared, mismatches);
    if (reset_pattern)
      $display("SVF %s: %0d of %0d outputs differ at the capture with the resets low, %0d from the loaded cells with the resets released",
               name, capture_errors, OUTPUT_BITS, load_errors);
    if (!ended)
      verdict = $sformatf("SVF FAIL %s: %s has no end line", name, path);
    else if (cycles != expected_cycles || compared != expected_compared)
      verdict = $sformatf("SVF FAIL %s: played %0d cycles and %0d compares, the file lists %0d and %0d",
                          name, cycles, compared, expected_cycles, expected_compared);
    else if (compared == 0)
      verdict = $sformatf("SVF FAIL %s: no TDO bit compared", name);
    else if (mismatches != 0)
      verdict = $sformatf("SVF FAIL %s: %0d of %0d TDO bits differ, first at %s", name, mismatches, compared,
                          first_mismatches);
    else if (capture_errors != 0)
      verdict = $sformatf("SVF FAIL %s: %0d of %0d outputs differ at the capture with the resets low, first %s", name,
                          capture_errors, OUTPUT_BITS, first_capture);
    else if (load_errors != 0)
      verdict = $sformatf("SVF FAIL %s: %0d of %0d outputs differ from the loaded cells with the resets released, first %s",
                          name, load_errors, OUTPUT_BITS, first_load);
    else
      verdict = $sformatf("SVF PASS %s", name);
    $display("%s", verdict);
    if (verdict != $sformatf("SVF PASS %s", name))
      $error("%s", verdict);
    $finish;
  end

endmodule
