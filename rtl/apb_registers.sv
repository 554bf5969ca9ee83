// APB register slave with the configuration transfer and core read handshakes.
module apb_registers
  import expander_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   apb_sel,
  input  logic                   apb_enable,
  input  logic                   apb_write,
  input  logic [11:0]            apb_addr,
  input  logic [31:0]            apb_wdata,
  output logic [31:0]            apb_rdata,
  output logic                   apb_ready,
  output logic                   apb_slverr,

  output logic                   cfg_req,
  output logic [CONFIG_BITS-1:0] cfg_word,
  input  logic                   cfg_ack,
  input  logic                   cfg_needed,

  output logic                   read_req,
  output logic [11:0]            read_addr,
  input  logic                   read_ack,
  input  logic [31:0]            read_data,

  input  logic                   core_in_reset,
  input  logic                   core_held
);

  logic                  cfg_ack_seen;
  logic                  cfg_needed_seen;
  logic                  read_ack_seen;
  logic                  in_reset_seen;
  logic                  held_seen;

  logic                  enable;
  logic [8:0]            slot_limit;
  logic [COUNT_BITS-1:0] group_limit;
  logic [31:0]           group_limit_staged;
  logic                  cfg_pending;    // a changed configuration is still to be sent
  logic                  cfg_send;
  logic                  read_owned;     // read_req belongs to the access in progress

  logic                  access;
  logic                  local_register;
  logic                  core_register;
  logic                  slot_limit_legal;
  logic                  write_control;
  logic                  write_slot_limit;
  logic                  write_limit_low;
  logic                  write_limit_high;
  logic                  config_written;
  logic                  core_unavailable;
  logic                  read_start;
  logic                  complete;
  logic                  complete_error;
  logic                  load_rdata;
  logic [31:0]           rdata_next;
  logic [31:0]           local_value;

  // CROSSINGS FROM THE CORE
  synchronizer u_cfg_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_seen)
  );

  synchronizer u_cfg_needed_sync (
    .clk (clk),
    .d   (cfg_needed),
    .q   (cfg_needed_seen)
  );

  synchronizer u_read_ack_sync (
    .clk (clk),
    .d   (read_ack),
    .q   (read_ack_seen)
  );

  synchronizer u_in_reset_sync (
    .clk (clk),
    .d   (core_in_reset),
    .q   (in_reset_seen)
  );

  synchronizer u_held_sync (
    .clk (clk),
    .d   (core_held),
    .q   (held_seen)
  );

  // DECODE
  // An access is taken in its first access-phase cycle and ends when the
  // registered ready is high, so every access has at least one wait state.
  assign access = apb_sel & apb_enable & ~apb_ready;

  always_comb begin
    local_register = 1'b1;
    case (apb_addr)
      REG_CONTROL:        local_value = {31'd0, enable};
      REG_SLOT_LIMIT:     local_value = {23'd0, slot_limit};
      REG_GROUP_LIMIT_LO: local_value = group_limit[31:0];
      REG_GROUP_LIMIT_HI: local_value = {16'd0, group_limit[47:32]};
      REG_RESET_STATUS:   local_value = {30'd0, held_seen, in_reset_seen};
      default: begin
        local_register = 1'b0;
        local_value = '0;
      end
    endcase
  end

  always_comb begin
    case (apb_addr)
      REG_STATUS,
      REG_ERR_DESCRIPTOR,
      REG_ERR_GROUP_LIMIT,
      REG_ERR_STRAY,
      REG_ERR_COUNT,
      REG_ERR_EXCESS,
      REG_ERR_DISCARDED,
      REG_BIST_STATUS: core_register = 1'b1;
      default:         core_register = 1'b0;
    endcase
  end

  // WRITES
  assign slot_limit_legal = (apb_wdata != '0) && (apb_wdata <= 32'(SLOTS));
  assign write_control = access & apb_write & (apb_addr == REG_CONTROL);
  assign write_slot_limit = access & apb_write & (apb_addr == REG_SLOT_LIMIT) & slot_limit_legal;
  assign write_limit_low = access & apb_write & (apb_addr == REG_GROUP_LIMIT_LO);
  assign write_limit_high = access & apb_write & (apb_addr == REG_GROUP_LIMIT_HI);
  assign config_written = write_control | write_slot_limit | write_limit_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      slot_limit <= 9'(SLOTS);
      group_limit <= '1;
      group_limit_staged <= '1;
    end else begin
      if (write_control)
        enable <= apb_wdata[0];
      if (write_slot_limit)
        slot_limit <= apb_wdata[8:0];
      if (write_limit_low)
        group_limit_staged <= apb_wdata;
      if (write_limit_high)
        group_limit <= {apb_wdata[15:0], group_limit_staged};
    end
  end

  // CONFIGURATION TRANSFER
  // The word is sent after reset, after every change and whenever the core
  // asks for it, one four-phase handshake at a time.
  assign cfg_send = ~cfg_req & ~cfg_ack_seen & (cfg_pending | cfg_needed_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      cfg_pending <= config_written | (cfg_pending & ~cfg_send);
      if (cfg_send)
        cfg_req <= 1'b1;
      else if (cfg_ack_seen)
        cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_send)
      cfg_word <= {enable, slot_limit, group_limit};
  end

  // CORE READS
  // A read of a core value fails at once while the core is in reset or has
  // not yet taken its configuration since a reset. A request left behind by
  // such a read finishes its handshake on its own before the next one starts.
  assign core_unavailable = in_reset_seen | cfg_needed_seen;
  assign read_start = access & ~apb_write & core_register & ~core_unavailable
                    & ~read_owned & ~read_req & ~read_ack_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_req <= 1'b0;
      read_owned <= 1'b0;
    end else begin
      if (read_start)
        read_req <= 1'b1;
      else if (read_ack_seen)
        read_req <= 1'b0;
      if (read_start)
        read_owned <= 1'b1;
      else if (complete)
        read_owned <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start)
      read_addr <= apb_addr;
  end

  // COMPLETION
  always_comb begin
    complete = 1'b0;
    complete_error = 1'b0;
    load_rdata = 1'b0;
    rdata_next = '0;
    if (access) begin
      if (apb_write) begin
        complete = 1'b1;
        complete_error = ~(write_control | write_slot_limit | write_limit_low | write_limit_high);
      end else if (local_register) begin
        complete = 1'b1;
        load_rdata = 1'b1;
        rdata_next = local_value;
      end else if (!core_register) begin
        complete = 1'b1;
        complete_error = 1'b1;
        load_rdata = 1'b1;
      end else if (core_unavailable) begin
        complete = 1'b1;
        complete_error = 1'b1;
        load_rdata = 1'b1;
      end else if (read_owned && read_ack_seen) begin
        complete = 1'b1;
        load_rdata = 1'b1;
        rdata_next = read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready <= complete;
      apb_slverr <= complete_error;
    end
  end

  always_ff @(posedge clk) begin
    if (load_rdata)
      apb_rdata <= rdata_next;
  end

endmodule
