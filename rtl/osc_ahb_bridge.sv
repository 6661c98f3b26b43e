// AHB-Lite slave on the fabric clock, with the zone sum file and the request side of the core handshake.
module osc_ahb_bridge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,        // SEQ and NONSEQ alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // CORE HANDSHAKE
  output logic         req,
  output logic         req_seq,
  output logic [15:0]  req_addr,
  output logic         req_write,
  output logic [31:0]  req_wdata,
  input  logic         ack,
  input  logic         ack_seq,
  input  logic [31:0]  ack_rdata,
  input  logic         ack_err,

  // CORE STATE
  input  logic         core_rst_n_sync,
  input  logic         core_irq,

  // ZONE TRANSFER
  input  logic         zone_toggle,
  input  logic [255:0] zone_sums,
  input  logic [4:0]   zone_row
);

  logic         ack_sync;
  logic         ack_seq_sync;
  logic         core_running_sync;
  logic         irq_sync;
  logic         zone_toggle_sync;

  logic         address_phase;
  logic         word_access;
  logic         misc_hit;
  logic         zone_weight_hit;
  logic         inc_hit;
  logic         aging_hit;
  logic         core_hit;
  logic         fabric_hit;
  logic         take_core;
  logic         take_fabric;
  logic         take_error;
  logic         load_fabric_read;
  logic [31:0]  fabric_word;

  logic         hreadyout_q;
  logic         hresp_q;
  logic         hrdata_gclk;
  logic [31:0]  hrdata_q;
  logic         irq_q;
  logic         core_in_reset_q;

  logic         busy_q;
  logic         first_q;
  logic         req_q;
  logic         seq_q;
  logic         address_gclk;
  logic [12:2]  req_addr_q;
  logic         req_write_q;
  logic         wdata_gclk;
  logic [31:0]  req_wdata_q;

  logic         capture;
  logic         capture_gclk;
  logic         got_q;
  logic         ack_seq_q;
  logic         ack_err_q;
  logic         ack_match;
  logic         core_abort;
  logic         finish;
  logic         raise;

  logic         zone_seen_q;
  logic         zone_last_q;
  logic         zone_change;
  logic         zone_gclk;
  logic [31:0]  zone_sum_q [8];
  logic [4:0]   zone_row_q;
  logic [7:0]   zone_updates_q;

  // SYNCHRONIZERS
  osc_sync u_ack_sync (
    .clk(clk),
    .d  (ack),
    .q  (ack_sync)
  );

  osc_sync u_ack_seq_sync (
    .clk(clk),
    .d  (ack_seq),
    .q  (ack_seq_sync)
  );

  osc_sync u_core_reset_sync (
    .clk(clk),
    .d  (core_rst_n_sync),
    .q  (core_running_sync)
  );

  osc_sync u_irq_sync (
    .clk(clk),
    .d  (core_irq),
    .q  (irq_sync)
  );

  osc_sync u_zone_sync (
    .clk(clk),
    .d  (zone_toggle),
    .q  (zone_toggle_sync)
  );

  // ADDRESS DECODE
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  assign misc_hit = (ahb_haddr[15:6] == 10'h000) & (ahb_haddr[5:2] <= 4'd9);
  assign zone_weight_hit = (ahb_haddr[15:8] == 8'h01) & (ahb_haddr[7:2] < 6'd36);
  assign inc_hit = (ahb_haddr[15:9] == 7'h01);
  assign aging_hit = (ahb_haddr[15:12] == 4'h1);
  assign core_hit = misc_hit | zone_weight_hit | inc_hit | aging_hit;
  assign fabric_hit = (ahb_haddr[15:6] == 10'h080) & (ahb_haddr[5:2] <= 4'd9);

  // Core registers answer ERROR while the core is seen in reset.
  assign take_core = address_phase & word_access & core_hit & ~core_in_reset_q;
  assign take_fabric = address_phase & word_access & fabric_hit;
  assign take_error = address_phase & ~take_core & ~take_fabric;
  assign load_fabric_read = take_fabric & ~ahb_hwrite;

  // CORE STATE AND INTERRUPT
  // The core state follows its synchronizer through a fabric reset as well,
  // so the first access after a fabric reset alone is served. It reads 1
  // after power-up because the core reset is asserted then.
  always_ff @(posedge clk) begin
    core_in_reset_q <= ~core_running_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  // HANDSHAKE
  // The answer is taken only from a captured acknowledge that echoes the
  // current sequence bit. A new request rises only after the acknowledge of
  // the previous one has fallen.
  assign ack_match = got_q & (ack_seq_q == seq_q);
  assign core_abort = busy_q & ~ack_match & core_in_reset_q;
  assign finish = ack_match | core_abort;
  assign capture = busy_q & req_q & ack_sync & ~finish;
  assign raise = busy_q & ~req_q & ~ack_sync & ~finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      busy_q <= 1'b0;
      first_q <= 1'b0;
      req_q <= 1'b0;
      got_q <= 1'b0;
      // Start from the opposite of the last sequence bit the core took, so a
      // late acknowledge of an older request never matches.
      seq_q <= ~ack_seq_sync;
    end else begin
      first_q <= 1'b0;
      got_q <= capture;

      // second cycle of an ERROR, then back to OKAY
      if (hresp_q && !hreadyout_q) begin
        hreadyout_q <= 1'b1;
      end
      if (hresp_q && hreadyout_q) begin
        hresp_q <= 1'b0;
      end

      if (finish) begin
        busy_q <= 1'b0;
        req_q <= 1'b0;
        seq_q <= ~seq_q;
        if (core_abort || ack_err_q) begin
          hresp_q <= 1'b1;
        end else begin
          hreadyout_q <= 1'b1;
        end
      end else if (raise) begin
        req_q <= 1'b1;
      end

      if (take_error) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b1;
      end else if (take_fabric) begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end else if (take_core) begin
        hreadyout_q <= 1'b0;
        hresp_q <= 1'b0;
        busy_q <= 1'b1;
        first_q <= 1'b1;
      end
    end
  end

  // REQUEST ADDRESS AND DATA
  osc_clock_gate u_address_gate (
    .clk    (clk),
    .en     (take_core),
    .test_en(test_mode),
    .gclk   (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    req_addr_q <= ahb_haddr[12:2];
    req_write_q <= ahb_hwrite;
  end

  osc_clock_gate u_wdata_gate (
    .clk    (clk),
    .en     (first_q & req_write_q),
    .test_en(test_mode),
    .gclk   (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    req_wdata_q <= ahb_hwdata;
  end

  assign req = req_q;
  assign req_seq = seq_q;
  assign req_addr = {3'b000, req_addr_q, 2'b00};
  assign req_write = req_write_q;
  assign req_wdata = req_wdata_q;

  // ACKNOWLEDGE CAPTURE
  osc_clock_gate u_capture_gate (
    .clk    (clk),
    .en     (capture),
    .test_en(test_mode),
    .gclk   (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    ack_seq_q <= ack_seq;
    ack_err_q <= ack_err;
  end

  // READ DATA
  always_comb begin
    case (ahb_haddr[5:2])
      4'd8:    fabric_word = {16'd0, zone_updates_q, 3'd0, zone_row_q};
      4'd9:    fabric_word = {31'd0, core_in_reset_q};
      default: fabric_word = zone_sum_q[ahb_haddr[4:2]];
    endcase
  end

  osc_clock_gate u_hrdata_gate (
    .clk    (clk),
    .en     (capture | load_fabric_read),
    .test_en(test_mode),
    .gclk   (hrdata_gclk)
  );

  always_ff @(posedge hrdata_gclk) begin
    if (capture) begin
      hrdata_q <= ack_rdata;
    end else begin
      hrdata_q <= fabric_word;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign ahb_irq = irq_q;

  // ZONE SUM FILE
  // The seen copies follow the toggle through reset, so rows completed during
  // a fabric reset are dropped. A core reset returns the toggle to 0, which is
  // no new row: the change is taken one cycle after the core state's
  // synchronizer has settled, and never while the core is seen in reset.
  always_ff @(posedge clk) begin
    zone_seen_q <= zone_toggle_sync;
    zone_last_q <= zone_seen_q;
  end

  assign zone_change = (zone_seen_q ^ zone_last_q) & core_running_sync & ~core_in_reset_q;

  osc_clock_gate u_zone_gate (
    .clk    (clk),
    .en     (zone_change | ~rst_n),
    .test_en(test_mode),
    .gclk   (zone_gclk)
  );

  always_ff @(posedge zone_gclk) begin
    if (!rst_n) begin
      for (int zx = 0; zx < 8; zx++) begin
        zone_sum_q[zx] <= 32'd0;
      end
      zone_row_q <= 5'd0;
      zone_updates_q <= 8'd0;
    end else begin
      for (int zx = 0; zx < 8; zx++) begin
        zone_sum_q[zx] <= zone_sums[32*zx +: 32];
      end
      zone_row_q <= zone_row;
      zone_updates_q <= zone_updates_q + 8'd1;
    end
  end

endmodule
