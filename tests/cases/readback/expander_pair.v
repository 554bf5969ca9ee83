// Two expander instances with a shared reset register and a daisy-chained TAP, for reading the hand-off views back.
module expander_pair (
  engine0_clk,
  engine1_clk,
  top_clk,
  reset_request,
  engine0_apb_clk,
  engine1_apb_clk,
  engine0_apb_rst_n,
  engine1_apb_rst_n,
  engine0_tap_tck,
  engine1_tap_tck,
  engine0_tap_trst_n,
  engine1_tap_trst_n,
  engine0_tap_tms,
  engine1_tap_tms,
  tap_tdi,
  tap_tdo,
  engine0_scan_en,
  engine1_scan_en,
  engine0_scan_mode,
  engine1_scan_mode,
  engine0_launch_data,
  engine0_launch_ready,
  engine0_launch_valid,
  engine0_release_data,
  engine0_release_ready,
  engine0_release_valid,
  engine0_dispatch0_data,
  engine0_dispatch0_ready,
  engine0_dispatch0_valid,
  engine0_retire0_count,
  engine0_retire0_slot,
  engine0_retire0_valid,
  engine0_dispatch1_data,
  engine0_dispatch1_ready,
  engine0_dispatch1_valid,
  engine0_retire1_count,
  engine0_retire1_slot,
  engine0_retire1_valid,
  engine0_dispatch2_data,
  engine0_dispatch2_ready,
  engine0_dispatch2_valid,
  engine0_retire2_count,
  engine0_retire2_slot,
  engine0_retire2_valid,
  engine0_dispatch3_data,
  engine0_dispatch3_ready,
  engine0_dispatch3_valid,
  engine0_retire3_count,
  engine0_retire3_slot,
  engine0_retire3_valid,
  engine0_apb_addr,
  engine0_apb_enable,
  engine0_apb_rdata,
  engine0_apb_ready,
  engine0_apb_sel,
  engine0_apb_slverr,
  engine0_apb_wdata,
  engine0_apb_write,
  engine0_scan_in,
  engine0_scan_out,
  engine1_launch_data,
  engine1_launch_ready,
  engine1_launch_valid,
  engine1_release_data,
  engine1_release_ready,
  engine1_release_valid,
  engine1_dispatch0_data,
  engine1_dispatch0_ready,
  engine1_dispatch0_valid,
  engine1_retire0_count,
  engine1_retire0_slot,
  engine1_retire0_valid,
  engine1_dispatch1_data,
  engine1_dispatch1_ready,
  engine1_dispatch1_valid,
  engine1_retire1_count,
  engine1_retire1_slot,
  engine1_retire1_valid,
  engine1_dispatch2_data,
  engine1_dispatch2_ready,
  engine1_dispatch2_valid,
  engine1_retire2_count,
  engine1_retire2_slot,
  engine1_retire2_valid,
  engine1_dispatch3_data,
  engine1_dispatch3_ready,
  engine1_dispatch3_valid,
  engine1_retire3_count,
  engine1_retire3_slot,
  engine1_retire3_valid,
  engine1_apb_addr,
  engine1_apb_enable,
  engine1_apb_rdata,
  engine1_apb_ready,
  engine1_apb_sel,
  engine1_apb_slverr,
  engine1_apb_wdata,
  engine1_apb_write,
  engine1_scan_in,
  engine1_scan_out
);

  // Each clock has a source port for each engine and one for the top's own
  // registers, and each reset, TAP control and scan control input a port for
  // each engine, so that every such pin has the driver and load of the
  // block's own port. Only the TAP's data is chained.
  input engine0_clk;
  input engine1_clk;
  input top_clk;
  input reset_request;
  input engine0_apb_clk;
  input engine1_apb_clk;
  input engine0_apb_rst_n;
  input engine1_apb_rst_n;
  input engine0_tap_tck;
  input engine1_tap_tck;
  input engine0_tap_trst_n;
  input engine1_tap_trst_n;
  input engine0_tap_tms;
  input engine1_tap_tms;
  input tap_tdi;
  output tap_tdo;
  input engine0_scan_en;
  input engine1_scan_en;
  input engine0_scan_mode;
  input engine1_scan_mode;

  input [127:0] engine0_launch_data;
  output engine0_launch_ready;
  input engine0_launch_valid;
  output [63:0] engine0_release_data;
  input engine0_release_ready;
  output engine0_release_valid;
  output [127:0] engine0_dispatch0_data;
  input engine0_dispatch0_ready;
  output engine0_dispatch0_valid;
  input [3:0] engine0_retire0_count;
  input [7:0] engine0_retire0_slot;
  input engine0_retire0_valid;
  output [127:0] engine0_dispatch1_data;
  input engine0_dispatch1_ready;
  output engine0_dispatch1_valid;
  input [3:0] engine0_retire1_count;
  input [7:0] engine0_retire1_slot;
  input engine0_retire1_valid;
  output [127:0] engine0_dispatch2_data;
  input engine0_dispatch2_ready;
  output engine0_dispatch2_valid;
  input [3:0] engine0_retire2_count;
  input [7:0] engine0_retire2_slot;
  input engine0_retire2_valid;
  output [127:0] engine0_dispatch3_data;
  input engine0_dispatch3_ready;
  output engine0_dispatch3_valid;
  input [3:0] engine0_retire3_count;
  input [7:0] engine0_retire3_slot;
  input engine0_retire3_valid;
  input [11:0] engine0_apb_addr;
  input engine0_apb_enable;
  output [31:0] engine0_apb_rdata;
  output engine0_apb_ready;
  input engine0_apb_sel;
  output engine0_apb_slverr;
  input [31:0] engine0_apb_wdata;
  input engine0_apb_write;
  input [23:0] engine0_scan_in;
  output [23:0] engine0_scan_out;

  input [127:0] engine1_launch_data;
  output engine1_launch_ready;
  input engine1_launch_valid;
  output [63:0] engine1_release_data;
  input engine1_release_ready;
  output engine1_release_valid;
  output [127:0] engine1_dispatch0_data;
  input engine1_dispatch0_ready;
  output engine1_dispatch0_valid;
  input [3:0] engine1_retire0_count;
  input [7:0] engine1_retire0_slot;
  input engine1_retire0_valid;
  output [127:0] engine1_dispatch1_data;
  input engine1_dispatch1_ready;
  output engine1_dispatch1_valid;
  input [3:0] engine1_retire1_count;
  input [7:0] engine1_retire1_slot;
  input engine1_retire1_valid;
  output [127:0] engine1_dispatch2_data;
  input engine1_dispatch2_ready;
  output engine1_dispatch2_valid;
  input [3:0] engine1_retire2_count;
  input [7:0] engine1_retire2_slot;
  input engine1_retire2_valid;
  output [127:0] engine1_dispatch3_data;
  input engine1_dispatch3_ready;
  output engine1_dispatch3_valid;
  input [3:0] engine1_retire3_count;
  input [7:0] engine1_retire3_slot;
  input engine1_retire3_valid;
  input [11:0] engine1_apb_addr;
  input engine1_apb_enable;
  output [31:0] engine1_apb_rdata;
  output engine1_apb_ready;
  input engine1_apb_sel;
  output engine1_apb_slverr;
  input [31:0] engine1_apb_wdata;
  input engine1_apb_write;
  input [23:0] engine1_scan_in;
  output [23:0] engine1_scan_out;

  wire tap_link;
  wire core_rst_n;
  wire engine0_rst_n;
  wire engine1_rst_n;
  wire ready_capture_n;

  // RESET REGISTER
  DFFHQNx1_ASAP7_75t_R u_reset (
    .CLK(top_clk),
    .D(reset_request),
    .QN(core_rst_n)
  );

  BUFx2_ASAP7_75t_R u_reset_buffer0 (
    .A(core_rst_n),
    .Y(engine0_rst_n)
  );

  BUFx2_ASAP7_75t_R u_reset_buffer1 (
    .A(core_rst_n),
    .Y(engine1_rst_n)
  );

  // NEIGHBOUR CAPTURE
  DFFHQNx1_ASAP7_75t_R u_ready_capture (
    .CLK(top_clk),
    .D(engine1_launch_ready),
    .QN(ready_capture_n)
  );

  expander u_engine0 (
    .clk(engine0_clk),
    .rst_n(engine0_rst_n),
    .apb_clk(engine0_apb_clk),
    .apb_rst_n(engine0_apb_rst_n),
    .tap_tck(engine0_tap_tck),
    .tap_trst_n(engine0_tap_trst_n),
    .tap_tms(engine0_tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_link),
    .scan_en(engine0_scan_en),
    .scan_mode(engine0_scan_mode),
    .launch_data(engine0_launch_data),
    .launch_ready(engine0_launch_ready),
    .launch_valid(engine0_launch_valid),
    .release_data(engine0_release_data),
    .release_ready(engine0_release_ready),
    .release_valid(engine0_release_valid),
    .dispatch0_data(engine0_dispatch0_data),
    .dispatch0_ready(engine0_dispatch0_ready),
    .dispatch0_valid(engine0_dispatch0_valid),
    .retire0_count(engine0_retire0_count),
    .retire0_slot(engine0_retire0_slot),
    .retire0_valid(engine0_retire0_valid),
    .dispatch1_data(engine0_dispatch1_data),
    .dispatch1_ready(engine0_dispatch1_ready),
    .dispatch1_valid(engine0_dispatch1_valid),
    .retire1_count(engine0_retire1_count),
    .retire1_slot(engine0_retire1_slot),
    .retire1_valid(engine0_retire1_valid),
    .dispatch2_data(engine0_dispatch2_data),
    .dispatch2_ready(engine0_dispatch2_ready),
    .dispatch2_valid(engine0_dispatch2_valid),
    .retire2_count(engine0_retire2_count),
    .retire2_slot(engine0_retire2_slot),
    .retire2_valid(engine0_retire2_valid),
    .dispatch3_data(engine0_dispatch3_data),
    .dispatch3_ready(engine0_dispatch3_ready),
    .dispatch3_valid(engine0_dispatch3_valid),
    .retire3_count(engine0_retire3_count),
    .retire3_slot(engine0_retire3_slot),
    .retire3_valid(engine0_retire3_valid),
    .apb_addr(engine0_apb_addr),
    .apb_enable(engine0_apb_enable),
    .apb_rdata(engine0_apb_rdata),
    .apb_ready(engine0_apb_ready),
    .apb_sel(engine0_apb_sel),
    .apb_slverr(engine0_apb_slverr),
    .apb_wdata(engine0_apb_wdata),
    .apb_write(engine0_apb_write),
    .scan_in(engine0_scan_in),
    .scan_out(engine0_scan_out)
  );

  expander u_engine1 (
    .clk(engine1_clk),
    .rst_n(engine1_rst_n),
    .apb_clk(engine1_apb_clk),
    .apb_rst_n(engine1_apb_rst_n),
    .tap_tck(engine1_tap_tck),
    .tap_trst_n(engine1_tap_trst_n),
    .tap_tms(engine1_tap_tms),
    .tap_tdi(tap_link),
    .tap_tdo(tap_tdo),
    .scan_en(engine1_scan_en),
    .scan_mode(engine1_scan_mode),
    .launch_data(engine1_launch_data),
    .launch_ready(engine1_launch_ready),
    .launch_valid(engine1_launch_valid),
    .release_data(engine1_release_data),
    .release_ready(engine1_release_ready),
    .release_valid(engine1_release_valid),
    .dispatch0_data(engine1_dispatch0_data),
    .dispatch0_ready(engine1_dispatch0_ready),
    .dispatch0_valid(engine1_dispatch0_valid),
    .retire0_count(engine1_retire0_count),
    .retire0_slot(engine1_retire0_slot),
    .retire0_valid(engine1_retire0_valid),
    .dispatch1_data(engine1_dispatch1_data),
    .dispatch1_ready(engine1_dispatch1_ready),
    .dispatch1_valid(engine1_dispatch1_valid),
    .retire1_count(engine1_retire1_count),
    .retire1_slot(engine1_retire1_slot),
    .retire1_valid(engine1_retire1_valid),
    .dispatch2_data(engine1_dispatch2_data),
    .dispatch2_ready(engine1_dispatch2_ready),
    .dispatch2_valid(engine1_dispatch2_valid),
    .retire2_count(engine1_retire2_count),
    .retire2_slot(engine1_retire2_slot),
    .retire2_valid(engine1_retire2_valid),
    .dispatch3_data(engine1_dispatch3_data),
    .dispatch3_ready(engine1_dispatch3_ready),
    .dispatch3_valid(engine1_dispatch3_valid),
    .retire3_count(engine1_retire3_count),
    .retire3_slot(engine1_retire3_slot),
    .retire3_valid(engine1_retire3_valid),
    .apb_addr(engine1_apb_addr),
    .apb_enable(engine1_apb_enable),
    .apb_rdata(engine1_apb_rdata),
    .apb_ready(engine1_apb_ready),
    .apb_sel(engine1_apb_sel),
    .apb_slverr(engine1_apb_slverr),
    .apb_wdata(engine1_apb_wdata),
    .apb_write(engine1_apb_write),
    .scan_in(engine1_scan_in),
    .scan_out(engine1_scan_out)
  );

endmodule
