// Shift-mode flush of every scan chain, checked at the scan outputs and at each listed flop.
module scan_shift_tb;

  localparam int Chains = 8;
  localparam real ShiftPeriod = 10.0;  // 100 MHz on both clocks
  localparam int ExtraCycles = 256;    // cycles shifted beyond the longest chain
  localparam int Search = 64;          // lags either side of the listed length that are tried
  localparam int Snapshots = 16;       // last cycles at which every flop is read

  `include "scan_chains.svh"

  localparam int Cycles = MaxLength + ExtraCycles;

  // CLOCKS

  // Both clocks run in phase, so one count of rising edges serves every
  // chain. They start high, so the first edge is a falling one.
  logic core_clk = 1'b1;
  logic fab_clk = 1'b1;

  initial begin
    #(ShiftPeriod / 2.0);
    forever begin
      core_clk = ~core_clk;
      fab_clk = ~fab_clk;
      #(ShiftPeriod / 2.0);
    end
  end

  // DEVICE UNDER TEST

  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // Resets held inactive, functional inputs idle
  spittal_osc dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .fab_clk      (fab_clk),
    .fab_rst_n    (1'b1),
    .pix_in_valid (1'b0),
    .pix_in_data  (48'd0),
    .pix_in_sol   (1'b0),
    .pix_in_sof   (1'b0),
    .pix_out_valid(),
    .pix_out_data (),
    .pix_out_sol  (),
    .pix_out_sof  (),
    .str_rd_valid (1'b0),
    .str_rd_data  (128'd0),
    .str_rd_ready (),
    .str_wr_valid (),
    .str_wr_data  (),
    .str_wr_ready (1'b1),
    .node_rd_valid(1'b0),
    .node_rd_data (64'd0),
    .node_rd_ready(),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (16'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(),
    .ahb_hresp    (),
    .ahb_hrdata   (),
    .ahb_irq      (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN

  // One PRBS31 generator a chain, each from its own start
  logic [30:0] prbs [Chains];
  logic sent [Chains][Cycles+1];      // bit on scan_in ahead of rising edge n
  logic received [Chains][Cycles+1];  // scan_out just ahead of rising edge n
  int flop_errors [Chains];
  int first_flop_error [Chains];

  initial begin
    for (int chain = 0; chain < Chains; chain++) begin
      prbs[chain] = 31'(32'h1234567 * (chain + 1) + 32'h55);
      flop_errors[chain] = 0;
      first_flop_error[chain] = -1;
    end
  end

  function automatic logic next_bit(int chain);
    logic feedback = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], feedback};
    return feedback;
  endfunction

  // After rising edge n the flop at position p holds the bit sent ahead of
  // edge n - p, inverted once for each stage up to and including its own QN.
  task automatic check_flops(int edges);
    sample_flops();
    for (int chain = 0; chain < Chains; chain++) begin
      for (int position = 0; position < ListedLength[chain]; position++) begin
        logic expected = sent[chain][edges - position] ^ logic'(((position + 1) * StageInversion) % 2);
        if (flop_qn[chain][position] !== expected) begin
          flop_errors[chain]++;
          if (first_flop_error[chain] < 0) first_flop_error[chain] = position;
        end
      end
    end
  endtask

  // SHIFT

  // Inputs change and outputs are sampled at each falling edge, halfway
  // between rising edges, ahead of rising edge edge_count + 1.
  initial begin
    for (int edge_count = 0; edge_count < Cycles; edge_count++) begin
      @(negedge core_clk);
      if (edge_count >= Cycles - Snapshots) check_flops(edge_count);
      for (int chain = 0; chain < Chains; chain++) begin
        received[chain][edge_count + 1] = scan_out[chain];
        sent[chain][edge_count + 1] = next_bit(chain);
        scan_in[chain] = sent[chain][edge_count + 1];
      end
    end
    report();
    $finish;
  end

  // RESULTS

  // Whether scan_out ahead of edge n equals the bit sent ahead of edge n - lag,
  // inverted by the given parity, at every edge from lag + 1 on.
  function automatic int mismatches(int chain, int lag, logic parity);
    int count = 0;
    for (int n = lag + 1; n <= Cycles; n++) begin
      if (received[chain][n] !== (sent[chain][n - lag] ^ parity)) count++;
    end
    return count;
  endfunction

  task automatic report();
    int failed = 0;
    int flops = 0;
    $display("            length            inversion        errors");
    $display("chain   listed  measured    listed  measured   output    flops  result");
    for (int chain = 0; chain < Chains; chain++) begin
      int length = ListedLength[chain];
      logic parity = logic'((length * StageInversion) % 2);
      int errors = length > 0 ? mismatches(chain, length, parity) : Cycles;
      string measured = "none";
      string measured_inversion = "-";
      bit pass;

      // The lag and parity that the output really follows, near the listed length
      for (int lag = (length > Search ? length - Search : 1); lag <= length + Search; lag++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (measured == "none" && mismatches(chain, lag, logic'(inverted)) == 0) begin
            measured = $sformatf("%0d", lag);
            measured_inversion = $sformatf("%0d", inverted);
          end
        end
      end

      flops += length;
      pass = length > 0 && errors == 0 && flop_errors[chain] == 0;
      if (!pass) failed++;
      $display("%5d  %7d  %8s  %8d  %8s  %7d  %7d  %s", chain, length, measured, parity,
               measured_inversion, errors, flop_errors[chain], pass ? "pass" : "FAIL");
      if (length == 0) $display("chain %0d is not in the chain list", chain);
      if (first_flop_error[chain] >= 0) begin
        $display("chain %0d: first flop off its listed place at position %0d", chain, first_flop_error[chain]);
      end
    end
    $display("%0d cycles shifted, %0d flops read at each of the last %0d", Cycles, flops, Snapshots);
    if (failed == 0) begin
      $display("CHECK scan_shift PASS %0d 0", failed);
    end else begin
      $display("CHECK scan_shift FAIL %0d 0", failed);
      $error("%0d of %0d scan chains fail the shift", failed, Chains);
    end
  endtask

endmodule
