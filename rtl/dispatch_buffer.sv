// Packet FIFO of one dispatch port, in two regfiles with a flop output stage.
module dispatch_buffer
  import expander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         space,

  output logic         dispatch_valid,
  input  logic         dispatch_ready,
  output logic [127:0] dispatch_data,

  output logic         rf_wr_en,
  output logic [5:0]   rf_wr_addr,
  output logic [127:0] rf_wr_data,
  output logic         rf_rd_en,
  output logic [5:0]   rf_rd_addr,
  input  logic [127:0] rf_rd_data
);

  localparam int CAPACITY = BUFFER_DEPTH;

  logic [6:0]   total;                   // packets written and not yet dispatched
  logic         input_valid;
  logic [127:0] input_data;
  logic [6:0]   write_ptr;
  logic [6:0]   read_ptr;
  logic         stored;                  // rows in the regfile
  logic         read_taken;
  logic         read_arriving;           // row of the previous cycle's taken read
  logic         head_valid;
  logic [127:0] head_data;
  logic         next_valid;
  logic [127:0] next_data;
  logic         pop;
  logic [1:0]   held;

  // OCCUPANCY
  assign pop = head_valid & dispatch_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= '0;
      space <= 1'b0;
    end else begin
      total <= total + 7'(in_valid) - 7'(pop);
      space <= (total + 7'(in_valid) - 7'(pop)) < 7'(CAPACITY);
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
  end

  // REGFILE WRITE
  assign rf_wr_en = input_valid;
  assign rf_wr_addr = write_ptr[5:0];
  assign rf_wr_data = input_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_ptr <= '0;
    else if (input_valid)
      write_ptr <= write_ptr + 7'd1;
  end

  // REGFILE READ
  // The head row is read in every cycle that it could be taken, and the read
  // counts only when the output stage will have room for it one cycle later.
  // This keeps dispatch_ready out of the macro's address and enable paths.
  assign stored = write_ptr != read_ptr;
  assign held = 2'(head_valid) + 2'(next_valid) + 2'(read_arriving);
  assign rf_rd_en = stored & (held != 2'd3);
  assign rf_rd_addr = read_ptr[5:0];
  assign read_taken = rf_rd_en & (held - 2'(pop) <= 2'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      read_arriving <= 1'b0;
    end else begin
      read_ptr <= read_ptr + 7'(read_taken);
      read_arriving <= read_taken;
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (!head_valid || pop) begin
      head_valid <= next_valid | read_arriving;
      next_valid <= next_valid & read_arriving;
    end else begin
      next_valid <= next_valid | read_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      if (next_valid)
        head_data <= next_data;
      else if (read_arriving)
        head_data <= rf_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_arriving && (next_valid || (head_valid && !pop)))
      next_data <= rf_rd_data;
  end

  assign dispatch_valid = head_valid;
  assign dispatch_data = head_data;

endmodule
