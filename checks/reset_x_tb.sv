// Four-state run from an unknown start: no control output may be X or Z once both resets have acted.
module reset_x_tb;

  localparam real CorePeriod = 0.94118;
  localparam real FabricPeriod = 4.0;
  localparam int ResetCycles = 64;     // core cycles with both resets low
  localparam int ActCycles = 24;       // core cycles allowed for the resets to act, six fabric cycles
  localparam int RunCycles = 400;      // core cycles after the release
  localparam int FabricLag = 7;        // core cycles from the core release to the fabric release

  // CLOCKS

  logic core_clk;
  logic fab_clk;

  initial begin
    core_clk = 1'b0;
    forever #(CorePeriod / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #1.37;
    forever #(FabricPeriod / 2.0) fab_clk = ~fab_clk;
  end

  // DEVICE UNDER TEST

  logic         core_rst_n;
  logic         fab_rst_n;
  logic         pix_out_valid;
  logic         pix_out_sol;
  logic         pix_out_sof;
  logic         str_rd_ready;
  logic         str_wr_valid;
  logic         node_rd_ready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  // Inputs idle: no pixels, no stream or node words, no bus transfer, no test
  spittal_osc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pix_in_valid (1'b0),
    .pix_in_data  (48'd0),
    .pix_in_sol   (1'b0),
    .pix_in_sof   (1'b0),
    .pix_out_valid(pix_out_valid),
    .pix_out_data (),
    .pix_out_sol  (pix_out_sol),
    .pix_out_sof  (pix_out_sof),
    .str_rd_valid (1'b0),
    .str_rd_data  (128'd0),
    .str_rd_ready (str_rd_ready),
    .str_wr_valid (str_wr_valid),
    .str_wr_data  (),
    .str_wr_ready (1'b1),
    .node_rd_valid(1'b0),
    .node_rd_data (64'd0),
    .node_rd_ready(node_rd_ready),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (16'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (),
    .ahb_irq      (ahb_irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     ()
  );

  // CONTROL OUTPUTS

  localparam int Outputs = 9;
  localparam string Names [Outputs] = '{
    "pix_out_valid", "pix_out_sol", "pix_out_sof", "str_rd_ready", "str_wr_valid",
    "node_rd_ready", "ahb_hreadyout", "ahb_hresp", "ahb_irq"
  };
  wire [Outputs-1:0] control = {
    ahb_irq, ahb_hresp, ahb_hreadyout, node_rd_ready, str_wr_valid,
    str_rd_ready, pix_out_sof, pix_out_sol, pix_out_valid
  };

  logic checking = 1'b0;
  int cycle = 0;
  int unknown_samples = 0;
  int samples = 0;
  int assert_cycle;
  int check_cycle;
  int release_cycle;
  int first_cycle [Outputs];

  initial begin
    foreach (first_cycle[i]) first_cycle[i] = -1;
  end

  // Outputs are sampled between core edges, where registered outputs are settled
  always @(negedge core_clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      samples++;
      for (int i = 0; i < Outputs; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          unknown_samples++;
          if (first_cycle[i] < 0) first_cycle[i] = cycle;
        end
      end
    end
  end

  // SEQUENCE

  initial begin
    core_rst_n = 1'bx;
    fab_rst_n = 1'bx;
    #3.0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    assert_cycle = cycle;

    repeat (ActCycles) @(negedge core_clk);
    checking = 1'b1;
    check_cycle = cycle;
    repeat (ResetCycles - ActCycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    repeat (FabricLag) @(negedge core_clk);
    fab_rst_n = 1'b1;
    repeat (RunCycles) @(negedge core_clk);

    for (int i = 0; i < Outputs; i++) begin
      if (first_cycle[i] >= 0) begin
        $display("%s unknown from cycle %0d (resets low at cycle %0d, checked from %0d, released at %0d)",
                 Names[i], first_cycle[i], assert_cycle, check_cycle, release_cycle);
      end
    end
    $display("%0d unknown of %0d samples of %0d control outputs", unknown_samples, samples, Outputs);
    if (samples > 0 && unknown_samples == 0) begin
      $display("CHECK reset_x PASS %0d 0", unknown_samples);
    end else begin
      $display("CHECK reset_x FAIL %0d 0", unknown_samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
