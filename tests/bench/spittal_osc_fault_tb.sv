// Port fault testbench, derived from the drivers and watchers of spittal_osc_tb.
`timescale 1ns/1ps

module spittal_osc_fault_tb;

  import osc_ref_arith_pkg::*;
  import osc_ref_codec_pkg::*;
  import osc_ref_model_pkg::*;
  import osc_tb_patterns_pkg::*;

  localparam real FabricPeriod = 4.0;
  localparam int BlankCycles = 90;
  localparam int LinePeriod = LinePixels + BlankCycles;
  localparam int Okay = 0;
  localparam int Error = 1;
  localparam int Aborted = 2;
  localparam logic [1:0] Idle = 2'b00;
  localparam logic [1:0] NonSeq = 2'b10;
  localparam logic [2:0] Word = 3'b010;
  localparam logic [31:0] CtrlUpdate = 32'h0B;       // comp_en, dec_en, upd_all
  localparam logic [31:0] CtrlUpdatePlanes = 32'h0F;
  localparam logic [31:0] CtrlNoDecoder = 32'h09;    // comp_en, upd_all

  // CLOCKS AND RESETS

  real core_period;
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;

  initial begin
    core_period = 0.94118;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #1.37;
    forever begin
      #(FabricPeriod / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  // DEVICE UNDER TEST

  logic pix_in_valid;
  logic [47:0] pix_in_data;
  logic pix_in_sol;
  logic pix_in_sof;
  logic pix_out_valid;
  logic [47:0] pix_out_data;
  logic pix_out_sol;
  logic pix_out_sof;
  logic str_rd_valid;
  logic [127:0] str_rd_data;
  logic str_rd_ready;
  logic str_wr_valid;
  logic [127:0] str_wr_data;
  logic str_wr_ready;
  logic node_rd_valid;
  logic [63:0] node_rd_data;
  logic node_rd_ready;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  spittal_osc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .pix_in_valid (pix_in_valid),
    .pix_in_data  (pix_in_data),
    .pix_in_sol   (pix_in_sol),
    .pix_in_sof   (pix_in_sof),
    .pix_out_valid(pix_out_valid),
    .pix_out_data (pix_out_data),
    .pix_out_sol  (pix_out_sol),
    .pix_out_sof  (pix_out_sof),
    .str_rd_valid (str_rd_valid),
    .str_rd_data  (str_rd_data),
    .str_rd_ready (str_rd_ready),
    .str_wr_valid (str_wr_valid),
    .str_wr_data  (str_wr_data),
    .str_wr_ready (str_wr_ready),
    .node_rd_valid(node_rd_valid),
    .node_rd_data (node_rd_data),
    .node_rd_ready(node_rd_ready),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hburst   (ahb_hburst),
    .ahb_hprot    (ahb_hprot),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_irq      (ahb_irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // BENCH STATE

  osc_ref_model model;
  string test_name;
  int errors;
  int error_limit;
  string first_error;
  longint core_cycle;

  pixel_line_t frame_pixels[MaxLines];
  stress_line_t stress_image[MaxLines];
  int rows_per_frame;
  int read_parity;

  function automatic void fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = text;
    end
    $display("ERROR %0.3f ns cycle %0d [%s]: %s", $realtime, core_cycle, test_name, text);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL %0d errors, the first: %s", errors, first_error);
      $finish;
    end
  endfunction

  // Outputs are sampled at the falling edge, so that each rising edge sees what the design drove at the last one
  logic out_valid;
  logic [47:0] out_data;
  logic out_sol;
  logic out_sof;
  logic rd_ready;
  logic nd_ready;
  logic wr_valid;
  logic [127:0] wr_data;
  logic irq_seen;
  logic hreadyout_seen;
  logic hresp_seen;
  logic [31:0] hrdata_seen;

  always @(negedge core_clk) begin
    out_valid = pix_out_valid;
    out_data = pix_out_data;
    out_sol = pix_out_sol;
    out_sof = pix_out_sof;
    rd_ready = str_rd_ready;
    nd_ready = node_rd_ready;
    wr_valid = str_wr_valid;
    wr_data = str_wr_data;
    irq_seen = ahb_irq;
  end

  always @(negedge fab_clk) begin
    hreadyout_seen = ahb_hreadyout;
    hresp_seen = ahb_hresp;
    hrdata_seen = ahb_hrdata;
  end

  // RESET TRACKING
  // E1, E2 and E3 are the first three core edges after core_rst_n falls. The internal reset is asserted at E2,
  // and the logic is held from E3 to the second edge after the port rises.

  int core_reset_edges;      // core edges since core_rst_n fell, while it is low
  int core_release_edges;    // core edges since core_rst_n rose
  int fab_reset_edges;
  int fab_release_edges;
  logic core_started;
  logic core_held;           // the core logic is held in reset at this edge
  logic core_held_before;
  logic fab_held;
  logic fab_held_before;
  logic pixels_blocked;
  string live_transfers[3];  // ports with a transfer at E1, E2 and E3

  function automatic logic held_now(input logic port, input int reset_edges, input int release_edges,
                                    input logic held);
    if (port !== 1'b1) begin
      return held || reset_edges >= 3;
    end
    return release_edges <= 2;
  endfunction

  function automatic logic outputs_reset();
    return core_held_before && (core_rst_n === 1'b1 || core_reset_edges >= 4);
  endfunction

  function automatic logic outputs_unknown();
    return core_held_before && !outputs_reset();
  endfunction

  function automatic string core_edge_name();
    if (core_rst_n !== 1'b1) begin
      return $sformatf("E%0d", core_reset_edges);
    end
    return $sformatf("edge %0d after core_rst_n rose", core_release_edges);
  endfunction

  // No handshake may complete from E3 until the core leaves reset
  function automatic void note_transfer(input string port);
    if (core_held) begin
      fail($sformatf("%s transfer at %s, with the core in reset", port, core_edge_name()));
    end
    if (core_rst_n !== 1'b1 && core_reset_edges >= 1 && core_reset_edges <= 3) begin
      live_transfers[core_reset_edges - 1] = {live_transfers[core_reset_edges - 1], " ", port};
    end
  endfunction

  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      fab_reset_edges++;
      fab_release_edges = 0;
    end else begin
      fab_reset_edges = 0;
      fab_release_edges++;
    end
    fab_held_before = fab_held;
    fab_held = held_now(fab_rst_n, fab_reset_edges, fab_release_edges, fab_held);
    if (fab_held && !fab_held_before) begin
      model.reset_fabric();
    end
    model.fabric_held = fab_held;
  end

  // PIXEL SOURCE

  int src_line;
  int src_x;
  longint line_end_cycle;    // edge that takes the last pixel of the line driven last

  task automatic drive_line(input int line, input int period, input logic first);
    int x;
    int cycle;
    x = 0;
    cycle = 0;
    while ((cycle < period || x < LinePixels) && !pixels_blocked) begin
      @(negedge core_clk);
      if (pixels_blocked) begin
        pix_in_valid = 1'b0;
        pix_in_sol = 1'b0;
        pix_in_sof = 1'b0;
        break;
      end
      if (x < LinePixels) begin
        pix_in_valid = 1'b1;
        pix_in_data = frame_pixels[line % MaxLines][x];
        pix_in_sol = (x == 0);
        pix_in_sof = (x == 0) && first;
        src_line = line;
        src_x = x;
        if (x == LinePixels - 1) begin
          line_entered(line);
        end
        x++;
      end else begin
        pix_in_valid = 1'b0;
        pix_in_sol = 1'b0;
        pix_in_sof = 1'b0;
        pix_in_data = '0;
      end
      cycle++;
    end
  endtask

  // Idle cycles before pixel x of a gapped line, 0 to gap_span - 1 (+gap_span, 4 unless given)
  int gap_span;

  function automatic int pixel_gap(input int seed, input int line, input int x);
    return int'(patterns::mix(seed, line, x, 11) % 32'(gap_span));
  endfunction

  // A line whose pixels each follow pixel_gap idle cycles, then the line blanking. A pixel with an idle
  // cycle before it and at least two after it passes the pipeline with no pixel one or two stages behind it.
  task automatic drive_gapped_line(input int line, input logic first, input int seed, inout int isolated);
    for (int x = 0; x < LinePixels && !pixels_blocked; x++) begin
      int after;
      after = (x == LinePixels - 1) ? BlankCycles : pixel_gap(seed, line, x + 1);
      if ((x == 0 || pixel_gap(seed, line, x) >= 1) && after >= 2) begin
        isolated++;
      end
      if (x > 0) begin
        repeat (pixel_gap(seed, line, x)) begin
          @(negedge core_clk);
          pix_in_valid = 1'b0;
          pix_in_sol = 1'b0;
          pix_in_sof = 1'b0;
          pix_in_data = '0;
        end
      end
      @(negedge core_clk);
      pix_in_valid = 1'b1;
      pix_in_data = frame_pixels[line % MaxLines][x];
      pix_in_sol = (x == 0);
      pix_in_sof = (x == 0) && first;
      src_line = line;
      src_x = x;
      if (x == LinePixels - 1) begin
        line_entered(line);
      end
    end
    repeat (BlankCycles) begin
      @(negedge core_clk);
      pix_in_valid = 1'b0;
      pix_in_sol = 1'b0;
      pix_in_sof = 1'b0;
      pix_in_data = '0;
    end
  endtask

  task automatic end_video();
    @(negedge core_clk);
    pix_in_valid = 1'b0;
    pix_in_sol = 1'b0;
    pix_in_sof = 1'b0;
  endtask

  task automatic wait_pixel(input int line, input int x);
    while (!(src_line == line && src_x >= x) && !(src_line > line)) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // PIXEL SCOREBOARD

  pixel_t pipe[Latency];
  logic allow_underflow;
  logic [47:0] held_data;
  logic held_known;
  logic line_starving;
  int starved_pixels;
  int starved_in_line[MaxLines];
  int pixels_checked;
  int line_words[$];         // words the model expects for each line of the current frame

  function automatic pixel_t empty_pixel();
    pixel_t pixel;
    pixel.valid = 1'b0;
    pixel.sol = 1'b0;
    pixel.sof = 1'b0;
    pixel.x = 0;
    pixel.y = 0;
    pixel.data = '0;
    pixel.normal = '0;
    pixel.starved = '0;
    pixel.forced = 1'b0;
    pixel.update = 1'b0;
    for (int c = 0; c < 4; c++) begin
      pixel.old_stress[c] = '0;
      pixel.new_stress[c] = '0;
    end
    return pixel;
  endfunction

  function automatic void clear_pipe();
    for (int i = 0; i < Latency; i++) begin
      pipe[i] = empty_pixel();
    end
    held_known = 1'b0;
    line_starving = 1'b0;
  endfunction

  function automatic void check_pixel_outputs();
    pixel_t expected;
    logic starved;
    int queued;
    expected = pipe[Latency-1];
    if (out_valid !== expected.valid) begin
      fail($sformatf("pix_out_valid %b, expected %b (pixel %0d of line %0d)", out_valid, expected.valid,
                     expected.x, expected.y));
    end
    if (out_sol !== expected.sol || out_sof !== expected.sof) begin
      fail($sformatf("pix_out_sol/sof %b%b, expected %b%b", out_sol, out_sof, expected.sol, expected.sof));
    end
    if (!expected.valid) begin
      if (held_known && out_data !== held_data) begin
        fail($sformatf("pix_out_data moved to %h while valid was low (held %h)", out_data, held_data));
      end
      return;
    end

    // Once a pixel of a line underflows, every later pixel of that line does
    if (expected.sol) begin
      line_starving = 1'b0;
    end
    starved = 1'b0;
    if (expected.forced || line_starving) begin
      starved = 1'b1;
    end else if (out_data !== expected.normal && allow_underflow && out_data === expected.starved) begin
      starved = 1'b1;
      line_starving = 1'b1;
      $display("underflow seen from pixel %0d of line %0d at cycle %0d", expected.x, expected.y, core_cycle);
    end
    if (starved) begin
      starved_pixels++;
      if (expected.y < MaxLines) begin
        starved_in_line[expected.y]++;
      end
    end
    if (out_data !== (starved ? expected.starved : expected.normal)) begin
      fail($sformatf("pix_out_data %h, expected %h%s (pixel %0d of line %0d, input %h)",
                     out_data, starved ? expected.starved : expected.normal, starved ? " after underflow" : "",
                     expected.x, expected.y, expected.data));
    end
    held_data = out_data;
    held_known = 1'b1;
    queued = model.write_expected.size();
    model.retire(expected, starved);
    if (model.write_expected.size() > queued) begin
      line_words.push_back(model.write_expected.size() - queued);
    end
    pixels_checked++;
  endfunction

  // A pixel sampled at edge n leaves the output register at edge n + 11 and is sampled outside at n + 12.
  // Pixels that enter in the two live edges after the port falls are lost at the first held edge.
  function automatic void watch_pixels();
    pixel_t entered;
    if (outputs_reset()) begin
      if (out_valid !== 1'b0 || rd_ready !== 1'b0 || nd_ready !== 1'b0 || wr_valid !== 1'b0) begin
        fail($sformatf("core in reset: pix_out_valid %b str_rd_ready %b node_rd_ready %b str_wr_valid %b",
                       out_valid, rd_ready, nd_ready, wr_valid));
      end
    end
    if (core_held) begin
      if (!core_held_before) begin
        check_pixel_outputs();
      end
      entered = empty_pixel();
    end else begin
      check_pixel_outputs();
      entered = model.step(pix_in_valid, pix_in_sol, pix_in_sof, pix_in_data);
      if (model.faults != 0) begin
        fail($sformatf("model: %s", model.last_fault));
        model.faults = 0;
      end
    end
    for (int i = Latency - 1; i > 0; i--) begin
      pipe[i] = pipe[i-1];
    end
    pipe[0] = entered;
  endfunction

  // STRESS READ DMA
  // Each word carries the number of its line in the order queued. A line's words are offered from the
  // cycle given for that line, so the DMA can follow the video line by line.

  word_t rd_queue[$];
  int rd_line[$];
  longint rd_release[int];
  int rd_lines_queued;
  int rd_frame_first;        // number of line 0 of the frame queued last
  logic rd_paced;            // each line's words wait until the line before has entered
  int rd_late_line;          // line of the paced frame whose words come late, -1 for none
  int rd_late_cycles;
  logic rd_offer;
  int rd_sent;
  logic rd_stop;             // a DMA restart drops the word on offer
  logic rd_junk;             // offer a word that no frame holds, while the core is in reset
  logic rd_junk_offered;

  function automatic void watch_read_port();
    if (str_rd_valid && rd_ready === 1'b1) begin
      note_transfer("str_rd");
      if (rd_junk_offered) begin
        return;
      end
      if (!rd_offer || rd_queue.size() == 0) begin
        fail("str_rd transfer with no word offered");
      end else begin
        void'(rd_queue.pop_front());
        void'(rd_line.pop_front());
        rd_sent++;
        rd_offer = 1'b0;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    rd_junk_offered = rd_junk;
    if (rd_stop || rd_junk) begin
      str_rd_valid = rd_junk;
      str_rd_data = {4{32'hD15C_A4D0}};
      rd_offer = 1'b0;
    end else if (!rd_offer) begin
      if (rd_queue.size() > 0 && rd_release.exists(rd_line[0]) && core_cycle >= rd_release[rd_line[0]]) begin
        str_rd_valid = 1'b1;
        str_rd_data = rd_queue[0];
        rd_offer = 1'b1;
      end else begin
        str_rd_valid = 1'b0;
      end
    end
  end

  // NODE DMA

  logic [63:0] node_queue[$];
  logic node_offer;
  int node_taken;            // words taken since the DMA last started at row 0
  int node_sent;
  int node_spacing;          // cycles from one word taken to the next offered
  longint node_next_cycle;
  logic node_stop;           // a DMA restart drops the word on offer
  int node_rows_queued;
  int node_frames;           // frames of rows used since the DMA last started at row 0
  int nodes_ahead;           // frames of node rows offered beyond the current one
  logic planes_off;          // CTRL.plane_en is 0, so the loader takes nothing
  logic planes_flagged;

  function automatic void watch_node_port();
    if (!planes_off) begin
      planes_flagged = 1'b0;
    end else if (nd_ready === 1'b1 && !outputs_unknown() && !planes_flagged) begin
      fail("node_rd_ready high while CTRL.plane_en is 0");
      planes_flagged = 1'b1;
    end
    if (node_rd_valid && nd_ready === 1'b1) begin
      note_transfer("node_rd");
      if (!node_offer || node_queue.size() == 0) begin
        fail("node_rd transfer with no node offered");
      end else begin
        void'(node_queue.pop_front());
        node_taken++;
        node_sent++;
        node_offer = 1'b0;
        node_next_cycle = core_cycle + node_spacing;
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (node_stop) begin
      node_rd_valid = 1'b0;
      node_offer = 1'b0;
    end else if (!node_offer) begin
      if (node_queue.size() > 0 && core_cycle >= node_next_cycle) begin
        node_rd_valid = 1'b1;
        node_rd_data = node_queue[0];
        node_offer = 1'b1;
      end else begin
        node_rd_valid = 1'b0;
      end
    end
  end

  // STRESS WRITE SINK
  // The credit rises by 7 in each cycle with str_wr_ready low and falls by 2, not below 0, in each cycle with
  // it high, and may never pass 448. Every pattern below keeps it.

  localparam int SinkFree = 0;       // ready in every cycle
  localparam int SinkCycle = 1;      // 64 low whenever the credit is back at 0 from a set cycle on
  localparam int SinkBlank = 2;      // 64 low from a set cycle after each line's last pixel
  localparam int SinkRandom = 3;     // runs of random length, low only while the credit allows
  localparam int CreditLow = 7;
  localparam int CreditHigh = 2;
  localparam int CreditLimit = 448;
  localparam int StallCycles = CreditLimit / CreditLow;
  localparam int TallLines = 16;

  word_t wr_received[$];
  int wr_words;              // words taken in the current frame
  int wr_matched;
  int wr_compared;           // words of the current frame compared with the model
  int wr_wrong;
  int wr_first_wrong;
  logic wr_closed;           // STATUS.wr_abort reached ahb_irq, so only the word then on offer may still go
  logic wr_last_allowed;
  logic abort_watch;         // IRQ_EN holds wr_abort alone, so ahb_irq marks the abandonment
  logic wr_prev_valid;
  logic wr_prev_taken;
  logic [127:0] wr_prev_data;
  int sink_mode;
  int stall_left;
  longint stall_start;
  int blank_offset;
  longint cycle_from;
  int random_seed;
  int random_runs;
  int run_left;
  logic run_low;
  int credit;
  int credit_max;
  logic credit_flagged;

  function automatic void watch_write_port();
    logic taken;
    taken = wr_valid === 1'b1 && str_wr_ready === 1'b1;
    // The reset may drop a word on offer from E3
    if (!core_held && !core_held_before && wr_prev_valid && !wr_prev_taken &&
        (wr_valid !== 1'b1 || wr_data !== wr_prev_data)) begin
      fail("str_wr_valid or str_wr_data changed before the word was taken");
    end

    // The interrupt comes a few fabric cycles after the abandonment, so the word then on offer may be the
    // one that was offered before it
    if (abort_watch && irq_seen === 1'b1 && !wr_closed) begin
      wr_closed = 1'b1;
      wr_last_allowed = wr_valid === 1'b1;
    end

    if (taken) begin
      note_transfer("str_wr");
      if (wr_closed) begin
        if (wr_last_allowed) begin
          wr_last_allowed = 1'b0;
        end else begin
          fail($sformatf("str_wr word %0d taken after the write stream was abandoned", wr_words));
        end
      end
      wr_received.push_back(wr_data);
      wr_words++;
    end
    wr_prev_valid = wr_valid === 1'b1;
    wr_prev_taken = taken;
    wr_prev_data = wr_data;

    if (str_wr_ready === 1'b1) begin
      credit = (credit > CreditHigh) ? credit - CreditHigh : 0;
    end else begin
      credit += CreditLow;
    end
    if (credit > credit_max) begin
      credit_max = credit;
    end
    if (credit > CreditLimit && !credit_flagged) begin
      fail($sformatf("stimulus: the write credit reached %0d", credit));
      credit_flagged = 1'b1;
    end

    // Wrong words are counted here and reported once for the frame
    while (wr_received.size() > 0 && model.write_expected.size() > 0) begin
      word_t seen;
      word_t expected;
      seen = wr_received.pop_front();
      expected = model.write_expected.pop_front();
      if (seen !== expected) begin
        if (wr_wrong == 0) begin
          wr_first_wrong = wr_compared;
          $display("str_wr %s is %h, expected %h", word_place(wr_compared), seen, expected);
        end
        wr_wrong++;
      end else begin
        wr_matched++;
      end
      wr_compared++;
    end
  endfunction

  // Ready for the next edge, from the credit after this one
  function automatic logic sink_ready();
    case (sink_mode)
      SinkCycle: begin
        if (stall_left == 0 && credit == 0 && core_cycle + 1 >= cycle_from) begin
          stall_left = StallCycles;
        end
      end
      SinkBlank: begin
        if (stall_left == 0 && stall_start >= 0 && core_cycle + 1 >= stall_start) begin
          stall_left = StallCycles;
          stall_start = -1;
        end
      end
      SinkRandom: begin
        if (run_left == 0) begin
          logic [31:0] draw;
          draw = patterns::mix(random_seed, random_runs, 41, 7);
          random_runs++;
          run_low = !run_low;
          run_left = run_low ? 1 + int'(draw % 64) : 1 + int'((draw >> 8) % 240);
        end
        run_left--;
        if (run_low && credit + CreditLow <= CreditLimit) begin
          return 1'b0;
        end
        if (run_low) begin
          run_left = 0;
        end
        return 1'b1;
      end
      default: ;
    endcase
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(negedge core_clk) begin
    str_wr_ready = sink_ready();
  end

  function automatic void set_sink(input int mode);
    sink_mode = mode;
    stall_left = 0;
    stall_start = -1;
    cycle_from = 0;
    run_left = 0;
    run_low = 1'b0;
    random_runs = 0;
  endfunction

  // The line's last pixel is taken at the next edge. It releases the next line's read words and places
  // the stall of a blank-aligned sink.
  function automatic void line_entered(input int line);
    int next;
    line_end_cycle = core_cycle + 1;
    next = rd_frame_first + line + 1;
    if (rd_paced && line + 1 < int'(model.frame_lines[12:0]) && !rd_release.exists(next)) begin
      rd_release[next] = line_end_cycle + ((line + 1 == rd_late_line) ? rd_late_cycles : 0);
    end
    if (sink_mode == SinkBlank) begin
      stall_start = line_end_cycle + blank_offset;
    end
  endfunction

  // The stream of a new frame, with ahb_irq watched for its abandonment
  function automatic void open_frame();
    wr_received.delete();
    line_words.delete();
    wr_words = 0;
    wr_compared = 0;
    wr_wrong = 0;
    wr_first_wrong = -1;
    wr_closed = 1'b0;
    wr_last_allowed = 1'b0;
    abort_watch = 1'b1;
    starved_pixels = 0;
    foreach (starved_in_line[y]) begin
      starved_in_line[y] = 0;
    end
  endfunction

  function automatic string word_place(input int index);
    int start;
    start = 0;
    foreach (line_words[y]) begin
      if (index < start + line_words[y]) begin
        return $sformatf("word %0d of line %0d", index - start, y);
      end
      start += line_words[y];
    end
    return $sformatf("word %0d of the frame", index);
  endfunction

  function automatic string sent_place(input int sent);
    int start;
    start = 0;
    foreach (line_words[y]) begin
      if (sent < start + line_words[y]) begin
        return $sformatf("%0d of line %0d's %0d words", sent - start, y, line_words[y]);
      end
      start += line_words[y];
    end
    return $sformatf("all %0d words", start);
  endfunction

  // CORE EDGE
  // Every core-side monitor runs from this process, in a fixed order against the reset state

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end
    core_held_before = core_held;
    core_held = held_now(core_rst_n, core_reset_edges, core_release_edges, core_held);

    // Flops start in any state at power-up, so handshakes before the first reset takes effect are not transfers
    if (core_rst_n !== 1'b1 && core_reset_edges >= 4) begin
      core_started = 1'b1;
    end
    if (core_started) begin
      watch_read_port();
      watch_node_port();
      watch_write_port();
      watch_pixels();
    end
    if (core_held && !core_held_before) begin
      model.reset_core();
      clear_pipe();
      wr_received.delete();
      planes_off = 1'b1;
    end
  end

  // AHB-LITE MASTER

  task automatic ahb_address_phase(input logic write, input logic [15:0] address, input logic [2:0] size,
                                   output logic taken);
    ahb_hsel = 1'b1;
    ahb_htrans = NonSeq;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    taken = 1'b0;
    for (int i = 0; i < 64; i++) begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        break;
      end
      if (hreadyout_seen) begin
        taken = 1'b1;
        break;
      end
    end
  endtask

  task automatic ahb_data_phase(input logic write, input logic [31:0] wdata, output logic [31:0] rdata,
                                output int response);
    int waits;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = Idle;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    response = Aborted;
    rdata = '0;
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        return;
      end
      if (hreadyout_seen === 1'b1) begin
        break;
      end
      waits++;
      if (waits > 2000) begin
        fail("AHB transfer never ended");
        return;
      end
    end
    rdata = hrdata_seen;
    response = (hresp_seen === 1'b1) ? Error : Okay;
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output int response);
    logic taken;
    @(negedge fab_clk);
    while (fab_rst_n !== 1'b1 || fab_release_edges < 2) begin
      @(negedge fab_clk);
    end
    ahb_address_phase(write, address, size, taken);
    if (!taken) begin
      @(negedge fab_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = Idle;
      response = Aborted;
      rdata = '0;
      return;
    end
    ahb_data_phase(write, wdata, rdata, response);
  endtask

  function automatic string response_name(input int response);
    case (response)
      Okay: return "OKAY";
      Error: return "ERROR";
      default: return "aborted";
    endcase
  endfunction

  // BUS REQUESTS

  localparam int BusRead = 0;        // read compared with the model
  localparam int BusWrite = 1;       // write applied to the model
  localparam int BusRaw = 2;         // nothing is checked

  typedef struct {
    int kind;
    logic write;
    logic [15:0] address;
    logic [31:0] data;
  } bus_request_t;

  bus_request_t bus_requests[$];
  int bus_issued;
  int bus_served;
  logic [31:0] bus_rdata;
  int bus_response;

  task automatic bus(input int kind, input logic write, input logic [15:0] address, input logic [31:0] data);
    bus_request_t request;
    int ticket;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = data;
    bus_requests.push_back(request);
    bus_issued++;
    ticket = bus_issued;
    while (bus_served < ticket) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic reg_check(input logic [15:0] address);
    bus(BusRead, 1'b0, address, 32'h0);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    bus(BusWrite, 1'b1, address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bus(BusRaw, 1'b0, address, 32'h0);
    if (bus_response != Okay) begin
      fail($sformatf("read of 0x%04h ended %s", address, response_name(bus_response)));
    end
    data = bus_rdata;
  endtask

  function automatic void judge(input bus_request_t request, input logic [31:0] rdata, input int response);
    logic [31:0] expected;
    logic accepted;
    case (request.kind)
      BusRead: begin
        accepted = model.read_register(request.address, expected);
        if (response != (accepted ? Okay : Error)) begin
          fail($sformatf("read of 0x%04h ended %s, expected %s", request.address, response_name(response),
                         accepted ? "OKAY" : "ERROR"));
        end else if (accepted && rdata !== expected) begin
          fail($sformatf("read of 0x%04h gave %h, expected %h", request.address, rdata, expected));
        end
      end
      BusWrite: begin
        if (response == Okay) begin
          accepted = model.write_register(request.address, request.data);
        end else begin
          accepted = model.known_address(request.address);
        end
        if (response != (accepted ? Okay : Error)) begin
          fail($sformatf("write of %h to 0x%04h ended %s, expected %s", request.data, request.address,
                         response_name(response), accepted ? "OKAY" : "ERROR"));
        end
      end
      default: ;
    endcase
    if (model.faults != 0) begin
      fail($sformatf("model: %s", model.last_fault));
      model.faults = 0;
    end
  endfunction

  initial begin : bus_master
    bus_request_t request;
    logic [31:0] rdata;
    int response;
    logic control;
    logic was_off;
    bus_issued = 0;
    bus_served = 0;
    forever begin
      @(posedge fab_clk);
      if (bus_requests.size() > 0) begin
        request = bus_requests.pop_front();
        // The loader may start at any cycle of a write that sets plane_en
        control = request.write && request.address == RegCtrl;
        was_off = planes_off;
        if (control && request.data[CtrlPlaneEn]) begin
          planes_off = 1'b0;
        end
        ahb_transfer(request.write, request.address, request.data, Word, rdata, response);
        if (control && response == Okay) begin
          planes_off = !request.data[CtrlPlaneEn];
        end else if (control && was_off) begin
          planes_off = 1'b1;
        end
        bus_rdata = rdata;
        bus_response = response;
        judge(request, rdata, response);
        bus_served++;
      end
    end
  end

  task automatic wait_bridge();
    for (int i = 0; i < 100; i++) begin
      bus(BusRaw, 1'b0, RegBridgeStatus, 32'h0);
      if (bus_response == Okay && bus_rdata[0] == 1'b0) begin
        return;
      end
    end
    fail("BRIDGE_STATUS never showed the core out of reset");
  endtask

  // SET-UP

  function automatic void clear_read_dma();
    rd_queue.delete();
    rd_line.delete();
    rd_release.delete();
  endfunction

  task automatic reset_all();
    rd_offer = 1'b0;
    str_rd_valid = 1'b0;
    node_offer = 1'b0;
    node_rd_valid = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    model.reset_core();
    model.reset_fabric();
    clear_pipe();
    clear_read_dma();
    node_queue.delete();
    wr_received.delete();
    #40;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    #3.1;
    fab_rst_n = 1'b1;
    wait_core(8);
    node_frames = 0;
    node_rows_queued = 0;
    pixels_blocked = 1'b0;
  endtask

  task automatic ensure_aging(input int color, input int index, input logic [31:0] entry);
    if (!model.aging_known[color][index]) begin
      reg_write(aging_address(color, index), entry);
    end
  endtask

  // Entry 0 serves the pixels that underflow
  task automatic write_aging_for(input int lines);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < LinePixels; x++) begin
        for (int c = 0; c < 4; c++) begin
          int index;
          index = int'(stress_image[y][x][c][15:8]);
          ensure_aging(c, index, patterns::aging_entry(c, index));
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      ensure_aging(c, 0, patterns::aging_entry(c, 0));
    end
  endtask

  task automatic write_inc_tables();
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < IncDepth; j++) begin
        reg_write(inc_address(c, j), patterns::inc_entry(c, j));
      end
    end
  endtask

  task automatic write_zone_weights(input logic [31:0] row0, input logic [31:0] row1);
    reg_write(RegZoneWeight, row0);
    reg_write(RegZoneWeight + 16'h4, row1);
  endtask

  task automatic restart_node_dma();
    node_stop = 1'b1;
    wait_core(2);
    node_queue.delete();
    node_taken = 0;
    node_frames = 0;
    node_rows_queued = 0;
    node_stop = 1'b0;
  endtask

  // Firmware restarts the node DMA before it sets plane_en, because the node stream has no marker
  task automatic set_control(input logic [31:0] control);
    if (control[CtrlPlaneEn] && planes_off) begin
      restart_node_dma();
    end
    reg_write(RegCtrl, control);
  endtask

  // IRQ_EN holds wr_abort alone, so that ahb_irq marks an abandoned stream
  task automatic configure(input int lines, input logic [31:0] control);
    rows_per_frame = ((lines - 1) >> 4) + 2;
    reg_write(RegFrameLines, 32'(lines));
    reg_write(RegLumaWeights, 32'h401D_964D);
    reg_write(RegIrqEn, 32'h02);
    set_control(control);
    write_inc_tables();
    write_zone_weights(32'h80FF_4020, 32'hC060_10A0);
  endtask

  task automatic standard_setup(input int lines, input logic [31:0] control);
    reset_all();
    wait_bridge();
    reg_check(RegId);
    for (int r = 0; r < MaxNodeRows; r++) begin
      for (int n = 0; n < NodesPerRow; n++) begin
        model.nodes[r][n] = patterns::node_word(r, n);
      end
    end
    configure(lines, control);
  endtask

  function automatic void queue_node_frame();
    for (int r = 0; r < rows_per_frame; r++) begin
      for (int n = 0; n < NodesPerRow; n++) begin
        node_queue.push_back(model.nodes[r][n]);
      end
    end
    node_rows_queued += rows_per_frame;
  endfunction

  // The read stream of the frame, also checked through the model's decoder. Line 0 may go at once, and
  // with rd_paced set each later line waits until the line before it has entered.
  function automatic void queue_read_frame(input int lines);
    osc_line_encoder encoder;
    osc_line_decoder decoder;
    word_t copy[$];
    stress_line_t decoded;
    encoder = new();
    decoder = new();
    rd_frame_first = rd_lines_queued;
    for (int y = 0; y < lines; y++) begin
      int result;
      encoder.encode(stress_image[y], 1'(read_parity), y);
      copy = encoder.words;
      result = decoder.decode(copy, y, decoded);
      for (int x = 0; x < LinePixels; x++) begin
        for (int c = 0; c < 4; c++) begin
          if (decoded[x][c] != stress_image[y][x][c]) begin
            result = DecodeOverrun;
          end
        end
      end
      if (result != DecodeOk || copy.size() != 0) begin
        fail($sformatf("model codec round trip failed on line %0d (%0d, %0d words left)", y, result, copy.size()));
      end
      if (y == 0 || !rd_paced) begin
        rd_release[rd_lines_queued] = 0;
      end
      foreach (encoder.words[i]) begin
        rd_queue.push_back(encoder.words[i]);
        rd_line.push_back(rd_lines_queued);
        model.read_stream.push_back(encoder.words[i]);
      end
      rd_lines_queued++;
    end
    read_parity ^= 1;
  endfunction

  task automatic wait_nodes(input int words);
    int waited;
    waited = 0;
    while (node_taken < words) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("node rows not taken: %0d of %0d words", node_taken, words));
        return;
      end
    end
  endtask

  task automatic run_frame(input int lines, input int period);
    logic planes;
    planes = !planes_off;
    if (planes) begin
      while (node_rows_queued < (node_frames + 1 + nodes_ahead) * rows_per_frame) begin
        queue_node_frame();
      end
      wait_nodes((node_frames * rows_per_frame + 2) * NodesPerRow);
    end
    for (int y = 0; y < lines && !pixels_blocked; y++) begin
      drive_line(y, period, y == 0);
    end
    end_video();
    src_line = -1;
    src_x = -1;
    if (planes) begin
      node_frames++;
    end
  endtask

  task automatic next_images_from_update(input int lines);
    for (int y = 0; y < lines; y++) begin
      stress_image[y] = model.new_image[y];
    end
  endtask

  // The frame's stream is either whole and equal to the model's, or abandoned with STATUS.wr_abort after a
  // prefix equal to the model's. A wrong word fails the frame in both cases.
  task automatic settle_frame(input string label, output logic aborted, output int sent);
    logic [31:0] status;
    string faults;
    string outcome;
    int waited;
    int total;
    wait_core(Latency + 4);
    waited = 0;
    while ((model.write_expected.size() > 0 || wr_received.size() > 0) && waited < 8000 &&
           !(wr_closed && waited > 400)) begin
      @(negedge core_clk);
      waited++;
    end
    wait_core(64);
    reg_read(RegStatus, status);
    aborted = status[StatusWrAbort];
    sent = wr_words;
    total = 0;
    foreach (line_words[y]) begin
      total += line_words[y];
    end

    faults = "";
    if (aborted && !wr_closed) begin
      faults = {faults, "; ahb_irq never rose for wr_abort"};
    end
    if (wr_wrong > 0) begin
      faults = {faults, $sformatf("; %0d of %0d words wrong, the first %s", wr_wrong, wr_compared,
                                  word_place(wr_first_wrong))};
    end
    if (!aborted && model.write_expected.size() > 0) begin
      faults = {faults, $sformatf("; %0d of the model's words never came", model.write_expected.size())};
    end
    if (wr_received.size() > 0) begin
      faults = {faults, $sformatf("; %0d words beyond the model's stream", wr_received.size())};
    end
    if (aborted) begin
      outcome = $sformatf("abandoned after %s", sent_place(sent));
    end else if (faults == "") begin
      outcome = "written whole";
    end else begin
      outcome = "no wr_abort";
    end
    $display("%s: STATUS %h, %0d of %0d words sent, %s", label, status, sent, total, outcome);
    if (faults != "") begin
      fail($sformatf("%s: %s, %s", label, faults.substr(2, faults.len() - 1), outcome));
    end

    model.write_expected.delete();
    wr_received.delete();
    abort_watch = 1'b0;
    reg_write(RegStatus, 32'h3F);
    reg_write(RegUnderflowCount, 32'h0);
    waited = 0;
    while (irq_seen !== 1'b0 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // Each run part starts with a full reset, so only the stimulus settings are cleared between parts
  function automatic void clear_stimulus();
    rd_paced = 1'b0;
    rd_late_line = -1;
    rd_late_cycles = 0;
    rd_stop = 1'b0;
    rd_junk = 1'b0;
    node_spacing = 0;
    node_stop = 1'b0;
    nodes_ahead = 0;
    allow_underflow = 1'b0;
    abort_watch = 1'b0;
    credit = 0;
    credit_max = 0;
    set_sink(SinkFree);
  endfunction

  function automatic void check_end();
    if (model.faults != 0) begin
      fail($sformatf("model: %s", model.last_fault));
    end
    if (model.write_expected.size() != 0 || wr_received.size() != 0) begin
      fail($sformatf("str_wr: %0d words missing and %0d unmatched at the end", model.write_expected.size(),
                     wr_received.size()));
    end
    if (rd_queue.size() != 0) begin
      fail($sformatf("%0d read-stream words never taken", rd_queue.size()));
    end
  endfunction

  // RUNS

  // Two-line update frames with zone weights of 0, so that the encoder writes back exactly the decoded
  // stress, through a sink that holds the credit at its limit
  task automatic credit_frame(input logic all_raw, input int seed, input string label, input int lines = 2);
    logic aborted;
    int sent;
    for (int y = 0; y < lines; y++) begin
      frame_pixels[y] = patterns::natural_pixels(y, seed);
      stress_image[y] = all_raw ? patterns::raw_stress(y, seed) : patterns::stall_stress(y, seed);
    end
    write_aging_for(lines);
    queue_read_frame(lines);
    open_frame();
    wait_core(800);
    run_frame(lines, LinePeriod);
    settle_frame(label, aborted, sent);
    if (aborted) begin
      fail($sformatf("%s: wr_abort after %s, credit max %0d", label, sent_place(sent), credit_max));
    end
  endtask

  // The sink returns to ready before it changes pattern, so that the next one starts from a credit of 0
  task automatic sink_to_free();
    set_sink(SinkFree);
    while (credit != 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic run_credit(input logic all_raw);
    int frame;
    string image;
    image = all_raw ? "raw" : "seven raw";
    standard_setup(2, CtrlUpdate);
    write_zone_weights(32'h0, 32'h0);
    frame = 0;

    // 64 low, 224 high, running on through the blanking between frames
    set_sink(SinkCycle);
    for (int f = 0; f < 3; f++) begin
      credit_frame(all_raw, 50 + frame, $sformatf("update frame %0d, %s, cycling credit", frame + 1, image));
      frame++;
    end
    sink_to_free();

    // The cycle of 288 is 18 clusters of the raw writers, so each phase of the stalls against the clusters
    // is started once. The line of 2,010 cycles moves it by 10 from line to line.
    for (int f = 0; f < 16; f++) begin
      set_sink(SinkCycle);
      cycle_from = core_cycle + 800 + 17 * f;
      credit_frame(all_raw, 50 + frame, $sformatf("update frame %0d, %s, cycling credit from cycle %0d",
                                                  frame + 1, image, 17 * f));
      frame++;
      sink_to_free();
    end

    // One stall from the line end
    for (int f = 0; f < 3; f++) begin
      set_sink(SinkBlank);
      blank_offset = 30 * f;
      credit_frame(all_raw, 50 + frame, $sformatf("update frame %0d, %s, stall %0d cycles after each line end",
                                                  frame + 1, image, blank_offset));
      frame++;
    end
    sink_to_free();

    // Random runs
    for (int f = 0; f < 2; f++) begin
      set_sink(SinkRandom);
      random_seed = 70 + f;
      credit_frame(all_raw, 50 + frame, $sformatf("update frame %0d, %s, random stalls", frame + 1, image));
      frame++;
    end
    sink_to_free();

    // Tall frames, in which a read lost in one line would be carried into the next
    standard_setup(TallLines, CtrlUpdate);
    write_zone_weights(32'h0, 32'h0);
    for (int f = 0; f < 2; f++) begin
      set_sink(SinkCycle);
      cycle_from = core_cycle + 800 + 17 * f;
      credit_frame(all_raw, 50 + frame, $sformatf("update frame %0d, %s, %0d lines, cycling credit", frame + 1,
                                                  image, TallLines), TallLines);
      frame++;
      sink_to_free();
    end
    $display("%s: %0d update frames, credit max %0d", test_name, frame, credit_max);
    if (credit_max != CreditLimit) begin
      fail($sformatf("stimulus: the credit reached %0d, not the limit of %0d", credit_max, CreditLimit));
    end
  endtask

  // Line 1 of frame 1 gets its header late, so it underflows whole and its entries reach the encoder late.
  // The debt may run through the blanking into line 2.
  task automatic run_line_debt(input int late);
    logic aborted;
    int sent;
    string label;
    clear_stimulus();
    standard_setup(3, CtrlUpdate);
    allow_underflow = 1'b1;
    rd_paced = 1'b1;
    for (int y = 0; y < 3; y++) begin
      frame_pixels[y] = patterns::natural_pixels(y, 30 + late);
      stress_image[y] = patterns::smooth_stress(y, 30 + late);
    end
    write_aging_for(3);
    for (int f = 0; f < 3; f++) begin
      rd_late_line = (f == 1) ? 1 : -1;
      rd_late_cycles = late;
      queue_read_frame(3);
      open_frame();
      wait_core(600);
      run_frame(3, LinePeriod);
      label = $sformatf("D=%0d frame %0d", late, f);
      settle_frame(label, aborted, sent);
      $display("%s: underflowed pixels by line %0d %0d %0d", label, starved_in_line[0], starved_in_line[1],
               starved_in_line[2]);
      if (f == 1 && starved_in_line[1] != LinePixels) begin
        fail($sformatf("stimulus: %0d pixels of line 1 underflowed, not all", starved_in_line[1]));
      end
      if (f != 1 && starved_pixels != 0) begin
        fail($sformatf("%s: %0d pixels underflowed with the DMA on time", label, starved_pixels));
      end
      next_images_from_update(3);
      write_aging_for(3);
    end
    check_end();
  endtask

  // Update frames with the decoder off and short line blanking, each after its own reset. The least
  // blanking quoted is the least from which every longer one in the sweep was written whole.
  task automatic run_short_blank();
    localparam int MostBlank = 20;
    logic whole[MostBlank + 1];
    int least_whole;
    for (int blank = 0; blank <= MostBlank; blank++) begin
      logic aborted;
      int sent;
      clear_stimulus();
      standard_setup(2, CtrlNoDecoder);
      for (int c = 0; c < 4; c++) begin
        ensure_aging(c, 0, patterns::aging_entry(c, 0));
      end
      for (int y = 0; y < 2; y++) begin
        frame_pixels[y] = patterns::natural_pixels(y, 80 + blank);
      end
      open_frame();
      wait_core(600);
      run_frame(2, LinePixels + blank);
      settle_frame($sformatf("B=%0d", blank), aborted, sent);
      whole[blank] = !aborted && wr_wrong == 0;
      if (aborted) begin
        $display("B=%0d abandoned after %0d words", blank, sent);
      end else if (wr_wrong == 0) begin
        $display("B=%0d written whole", blank);
      end else begin
        $display("B=%0d written wrong with no wr_abort", blank);
      end
      check_end();
    end
    least_whole = -1;
    for (int blank = MostBlank; blank >= 0 && whole[blank]; blank--) begin
      least_whole = blank;
    end
    $display("FIGURE blank_written_whole_min %0d", least_whole);
  endtask

  // Two update frames of two raw lines, with the planes on, whose pixels come with 0 to 3 idle cycles before
  // each. Every pixel is checked at pix_out_data, among them the pixels with an idle cycle before and two
  // after, which no pixel behind them carries through the stages.
  task automatic run_pixel_gaps();
    logic aborted;
    int sent;
    int isolated;
    if (!$value$plusargs("gap_span=%d", gap_span) || gap_span < 1) begin
      gap_span = 4;
    end
    clear_stimulus();
    standard_setup(2, CtrlUpdatePlanes);
    for (int y = 0; y < 2; y++) begin
      frame_pixels[y] = patterns::natural_pixels(y, 90);
      stress_image[y] = patterns::raw_stress(y, 90);
    end
    write_aging_for(2);
    isolated = 0;
    for (int f = 0; f < 2; f++) begin
      queue_read_frame(2);
      open_frame();
      wait_core(800);
      while (node_rows_queued < (node_frames + 1) * rows_per_frame) begin
        queue_node_frame();
      end
      wait_nodes((node_frames * rows_per_frame + 2) * NodesPerRow);
      for (int y = 0; y < 2 && !pixels_blocked; y++) begin
        drive_gapped_line(y, y == 0, 90 + f, isolated);
      end
      end_video();
      src_line = -1;
      src_x = -1;
      node_frames++;
      settle_frame($sformatf("gapped frame %0d", f), aborted, sent);
      if (aborted) begin
        fail($sformatf("gapped frame %0d: wr_abort after %s", f, sent_place(sent)));
      end
      next_images_from_update(2);
      write_aging_for(2);
    end
    $display("FIGURE isolated_pixels %0d", isolated);
    if (isolated == 0) begin
      fail("stimulus: no pixel came with an idle cycle before it and two after it");
    end
  endtask

  // core_rst_n falls between two core edges in an update frame of raw lines, with every port busy. From E3
  // until the core leaves reset no handshake may complete. After each reset firmware restarts as after
  // any core reset, and a clean update frame follows.
  task automatic run_reset_ports();
    int lines[6] = '{0, 0, 1, 1, 1, 1};
    int columns[6] = '{700, 1500, 100, 960, 1850, 1919};
    int after_pixel[6] = '{0, 0, 0, 0, 0, 40};       // cycles, so the last one meets the node rows of the next frame
    real after_fall[6] = '{0.55, 0.08, 0.83, 0.40, 0.66, 0.21};
    logic aborted;
    int sent;
    clear_stimulus();
    standard_setup(2, CtrlUpdatePlanes);
    nodes_ahead = 1;
    for (int r = 0; r < 6; r++) begin
      for (int y = 0; y < 2; y++) begin
        frame_pixels[y] = patterns::natural_pixels(y, 60 + r);
        stress_image[y] = patterns::raw_stress(y, 60 + r);
      end
      write_aging_for(2);
      queue_read_frame(2);
      open_frame();
      foreach (live_transfers[e]) begin
        live_transfers[e] = "";
      end
      wait_core(600);
      fork
        run_frame(2, LinePeriod);
        begin
          realtime asserted;
          wait_pixel(lines[r], columns[r]);
          wait_core(after_pixel[r]);
          #(after_fall[r]);
          core_rst_n = 1'b0;
          asserted = $realtime;
          rd_junk = 1'b1;

          // Pixels go on during the reset and stop as it is released, at a fabric falling edge. The read DMA
          // offers a word of no frame until then and starts again at a frame's first word.
          while ($realtime - asserted < 60.0) begin
            @(negedge fab_clk);
          end
          @(negedge fab_clk);
          clear_read_dma();
          rd_junk = 1'b0;
          core_rst_n = 1'b1;
          pixels_blocked = 1'b1;
        end
      join
      $display("reset %0d %0d cycles after pixel %0d of line %0d, %0.2f ns after a falling edge: E1%s, E2%s, E3%s",
               r + 1, after_pixel[r], columns[r], lines[r], after_fall[r], port_list(live_transfers[0]),
               port_list(live_transfers[1]), port_list(live_transfers[2]));
      wait_bridge();
      pixels_blocked = 1'b0;
      model.write_expected.delete();
      wr_received.delete();
      abort_watch = 1'b0;

      // Restart, then one clean update frame
      configure(2, CtrlUpdatePlanes);
      for (int y = 0; y < 2; y++) begin
        stress_image[y] = patterns::raw_stress(y, 90 + r);
      end
      write_aging_for(2);
      queue_read_frame(2);
      open_frame();
      wait_core(600);
      run_frame(2, LinePeriod);
      settle_frame($sformatf("frame after reset %0d", r + 1), aborted, sent);
      if (aborted) begin
        fail($sformatf("wr_abort in the frame after reset %0d", r + 1));
      end
      check_end();
    end
  endtask

  function automatic string port_list(input string ports);
    return (ports == "") ? " none" : ports;
  endfunction

  // MAIN

  initial begin
    bit known;
    model = new();
    errors = 0;
    first_error = "";
    core_cycle = 0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_reset_edges = 0;
    core_release_edges = 0;
    fab_reset_edges = 0;
    fab_release_edges = 0;
    core_started = 1'b0;
    core_held = 1'b1;
    core_held_before = 1'b1;
    fab_held = 1'b1;
    fab_held_before = 1'b1;
    pix_in_valid = 1'b0;
    pix_in_data = '0;
    pix_in_sol = 1'b0;
    pix_in_sof = 1'b0;
    str_rd_valid = 1'b0;
    str_rd_data = '0;
    str_wr_ready = 1'b1;
    node_rd_valid = 1'b0;
    node_rd_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = Idle;
    ahb_hwrite = 1'b0;
    ahb_hsize = Word;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    src_line = -1;
    src_x = -1;
    line_end_cycle = -1;
    starved_pixels = 0;
    pixels_checked = 0;
    rd_lines_queued = 0;
    rd_frame_first = 0;
    rd_sent = 0;
    rd_offer = 1'b0;
    rd_junk_offered = 1'b0;
    node_offer = 1'b0;
    node_taken = 0;
    node_sent = 0;
    node_next_cycle = 0;
    node_rows_queued = 0;
    node_frames = 0;
    planes_off = 1'b1;
    planes_flagged = 1'b0;
    wr_matched = 0;
    wr_prev_valid = 1'b0;
    wr_prev_taken = 1'b0;
    credit_flagged = 1'b0;
    pixels_blocked = 1'b0;
    read_parity = 1;
    clear_pipe();
    clear_stimulus();
    open_frame();
    abort_watch = 1'b0;

    if (!$value$plusargs("max_errors=%d", error_limit)) begin
      error_limit = 40;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "credit_seven": run_credit(1'b0);
      "credit_raw": run_credit(1'b1);
      "line_debt": begin
        run_line_debt(100);
        run_line_debt(150);
        run_line_debt(200);
        run_line_debt(330);
      end
      "short_blank": run_short_blank();
      "reset_ports": run_reset_ports();
      "pixel_gaps": run_pixel_gaps();
      default: begin
        dma_rule_run(test_name, known);
        if (!known) begin
          fail($sformatf("no run named '%s'", test_name));
        end
      end
    endcase
    check_end();

    $display("%0d pixels checked, %0d write words matched, %0d read words and %0d node words sent",
             pixels_checked, wr_matched, rd_sent, node_sent);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, the first: %s", errors, first_error);
    end
    $finish;
  end

  initial begin
    #1500us;
    $display("watchdog: the run did not end");
    $display("BENCH FAIL the run did not end within 1500 us");
    $finish;
  end

  `include "dma_rule_runs.svh"

endmodule
