// March C- memory BIST controller for every macro of the block.
module mbist_controller
  import expander_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              running,
  output logic              done,
  output logic              pass,
  output logic [MACROS-1:0] fail,
  output logic              hold,
  output logic              bist_active,
  output logic              bist_clear,
  output logic              bist_write,
  output logic              bist_read,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  input  logic [MACROS-1:0] macro_fail
);

  // START
  // The start level comes from the TAP clock domain. A level that is already
  // high when the core reset ends is not taken as a start.
  logic start_sync;
  logic start_last;
  logic start_run;

  synchronizer u_start_sync (
    .clk (clk),
    .d   (start),
    .q   (start_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_last <= 1'b1;
    else
      start_last <= start_sync;
  end

  assign start_run = start_sync & ~start_last & ~running;

  // MARCH ELEMENTS
  localparam logic [2:0] W0_UP     = 3'd0;
  localparam logic [2:0] R0W1_UP   = 3'd1;
  localparam logic [2:0] R1W0_UP   = 3'd2;
  localparam logic [2:0] R0W1_DOWN = 3'd3;
  localparam logic [2:0] R1W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP     = 3'd5;

  logic [2:0] element;
  logic       second;                      // second operation of a two-operation element
  logic       two_ops;
  logic       descending;
  logic       last_row;
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_addr;
  logic       next_write;
  logic       next_data;
  logic       run_end;

  assign two_ops    = element inside {R0W1_UP, R1W0_UP, R0W1_DOWN, R1W0_DOWN};
  assign descending = element inside {R0W1_DOWN, R1W0_DOWN};
  assign last_row   = descending ? bist_addr == 8'd0 : bist_addr == 8'd255;

  // NEXT OPERATION
  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    next_addr    = bist_addr;
    run_end      = 1'b0;
    if (two_ops && !second)
      next_second = 1'b1;
    else if (!last_row)
      next_addr = descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
    else if (element != R0_UP) begin
      next_element = element + 3'd1;
      next_addr    = (element == R1W0_UP || element == R0W1_DOWN) ? 8'd255 : 8'd0;
    end
    else
      run_end = 1'b1;
  end

  assign next_write = next_element == W0_UP || next_second;
  assign next_data  = next_second ^ (next_element == R1W0_UP || next_element == R1W0_DOWN);

  // OPERATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_clear  <= 1'b0;
    end
    else begin
      bist_clear <= start_run;
      if (start_run) begin
        bist_active <= 1'b1;
        bist_write  <= 1'b1;
        bist_read   <= 1'b0;
      end
      else if (bist_active) begin
        bist_active <= ~run_end;
        bist_write  <= ~run_end & next_write;
        bist_read   <= ~run_end & ~next_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_run) begin
      element   <= W0_UP;
      second    <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
    end
    else if (bist_active) begin
      element   <= next_element;
      second    <= next_second;
      bist_addr <= next_addr;
      bist_data <= next_data;
    end
  end

  // RUN STATUS
  // The last read is compared one cycle after it and sets its sticky bit a
  // cycle later, so the result is taken two cycles after the last operation.
  logic [1:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain   <= 2'b00;
      running <= 1'b0;
      hold    <= 1'b0;
      done    <= 1'b0;
      pass    <= 1'b0;
      fail    <= '0;
    end
    else begin
      drain <= {drain[0], bist_active & run_end};
      if (start_run) begin
        running <= 1'b1;
        hold    <= 1'b1;
        done    <= 1'b0;
        pass    <= 1'b0;
        fail    <= '0;
      end
      else if (drain[1]) begin
        running <= 1'b0;
        done    <= 1'b1;
        pass    <= ~|macro_fail;
        fail    <= macro_fail;
      end
    end
  end

endmodule
