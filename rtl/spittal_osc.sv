// Spittal-OSC slice: stress and uniformity compensation of 1,920 columns.
module spittal_osc #(
  parameter int INC_DEPTH = 8
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // PIXELS
  input  logic         pix_in_valid,
  input  logic [47:0]  pix_in_data,
  input  logic         pix_in_sol,
  input  logic         pix_in_sof,
  output logic         pix_out_valid,
  output logic [47:0]  pix_out_data,
  output logic         pix_out_sol,
  output logic         pix_out_sof,

  // MEMORY DMA
  input  logic         str_rd_valid,
  input  logic [127:0] str_rd_data,
  output logic         str_rd_ready,
  output logic         str_wr_valid,
  output logic [127:0] str_wr_data,
  input  logic         str_wr_ready,
  input  logic         node_rd_valid,
  input  logic [63:0]  node_rd_data,
  output logic         node_rd_ready,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   ahb_hburst,          // each beat stands alone
  input  logic [3:0]   ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // TEST
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,             // chains are stitched after placement
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  logic                      rst_n;
  logic                      fab_rst_n_sync;

  // configuration and events
  logic                      comp_en;
  logic                      dec_en;
  logic                      plane_en;
  logic                      upd_all;
  logic                      upd_once;
  logic                      upd_once_clear;
  logic [12:0]               frame_lines;
  logic [31:0]               luma_weights;
  logic                      dec_restart;
  logic [1151:0]             zone_weights;
  logic [4*INC_DEPTH*10-1:0] inc_value;
  logic [4*INC_DEPTH*11-1:0] inc_slope;
  logic                      ev_underflow;
  logic                      ev_wr_abort;
  logic                      ev_hdr_error;
  logic                      ev_node_late;
  logic                      ev_zone_row;
  logic [12:0]               dec_line_index;
  logic                      dec_hdr_parity;
  logic                      dec_stopped;
  logic [15:0]               frame_count;
  logic                      core_irq;

  // aging table access
  logic                      tbl_req;
  logic                      tbl_write;
  logic [1:0]                tbl_color;
  logic [7:0]                tbl_index;
  logic [31:0]               tbl_wdata;
  logic                      tbl_done;
  logic [31:0]               tbl_rdata;

  // bus handshake
  logic                      req;
  logic                      req_seq;
  logic [15:0]               req_addr;
  logic                      req_write;
  logic [31:0]               req_wdata;
  logic                      ack;
  logic                      ack_seq;
  logic [31:0]               ack_rdata;
  logic                      ack_err;

  // zone transfer
  logic                      zone_toggle;
  logic [255:0]              zone_sums;
  logic [4:0]                zone_row;

  // pixel pipeline
  logic                      s0_valid;
  logic                      s0_sol;
  logic                      s0_sof;
  logic [47:0]               s0_data;
  logic [10:0]               s0_x;
  logic [12:0]               s0_y;
  logic                      frame_update;
  logic                      frame_parity;
  logic [2:0]                zone_x;
  logic [4:0]                zone_y;
  logic                      fifo_valid;
  logic [63:0]               fifo_data;
  logic                      fifo_pop;
  logic [63:0]               lookup_stress;
  logic                      frame_start;
  logic                      in_valid;
  logic [63:0]               in_stress;
  logic [63:0]               aging_gain;
  logic [71:0]               plane_gain;
  logic [55:0]               plane_offset;

  // port handshakes before the reset gate
  logic                      rd_ready;
  logic                      wr_valid;
  logic                      node_ready;

  assign scan_out = 8'd0;

  // RESET SYNCHRONIZERS
  osc_reset_sync u_core_rst (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  osc_reset_sync u_fab_rst (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_n),
    .test_mode(test_mode),
    .rst_n_out(fab_rst_n_sync)
  );

  // MEMORY PORT RESET GATE
  // The registers behind these ports take their reset one edge after the
  // synchronized reset falls, so the reset itself holds the handshakes low
  // from that edge and no word is taken or given while the core is in reset.
  assign str_rd_ready = rd_ready && rst_n;
  assign str_wr_valid = wr_valid && rst_n;
  assign node_rd_ready = node_ready && rst_n;

  // PIXEL INPUT AND ZONE STATISTICS
  osc_pix_in u_pix_in (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_in_sol    (pix_in_sol),
    .pix_in_sof    (pix_in_sof),
    .upd_all       (upd_all),
    .upd_once      (upd_once),
    .upd_once_clear(upd_once_clear),
    .frame_count   (frame_count),
    .s0_valid      (s0_valid),
    .s0_sol        (s0_sol),
    .s0_sof        (s0_sof),
    .s0_data       (s0_data),
    .s0_x          (s0_x),
    .s0_y          (s0_y),
    .frame_update  (frame_update),
    .frame_parity  (frame_parity)
  );

  osc_zone_stats u_zone (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .luma_weights(luma_weights),
    .frame_lines (frame_lines),
    .s0_valid    (s0_valid),
    .s0_sol      (s0_sol),
    .s0_sof      (s0_sof),
    .s0_data     (s0_data),
    .s0_x        (s0_x),
    .s0_y        (s0_y),
    .zone_x      (zone_x),
    .zone_y      (zone_y),
    .zone_toggle (zone_toggle),
    .zone_sums   (zone_sums),
    .zone_row    (zone_row),
    .ev_zone_row (ev_zone_row)
  );

  // STRESS PATH
  osc_stress_dec u_dec (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .str_rd_valid(str_rd_valid),
    .str_rd_data (str_rd_data),
    .str_rd_ready(rd_ready),
    .dec_en      (dec_en),
    .frame_lines (frame_lines),
    .restart     (dec_restart),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_pop    (fifo_pop),
    .hdr_error   (ev_hdr_error),
    .stopped     (dec_stopped),
    .line_index  (dec_line_index),
    .hdr_parity  (dec_hdr_parity)
  );

  osc_stress_upd #(
    .INC_DEPTH(INC_DEPTH)
  ) u_upd (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .dec_en       (dec_en),
    .dec_restart  (dec_restart),
    .zone_weights (zone_weights),
    .inc_value    (inc_value),
    .inc_slope    (inc_slope),
    .s0_valid     (s0_valid),
    .s0_sof       (s0_sof),
    .s0_data      (s0_data),
    .zone_x       (zone_x),
    .zone_y       (zone_y),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_pop     (fifo_pop),
    .lookup_stress(lookup_stress),
    .ev_underflow (ev_underflow),
    .frame_start  (frame_start),
    .in_valid     (in_valid),
    .in_stress    (in_stress)
  );

  osc_stress_enc u_enc (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .frame_start (frame_start),
    .update_frame(frame_update),
    .frame_parity(frame_parity),
    .frame_lines (frame_lines),
    .in_valid    (in_valid),
    .in_stress   (in_stress),
    .str_wr_valid(wr_valid),
    .str_wr_data (str_wr_data),
    .str_wr_ready(str_wr_ready),
    .dec_stopped (dec_stopped),
    .abort       (ev_wr_abort)
  );

  // GAIN AND OFFSET
  osc_aging u_aging (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .s0_valid     (s0_valid),
    .lookup_stress(lookup_stress),
    .tbl_req      (tbl_req),
    .tbl_write    (tbl_write),
    .tbl_color    (tbl_color),
    .tbl_index    (tbl_index),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (tbl_done),
    .tbl_rdata    (tbl_rdata),
    .aging_gain   (aging_gain)
  );

  osc_planes u_planes (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .plane_en     (plane_en),
    .frame_lines  (frame_lines),
    .s0_valid     (s0_valid),
    .s0_sol       (s0_sol),
    .s0_x         (s0_x),
    .s0_y         (s0_y),
    .node_rd_valid(node_rd_valid),
    .node_rd_data (node_rd_data),
    .node_rd_ready(node_ready),
    .ev_node_late (ev_node_late),
    .plane_gain   (plane_gain),
    .plane_offset (plane_offset)
  );

  osc_apply u_apply (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .comp_en      (comp_en),
    .s0_valid     (s0_valid),
    .s0_sol       (s0_sol),
    .s0_sof       (s0_sof),
    .s0_data      (s0_data),
    .aging_gain   (aging_gain),
    .plane_gain   (plane_gain),
    .plane_offset (plane_offset),
    .pix_out_valid(pix_out_valid),
    .pix_out_sol  (pix_out_sol),
    .pix_out_sof  (pix_out_sof),
    .pix_out_data (pix_out_data)
  );

  // REGISTERS AND BUS
  osc_regs #(
    .INC_DEPTH(INC_DEPTH)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .req           (req),
    .req_seq       (req_seq),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_seq       (ack_seq),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .comp_en       (comp_en),
    .dec_en        (dec_en),
    .plane_en      (plane_en),
    .upd_all       (upd_all),
    .upd_once      (upd_once),
    .upd_once_clear(upd_once_clear),
    .frame_lines   (frame_lines),
    .luma_weights  (luma_weights),
    .dec_restart   (dec_restart),
    .zone_weights  (zone_weights),
    .inc_value     (inc_value),
    .inc_slope     (inc_slope),
    .ev_underflow  (ev_underflow),
    .ev_wr_abort   (ev_wr_abort),
    .ev_hdr_error  (ev_hdr_error),
    .ev_node_late  (ev_node_late),
    .ev_zone_row   (ev_zone_row),
    .dec_line_index(dec_line_index),
    .dec_hdr_parity(dec_hdr_parity),
    .dec_stopped   (dec_stopped),
    .frame_count   (frame_count),
    .core_irq      (core_irq),
    .tbl_req       (tbl_req),
    .tbl_write     (tbl_write),
    .tbl_color     (tbl_color),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_done      (tbl_done),
    .tbl_rdata     (tbl_rdata)
  );

  osc_ahb_bridge u_bridge (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n_sync),
    .test_mode      (test_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .req            (req),
    .req_seq        (req_seq),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_seq        (ack_seq),
    .ack_rdata      (ack_rdata),
    .ack_err        (ack_err),
    .core_rst_n_sync(rst_n),
    .core_irq       (core_irq),
    .zone_toggle    (zone_toggle),
    .zone_sums      (zone_sums),
    .zone_row       (zone_row)
  );

endmodule
