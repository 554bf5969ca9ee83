`timescale 1ns / 1ps

module bist_tb;
  import expander_pkg::*;

  localparam int MAX_CYCLES = 4096;
  localparam int REGFILES = MACROS - 1;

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

  // VECTORS
  // tap.mem has one line a TCK cycle: TRST_N, TMS, TDI, expected TDO and
  // compare. apb.mem has the status read, run.mem the March C- operation
  // counts of the store and of each register file.
  logic [4:0]  tap_vectors [MAX_CYCLES];
  logic [11:0] apb_address;
  logic [31:0] apb_expected;
  logic [31:0] apb_mask;
  int          store_expected;
  int          regfile_expected;

  task automatic read_vectors();
    string folder;
    int    file;
    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "no +vectors= folder");
    $readmemb({folder, "/tap.mem"}, tap_vectors);
    if ($isunknown(tap_vectors[0]))
      $fatal(1, "no TAP vectors in %s", folder);
    file = $fopen({folder, "/apb.mem"}, "r");
    if (file == 0 || $fscanf(file, "%h %h %h", apb_address, apb_expected, apb_mask) != 3)
      $fatal(1, "no APB read in %s", folder);
    $fclose(file);
    file = $fopen({folder, "/run.mem"}, "r");
    if (file == 0 || $fscanf(file, "%h %h", store_expected, regfile_expected) != 2)
      $fatal(1, "no operation counts in %s", folder);
    $fclose(file);
  endtask

  // MACRO OPERATIONS
  // Every cycle with an access at a macro's pins is counted, and the store's
  // first and last access bound the run.
  logic [REGFILES-1:0] regfile_write;
  logic [REGFILES-1:0] regfile_read;
  int                  store_operations;
  int                  regfile_operations [REGFILES];
  longint              core_cycle;
  longint              first_operation;
  longint              last_operation;

  assign regfile_write = {
    dut.\g_bank_ram[3].u_ram.u_macro .wen_in, dut.\g_bank_ram[2].u_ram.u_macro .wen_in,
    dut.\g_bank_ram[1].u_ram.u_macro .wen_in, dut.\g_bank_ram[0].u_ram.u_macro .wen_in,
    dut.\g_buffer_ram[3].g_half[1].u_ram.u_macro .wen_in, dut.\g_buffer_ram[3].g_half[0].u_ram.u_macro .wen_in,
    dut.\g_buffer_ram[2].g_half[1].u_ram.u_macro .wen_in, dut.\g_buffer_ram[2].g_half[0].u_ram.u_macro .wen_in,
    dut.\g_buffer_ram[1].g_half[1].u_ram.u_macro .wen_in, dut.\g_buffer_ram[1].g_half[0].u_ram.u_macro .wen_in,
    dut.\g_buffer_ram[0].g_half[1].u_ram.u_macro .wen_in, dut.\g_buffer_ram[0].g_half[0].u_ram.u_macro .wen_in};
  assign regfile_read = {
    dut.\g_bank_ram[3].u_ram.u_macro .ren_in, dut.\g_bank_ram[2].u_ram.u_macro .ren_in,
    dut.\g_bank_ram[1].u_ram.u_macro .ren_in, dut.\g_bank_ram[0].u_ram.u_macro .ren_in,
    dut.\g_buffer_ram[3].g_half[1].u_ram.u_macro .ren_in, dut.\g_buffer_ram[3].g_half[0].u_ram.u_macro .ren_in,
    dut.\g_buffer_ram[2].g_half[1].u_ram.u_macro .ren_in, dut.\g_buffer_ram[2].g_half[0].u_ram.u_macro .ren_in,
    dut.\g_buffer_ram[1].g_half[1].u_ram.u_macro .ren_in, dut.\g_buffer_ram[1].g_half[0].u_ram.u_macro .ren_in,
    dut.\g_buffer_ram[0].g_half[1].u_ram.u_macro .ren_in, dut.\g_buffer_ram[0].g_half[0].u_ram.u_macro .ren_in};

  initial begin
    store_operations = 0;
    core_cycle = 0;
    first_operation = -1;
    last_operation = -1;
    for (int index = 0; index < REGFILES; index++)
      regfile_operations[index] = 0;
  end

  always @(posedge clk) begin
    core_cycle++;
    if (dut.\u_store.u_macro .ce_in === 1'b1) begin
      store_operations++;
      if (first_operation < 0)
        first_operation = core_cycle;
      last_operation = core_cycle;
    end
    for (int index = 0; index < REGFILES; index++)
      regfile_operations[index] += (regfile_write[index] === 1'b1) + (regfile_read[index] === 1'b1);
  end

  // RUN
  initial begin
    logic [31:0] register;
    logic        slverr;
    logic [15:0] shifted;
    int          polls;
    int          cycles;
    int          mismatches;
    int          errors;
    int          regfile_fewest;
    int          regfile_most;

    read_vectors();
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

    // The core answers APB reads once it holds its configuration again.
    polls = 0;
    do begin
      apb_read(REG_STATUS, register, slverr);
      polls++;
    end while (slverr !== 1'b0 && polls < 40);
    if (slverr !== 1'b0)
      $fatal(1, "core registers never became readable");

    // TAP SEQUENCE
    // TMS and TDI change on the falling edge of TCK and TDO is read on the
    // rising edge. The last 16 compared bits are the status scan.
    errors = 0;
    mismatches = 0;
    cycles = 0;
    shifted = '0;
    while (cycles < MAX_CYCLES && !$isunknown(tap_vectors[cycles])) begin
      @(negedge tap_tck);
      {tap_trst_n, tap_tms, tap_tdi} = tap_vectors[cycles][4:2];
      @(posedge tap_tck);
      if (tap_vectors[cycles][0]) begin
        shifted = {tap_tdo, shifted[15:1]};
        if (tap_tdo !== tap_vectors[cycles][1]) begin
          mismatches++;
          if (mismatches <= 10)
            $display("TDO is %b in TCK cycle %0d, expected %b", tap_tdo, cycles, tap_vectors[cycles][1]);
        end
      end
      cycles++;
    end
    $display("TAP BIST_STATUS %04h after %0d TCK cycles, %0d TDO mismatches", shifted, cycles, mismatches);
    if (mismatches != 0)
      errors++;

    // APB STATUS
    apb_read(apb_address, register, slverr);
    $display("APB BIST_STATUS %08h slverr %b, expected %08h", register, slverr, apb_expected);
    if (slverr !== 1'b0 || ((register ^ apb_expected) & apb_mask) !== '0)
      errors++;

    // RUN LENGTH
    regfile_fewest = regfile_operations[0];
    regfile_most = regfile_operations[0];
    foreach (regfile_operations[index]) begin
      regfile_fewest = regfile_operations[index] < regfile_fewest ? regfile_operations[index] : regfile_fewest;
      regfile_most = regfile_operations[index] > regfile_most ? regfile_operations[index] : regfile_most;
    end
    $display("BIST RUN store %0d operations in core cycles %0d to %0d, register files %0d to %0d, expected %0d and %0d",
             store_operations, first_operation, last_operation, regfile_fewest, regfile_most,
             store_expected, regfile_expected);
    if (store_operations != store_expected || last_operation - first_operation + 1 != store_expected)
      errors++;
    if (regfile_fewest != regfile_expected || regfile_most != regfile_expected)
      errors++;

    if (errors == 0)
      $display("BIST PASS: %0d TCK cycles", cycles);
    else
      $error("BIST FAIL: %0d of the TAP, APB and run length checks failed", errors);
    $finish;
  end

endmodule
