// Core side of the register block: configuration, status reads and error counters.
module core_registers
  import expander_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   func_in_reset,

  input  logic                   cfg_req,
  input  logic [CONFIG_BITS-1:0] cfg_word,
  output logic                   cfg_ack,
  output logic                   cfg_needed,
  output logic                   cfg_loaded,
  output logic                   cfg_enable,
  output logic [8:0]             cfg_slot_limit,
  output logic [COUNT_BITS-1:0]  cfg_group_limit,

  input  logic                   read_req,
  input  logic [11:0]            read_addr,
  output logic                   read_ack,
  output logic [31:0]            read_data,

  input  logic [8:0]             records_in_flight,
  input  logic                   idle,
  input  logic                   err_descriptor,
  input  logic                   err_group_limit,
  input  logic [2:0]             err_stray,
  input  logic [2:0]             err_count,
  input  logic [2:0]             err_excess,
  input  logic [PORTS-1:0]       retire_valid,

  input  logic                   bist_running,
  input  logic                   bist_done,
  input  logic                   bist_pass,
  input  logic [MACROS-1:0]      bist_fail
);

  logic             cfg_req_seen;
  logic             read_req_seen;
  logic [31:0]      read_value;

  logic             descriptor_event;
  logic             group_limit_event;
  logic [2:0]       stray_events;
  logic [2:0]       count_events;
  logic [2:0]       excess_events;
  logic [PORTS-1:0] retire_seen;
  logic [2:0]       discarded_events;

  logic [31:0]      descriptor_errors;
  logic [31:0]      group_limit_errors;
  logic [31:0]      stray_errors;
  logic [31:0]      count_errors;
  logic [31:0]      excess_errors;
  logic [31:0]      discarded_retires;

  function automatic logic [31:0] saturating_add(logic [31:0] total, logic [2:0] step);
    logic [32:0] sum;
    sum = {1'b0, total} + 33'(step);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // CROSSINGS FROM THE APB DOMAIN
  synchronizer u_cfg_req_sync (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_seen)
  );

  synchronizer u_read_req_sync (
    .clk (clk),
    .d   (read_req),
    .q   (read_req_seen)
  );

  // CONFIGURATION
  // cfg_needed is a level so that the APB side sees even a reset shorter
  // than its own clock period. It falls with the acknowledge of the first
  // complete transfer, after the APB side has had the level in view.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_needed <= 1'b1;
      cfg_loaded <= 1'b0;
    end else if (cfg_req_seen && !cfg_ack) begin
      cfg_ack <= 1'b1;
      cfg_loaded <= 1'b1;
    end else if (!cfg_req_seen && cfg_ack) begin
      cfg_ack <= 1'b0;
      cfg_needed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req_seen && !cfg_ack)
      {cfg_enable, cfg_slot_limit, cfg_group_limit} <= cfg_word;
  end

  // STATUS READS
  always_comb begin
    case (read_addr)
      REG_STATUS:          read_value = {14'd0, cfg_loaded, idle, 7'd0, records_in_flight};
      REG_ERR_DESCRIPTOR:  read_value = descriptor_errors;
      REG_ERR_GROUP_LIMIT: read_value = group_limit_errors;
      REG_ERR_STRAY:       read_value = stray_errors;
      REG_ERR_COUNT:       read_value = count_errors;
      REG_ERR_EXCESS:      read_value = excess_errors;
      REG_ERR_DISCARDED:   read_value = discarded_retires;
      REG_BIST_STATUS:     read_value = {3'd0, bist_fail, 13'd0, bist_pass, bist_done, bist_running};
      default:             read_value = '0;
    endcase
  end

  // A read is answered only after cfg_needed has fallen. The APB side then
  // always sees cfg_needed before the answer to a read that a reset cut,
  // however short the reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_ack <= 1'b0;
    else if (read_req_seen && !read_ack && !cfg_needed)
      read_ack <= 1'b1;
    else if (!read_req_seen && read_ack)
      read_ack <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_req_seen && !read_ack && !cfg_needed)
      read_data <= read_value;
  end

  // ERROR EVENTS
  // Notices are counted as discarded in the cycle after they reach the port,
  // when func_in_reset shows whether the retire register took them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_event <= 1'b0;
      group_limit_event <= 1'b0;
      stray_events <= '0;
      count_events <= '0;
      excess_events <= '0;
      retire_seen <= '0;
    end else begin
      descriptor_event <= err_descriptor;
      group_limit_event <= err_group_limit;
      stray_events <= err_stray;
      count_events <= err_count;
      excess_events <= err_excess;
      retire_seen <= retire_valid;
    end
  end

  always_comb begin
    discarded_events = '0;
    if (func_in_reset) begin
      for (int port = 0; port < PORTS; port++)
        discarded_events = discarded_events + 3'(retire_seen[port]);
    end
  end

  // ERROR COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_errors <= '0;
      group_limit_errors <= '0;
      stray_errors <= '0;
      count_errors <= '0;
      excess_errors <= '0;
      discarded_retires <= '0;
    end else begin
      descriptor_errors <= saturating_add(descriptor_errors, 3'(descriptor_event));
      group_limit_errors <= saturating_add(group_limit_errors, 3'(group_limit_event));
      stray_errors <= saturating_add(stray_errors, stray_events);
      count_errors <= saturating_add(count_errors, count_events);
      excess_errors <= saturating_add(excess_errors, excess_events);
      discarded_retires <= saturating_add(discarded_retires, discarded_events);
    end
  end

endmodule
