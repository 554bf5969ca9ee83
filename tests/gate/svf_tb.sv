`timescale 1ns / 1ps

module svf_tb;
  import expander_pkg::*;

  localparam int REPORTED_MISMATCHES = 10;

  `include "expander_signals.svh"

  expander dut (.*);

  `include "test_access.svh"

  // CLOCKS
  // Offsets keep the edges of the clocks apart. TCK is driven by the vectors
  // below, since it stops low while the SVF waits in core clock cycles.
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #0.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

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

    if (!$value$plusargs("name=%s", name))
      name = "unnamed";
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "SVF FAIL %s: no +vectors= file", name);
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SVF FAIL %s: cannot open %s", name, path);

    // Every file is played on a running core, as BIST needs: resets
    // released, scan off, functional inputs quiet and TRST held from power-up.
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

    // VERDICT
    // The verdict is displayed, so that its line starts with SVF, and a
    // failure also ends the run with an error.
    $display("SVF %s: %0d TCK cycles, %0d TDO bits compared, %0d mismatches", name, cycles, compared, mismatches);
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
    else
      verdict = $sformatf("SVF PASS %s", name);
    $display("%s", verdict);
    if (verdict != $sformatf("SVF PASS %s", name))
      $error("%s", verdict);
    $finish;
  end

endmodule
