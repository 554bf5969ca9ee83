// Work-graph amplification expander of one shader engine.
module expander
  import expander_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [127:0] launch_data,

  output logic         release_valid,
  input  logic         release_ready,
  output logic [63:0]  release_data,

  output logic         dispatch0_valid,
  input  logic         dispatch0_ready,
  output logic [127:0] dispatch0_data,
  input  logic         retire0_valid,
  input  logic [7:0]   retire0_slot,
  input  logic [3:0]   retire0_count,

  output logic         dispatch1_valid,
  input  logic         dispatch1_ready,
  output logic [127:0] dispatch1_data,
  input  logic         retire1_valid,
  input  logic [7:0]   retire1_slot,
  input  logic [3:0]   retire1_count,

  output logic         dispatch2_valid,
  input  logic         dispatch2_ready,
  output logic [127:0] dispatch2_data,
  input  logic         retire2_valid,
  input  logic [7:0]   retire2_slot,
  input  logic [3:0]   retire2_count,

  output logic         dispatch3_valid,
  input  logic         dispatch3_ready,
  output logic [127:0] dispatch3_data,
  input  logic         retire3_valid,
  input  logic [7:0]   retire3_slot,
  input  logic [3:0]   retire3_count,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  input  logic         tap_tck,
  input  logic         tap_trst_n,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);


  // RESETS
  logic core_rst_n;                        // rst_n behind its synchronizer
  logic apb_core_rst_n;                    // apb_rst_n behind its synchronizer
  logic bist_hold;                         // BIST holds the functional core
  logic func_rst_n;                        // functional core
  logic func_in_reset;                     // to the APB domain
  logic core_in_reset;                     // to the APB domain

  reset_synchronizer u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_core_rst_n)
  );

  assign func_rst_n = core_rst_n & ~bist_hold;

  always_ff @(posedge clk) begin
    core_in_reset <= ~core_rst_n;
    func_in_reset <= ~func_rst_n;
  end

  // TAP
  logic             wrapper_intest;
  logic             wrapper_extest;
  logic             bist_start;
  logic             bist_running;
  logic             bist_done;
  logic             bist_pass;
  logic [MACROS-1:0] bist_fail;

  tap_controller u_tap (
    .tck            (tap_tck),
    .trst_n         (tap_trst_n),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .wrapper_intest (wrapper_intest),
    .wrapper_extest (wrapper_extest),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail)
  );

  // CORE WRAPPER
  // Input cells drive the core in internal test and output cells drive the
  // ports in external test. Their clocks run only while the TAP selects a
  // wrapper test, or while scan shifts.
  logic wrapper_active;
  logic wrapper_clk;
  logic wrapper_apb_clk;

  assign wrapper_active = wrapper_intest | wrapper_extest;

  clock_gate u_wrapper_gate (
    .clk         (clk),
    .enable      (wrapper_active),
    .test_enable (scan_en),
    .gated_clk   (wrapper_clk)
  );

  clock_gate u_wrapper_apb_gate (
    .clk         (apb_clk),
    .enable      (wrapper_active),
    .test_enable (scan_en),
    .gated_clk   (wrapper_apb_clk)
  );

  logic                    core_launch_valid;
  logic                    core_launch_ready;
  logic [127:0]            core_launch_data;
  logic                    core_release_valid;
  logic                    core_release_ready;
  logic [63:0]             core_release_data;
  logic [PORTS-1:0]        core_dispatch_valid;
  logic [PORTS-1:0]        core_dispatch_ready;
  logic [PORTS-1:0][127:0] core_dispatch_data;
  logic [PORTS-1:0]        core_retire_valid;
  logic [PORTS-1:0][7:0]   core_retire_slot;
  logic [PORTS-1:0][3:0]   core_retire_count;
  logic                    core_apb_sel;
  logic                    core_apb_enable;
  logic                    core_apb_write;
  logic [11:0]             core_apb_addr;
  logic [31:0]             core_apb_wdata;
  logic [31:0]             core_apb_rdata;
  logic                    core_apb_ready;
  logic                    core_apb_slverr;

  wrapper_bank #(.WIDTH(129)) u_wrap_launch_in (
    .clk        (wrapper_clk),
    .test_drive (wrapper_intest),
    .func_in    ({launch_data, launch_valid}),
    .func_out   ({core_launch_data, core_launch_valid})
  );

  wrapper_bank #(.WIDTH(1)) u_wrap_launch_out (
    .clk        (wrapper_clk),
    .test_drive (wrapper_extest),
    .func_in    (core_launch_ready),
    .func_out   (launch_ready)
  );

  wrapper_bank #(.WIDTH(65)) u_wrap_release_out (
    .clk        (wrapper_clk),
    .test_drive (wrapper_extest),
    .func_in    ({core_release_data, core_release_valid}),
    .func_out   ({release_data, release_valid})
  );

  wrapper_bank #(.WIDTH(1)) u_wrap_release_in (
    .clk        (wrapper_clk),
    .test_drive (wrapper_intest),
    .func_in    (release_ready),
    .func_out   (core_release_ready)
  );

  logic [PORTS-1:0]        port_dispatch_ready;
  logic [PORTS-1:0]        port_dispatch_valid;
  logic [PORTS-1:0][127:0] port_dispatch_data;
  logic [PORTS-1:0]        port_retire_valid;
  logic [PORTS-1:0][7:0]   port_retire_slot;
  logic [PORTS-1:0][3:0]   port_retire_count;

  assign port_dispatch_ready = {dispatch3_ready, dispatch2_ready, dispatch1_ready, dispatch0_ready};
  assign port_retire_valid   = {retire3_valid, retire2_valid, retire1_valid, retire0_valid};
  assign port_retire_slot    = {retire3_slot, retire2_slot, retire1_slot, retire0_slot};
  assign port_retire_count   = {retire3_count, retire2_count, retire1_count, retire0_count};

  assign {dispatch3_valid, dispatch2_valid, dispatch1_valid, dispatch0_valid} = port_dispatch_valid;
  assign dispatch0_data = port_dispatch_data[0];
  assign dispatch1_data = port_dispatch_data[1];
  assign dispatch2_data = port_dispatch_data[2];
  assign dispatch3_data = port_dispatch_data[3];

  for (genvar port = 0; port < PORTS; port++) begin : g_port_wrap
    wrapper_bank #(.WIDTH(129)) u_wrap_dispatch_out (
      .clk        (wrapper_clk),
      .test_drive (wrapper_extest),
      .func_in    ({core_dispatch_data[port], core_dispatch_valid[port]}),
      .func_out   ({port_dispatch_data[port], port_dispatch_valid[port]})
    );

    wrapper_bank #(.WIDTH(1)) u_wrap_dispatch_in (
      .clk        (wrapper_clk),
      .test_drive (wrapper_intest),
      .func_in    (port_dispatch_ready[port]),
      .func_out   (core_dispatch_ready[port])
    );

    wrapper_bank #(.WIDTH(13)) u_wrap_retire_in (
      .clk        (wrapper_clk),
      .test_drive (wrapper_intest),
      .func_in    ({port_retire_count[port], port_retire_slot[port], port_retire_valid[port]}),
      .func_out   ({core_retire_count[port], core_retire_slot[port], core_retire_valid[port]})
    );
  end

  wrapper_bank #(.WIDTH(47)) u_wrap_apb_in (
    .clk        (wrapper_apb_clk),
    .test_drive (wrapper_intest),
    .func_in    ({apb_wdata, apb_addr, apb_write, apb_enable, apb_sel}),
    .func_out   ({core_apb_wdata, core_apb_addr, core_apb_write, core_apb_enable, core_apb_sel})
  );

  wrapper_bank #(.WIDTH(34)) u_wrap_apb_out (
    .clk        (wrapper_apb_clk),
    .test_drive (wrapper_extest),
    .func_in    ({core_apb_rdata, core_apb_slverr, core_apb_ready}),
    .func_out   ({apb_rdata, apb_slverr, apb_ready})
  );

  // APB REGISTERS AND CROSSINGS
  logic                   cfg_req;
  logic [CONFIG_BITS-1:0] cfg_word;
  logic                   cfg_ack;
  logic                   cfg_needed;
  logic                   cfg_loaded;
  logic                   cfg_enable;
  logic [8:0]             cfg_slot_limit;
  logic [COUNT_BITS-1:0]  cfg_group_limit;
  logic                   read_req;
  logic [11:0]            read_addr;
  logic                   read_ack;
  logic [31:0]            read_data;

  apb_registers u_apb (
    .clk           (apb_clk),
    .rst_n         (apb_core_rst_n),
    .apb_sel       (core_apb_sel),
    .apb_enable    (core_apb_enable),
    .apb_write     (core_apb_write),
    .apb_addr      (core_apb_addr),
    .apb_wdata     (core_apb_wdata),
    .apb_rdata     (core_apb_rdata),
    .apb_ready     (core_apb_ready),
    .apb_slverr    (core_apb_slverr),
    .cfg_req       (cfg_req),
    .cfg_word      (cfg_word),
    .cfg_ack       (cfg_ack),
    .cfg_needed    (cfg_needed),
    .read_req      (read_req),
    .read_addr     (read_addr),
    .read_ack      (read_ack),
    .read_data     (read_data),
    .core_in_reset (core_in_reset),
    .core_held     (func_in_reset)
  );

  logic [8:0]       records_in_flight;
  logic             intake_idle;
  logic             err_descriptor;
  logic             err_group_limit;
  logic [2:0]       err_stray;
  logic [2:0]       err_count;
  logic [2:0]       err_excess;

  core_registers u_core_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .func_in_reset     (func_in_reset),
    .cfg_req           (cfg_req),
    .cfg_word          (cfg_word),
    .cfg_ack           (cfg_ack),
    .cfg_needed        (cfg_needed),
    .cfg_loaded        (cfg_loaded),
    .cfg_enable        (cfg_enable),
    .cfg_slot_limit    (cfg_slot_limit),
    .cfg_group_limit   (cfg_group_limit),
    .read_req          (read_req),
    .read_addr         (read_addr),
    .read_ack          (read_ack),
    .read_data         (read_data),
    .records_in_flight (records_in_flight),
    .idle              (intake_idle),
    .err_descriptor    (err_descriptor),
    .err_group_limit   (err_group_limit),
    .err_stray         (err_stray),
    .err_count         (err_count),
    .err_excess        (err_excess),
    .retire_valid      (core_retire_valid),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_fail         (bist_fail)
  );

  // LAUNCH INTAKE
  logic                  store_wr_req;
  logic [SLOT_BITS-1:0]  store_wr_slot;
  logic [127:0]          store_wr_data;
  logic                  store_wr_grant;
  logic                  init_valid;
  logic [SLOT_BITS-1:0]  init_slot;
  logic [COUNT_BITS-1:0] init_count;
  logic [PTR_BITS-1:0]   written_ptr;
  logic [PTR_BITS-1:0]   head_ptr;
  logic [PTR_BITS-1:0]   read_ptr;

  launch_intake u_intake (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .launch_valid      (core_launch_valid),
    .launch_ready      (core_launch_ready),
    .launch_data       (core_launch_data),
    .cfg_loaded        (cfg_loaded),
    .cfg_enable        (cfg_enable),
    .cfg_slot_limit    (cfg_slot_limit),
    .cfg_group_limit   (cfg_group_limit),
    .head_ptr          (head_ptr),
    .store_wr_req      (store_wr_req),
    .store_wr_slot     (store_wr_slot),
    .store_wr_data     (store_wr_data),
    .store_wr_grant    (store_wr_grant),
    .init_valid        (init_valid),
    .init_slot         (init_slot),
    .init_count        (init_count),
    .written_ptr       (written_ptr),
    .records_in_flight (records_in_flight),
    .idle              (intake_idle),
    .err_descriptor    (err_descriptor),
    .err_group_limit   (err_group_limit)
  );

  // DESCRIPTOR STORE
  logic                 gen_rd_req;
  logic [SLOT_BITS-1:0] gen_rd_slot;
  logic                 gen_rd_grant;
  logic                 rel_rd_req;
  logic [SLOT_BITS-1:0] rel_rd_slot;
  logic                 rel_rd_grant;
  logic                 store_ce;
  logic                 store_we;
  logic [SLOT_BITS-1:0] store_addr;
  logic [127:0]         store_wdata;
  logic [127:0]         store_rdata;

  store_arbiter u_store_arbiter (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .gen_rd_req   (gen_rd_req),
    .gen_rd_slot  (gen_rd_slot),
    .gen_rd_grant (gen_rd_grant),
    .wr_req       (store_wr_req),
    .wr_slot      (store_wr_slot),
    .wr_data      (store_wr_data),
    .wr_grant     (store_wr_grant),
    .rel_rd_req   (rel_rd_req),
    .rel_rd_slot  (rel_rd_slot),
    .rel_rd_grant (rel_rd_grant),
    .mem_ce       (store_ce),
    .mem_we       (store_we),
    .mem_addr     (store_addr),
    .mem_wdata    (store_wdata)
  );

  // INDEX GENERATOR, PACKET BUILDER AND CROSSBAR
  logic                          generator_hold;
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_slot;
  logic [LANES-1:0][RECORD_BITS-1:0] lane_record;
  logic [LANES-1:0][DIM_BITS-1:0] lane_x;
  logic [LANES-1:0][DIM_BITS-1:0] lane_y;
  logic [LANES-1:0][DIM_BITS-1:0] lane_z;
  logic [LANES-1:0][2:0]         lane_groups;
  logic [LANES-1:0]              lane_last;
  logic [LANES-1:0]              packet_valid;
  logic [LANES-1:0][127:0]       packet_data;
  logic [PORTS-1:0]              port_space;
  logic [PORTS-1:0]              port_write;
  logic [PORTS-1:0][127:0]       port_data;

  index_generator u_generator (
    .clk           (clk),
    .rst_n         (func_rst_n),
    .written_ptr   (written_ptr),
    .read_ptr      (read_ptr),
    .store_rd_req  (gen_rd_req),
    .store_rd_slot (gen_rd_slot),
    .store_rd_grant(gen_rd_grant),
    .store_rd_data (store_rdata),
    .hold          (generator_hold),
    .lane_valid    (lane_valid),
    .lane_slot     (lane_slot),
    .lane_record   (lane_record),
    .lane_x        (lane_x),
    .lane_y        (lane_y),
    .lane_z        (lane_z),
    .lane_groups   (lane_groups),
    .lane_last     (lane_last)
  );

  packet_builder u_builder (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .hold         (generator_hold),
    .lane_valid   (lane_valid),
    .lane_slot    (lane_slot),
    .lane_record  (lane_record),
    .lane_x       (lane_x),
    .lane_y       (lane_y),
    .lane_z       (lane_z),
    .lane_groups  (lane_groups),
    .lane_last    (lane_last),
    .packet_valid (packet_valid),
    .packet_data  (packet_data)
  );

  dispatch_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .packet_valid (packet_valid),
    .packet_data  (packet_data),
    .port_space   (port_space),
    .port_write   (port_write),
    .port_data    (port_data),
    .hold         (generator_hold)
  );

  // DISPATCH BUFFERS
  logic [PORTS-1:0]        buffer_wr_en;
  logic [PORTS-1:0][5:0]   buffer_wr_addr;
  logic [PORTS-1:0][127:0] buffer_wr_data;
  logic [PORTS-1:0]        buffer_rd_en;
  logic [PORTS-1:0][5:0]   buffer_rd_addr;
  logic [PORTS-1:0][127:0] buffer_rd_data;

  for (genvar port = 0; port < PORTS; port++) begin : g_dispatch
    dispatch_buffer u_buffer (
      .clk            (clk),
      .rst_n          (func_rst_n),
      .in_valid       (port_write[port]),
      .in_data        (port_data[port]),
      .space          (port_space[port]),
      .dispatch_valid (core_dispatch_valid[port]),
      .dispatch_ready (core_dispatch_ready[port]),
      .dispatch_data  (core_dispatch_data[port]),
      .rf_wr_en       (buffer_wr_en[port]),
      .rf_wr_addr     (buffer_wr_addr[port]),
      .rf_wr_data     (buffer_wr_data[port]),
      .rf_rd_en       (buffer_rd_en[port]),
      .rf_rd_addr     (buffer_rd_addr[port]),
      .rf_rd_data     (buffer_rd_data[port])
    );
  end

  // RETIRE MERGE AND REFCOUNT
  logic [SLOTS-1:0]                slot_in_flight;
  logic [SLOTS-1:0]                slot_done;
  logic [PORTS-1:0]                merged_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0] merged_slot;
  logic [PORTS-1:0][5:0]           merged_delta;
  logic [BANKS-1:0][BANK_DEPTH-1:0] borrow_request;
  logic [BANKS-1:0]                borrow_grant;
  logic [BANKS-1:0][5:0]           borrow_grant_index;
  logic [BANKS-1:0]                borrow_done;
  logic [BANKS-1:0][5:0]           borrow_done_index;
  logic [BANKS-1:0]                borrow_high_zero;
  logic                            release_clear;
  logic [SLOT_BITS-1:0]            release_slot;

  retire_merge u_merge (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .retire_valid   (core_retire_valid),
    .retire_slot    (core_retire_slot),
    .retire_count   (core_retire_count),
    .slot_in_flight (slot_in_flight),
    .merged_valid   (merged_valid),
    .merged_slot    (merged_slot),
    .merged_delta   (merged_delta),
    .err_count      (err_count),
    .err_stray      (err_stray)
  );

  refcount_slots u_slots (
    .clk                (clk),
    .rst_n              (func_rst_n),
    .init_valid         (init_valid),
    .init_slot          (init_slot),
    .init_count         (init_count),
    .merged_valid       (merged_valid),
    .merged_slot        (merged_slot),
    .merged_delta       (merged_delta),
    .release_clear      (release_clear),
    .release_slot       (release_slot),
    .in_flight          (slot_in_flight),
    .done               (slot_done),
    .borrow_request     (borrow_request),
    .borrow_grant       (borrow_grant),
    .borrow_grant_index (borrow_grant_index),
    .borrow_done        (borrow_done),
    .borrow_done_index  (borrow_done_index),
    .borrow_high_zero   (borrow_high_zero),
    .err_excess         (err_excess)
  );

  logic [BANKS-1:0]        bank_wr_en;
  logic [BANKS-1:0][5:0]   bank_wr_addr;
  logic [BANKS-1:0][63:0]  bank_wr_data;
  logic [BANKS-1:0][63:0]  bank_wr_mask;
  logic [BANKS-1:0]        bank_rd_en;
  logic [BANKS-1:0][5:0]   bank_rd_addr;
  logic [BANKS-1:0][63:0]  bank_rd_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    refcount_bank #(.BANK(bank)) u_bank (
      .clk            (clk),
      .rst_n          (func_rst_n),
      .init_valid     (init_valid),
      .init_slot      (init_slot),
      .init_count     (init_count),
      .borrow_request (borrow_request[bank]),
      .borrow_grant   (borrow_grant[bank]),
      .grant_index    (borrow_grant_index[bank]),
      .borrow_done    (borrow_done[bank]),
      .done_index     (borrow_done_index[bank]),
      .done_high_zero (borrow_high_zero[bank]),
      .rf_wr_en       (bank_wr_en[bank]),
      .rf_wr_addr     (bank_wr_addr[bank]),
      .rf_wr_data     (bank_wr_data[bank]),
      .rf_wr_mask     (bank_wr_mask[bank]),
      .rf_rd_en       (bank_rd_en[bank]),
      .rf_rd_addr     (bank_rd_addr[bank]),
      .rf_rd_data     (bank_rd_data[bank])
    );
  end

  // RELEASE SEQUENCER
  release_sequencer u_release (
    .clk            (clk),
    .rst_n          (func_rst_n),
    .done           (slot_done),
    .read_ptr       (read_ptr),
    .head_ptr       (head_ptr),
    .store_rd_req   (rel_rd_req),
    .store_rd_slot  (rel_rd_slot),
    .store_rd_grant (rel_rd_grant),
    .store_rd_data  (store_rdata),
    .release_clear  (release_clear),
    .release_slot   (release_slot),
    .release_valid  (core_release_valid),
    .release_ready  (core_release_ready),
    .release_data   (core_release_data)
  );

  // MEMORY BIST
  logic             bist_active;
  logic             bist_clear;
  logic             bist_write;
  logic             bist_read;
  logic [7:0]       bist_addr;
  logic             bist_data;
  logic [MACROS-1:0] macro_fail;

  mbist_controller u_bist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .running     (bist_running),
    .done        (bist_done),
    .pass        (bist_pass),
    .fail        (bist_fail),
    .hold        (bist_hold),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .macro_fail  (macro_fail)
  );

  // MEMORIES
  sram_descriptor u_store (
    .clk         (clk),
    .ce          (store_ce),
    .we          (store_we),
    .addr        (store_addr),
    .wdata       (store_wdata),
    .rdata       (store_rdata),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (macro_fail[FAIL_STORE])
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_buffer_ram
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_regfile u_ram (
        .clk         (clk),
        .wr_en       (buffer_wr_en[port]),
        .wr_addr     (buffer_wr_addr[port]),
        .wr_data     (buffer_wr_data[port][64*half +: 64]),
        .wr_mask     ({64{1'b1}}),
        .rd_en       (buffer_rd_en[port]),
        .rd_addr     (buffer_rd_addr[port]),
        .rd_data     (buffer_rd_data[port][64*half +: 64]),
        .bist_active (bist_active),
        .bist_clear  (bist_clear),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_fail   (macro_fail[FAIL_BUFFER + 2 * port + half])
      );
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_ram
    sram_regfile u_ram (
      .clk         (clk),
      .wr_en       (bank_wr_en[bank]),
      .wr_addr     (bank_wr_addr[bank]),
      .wr_data     (bank_wr_data[bank]),
      .wr_mask     (bank_wr_mask[bank]),
      .rd_en       (bank_rd_en[bank]),
      .rd_addr     (bank_rd_addr[bank]),
      .rd_data     (bank_rd_data[bank]),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fail   (macro_fail[FAIL_BANK + bank])
    );
  end

  // SCAN
  // The chains are stitched after placement; until then the outputs are low.
  assign scan_out = '0;

endmodule
