  // READ STREAM RULES

  localparam logic [31:0] CtrlDecode = 32'h03;       // comp_en, dec_en
  localparam int LeadLeast = 29;                     // edges from a line's ninth word to its first pixel
  localparam int LeadLines = 3;
  localparam int RateLines = 12;
  localparam int RateOffered = 19;                   // words in 19 of every 20 ready cycles
  localparam int RateCycles = 20;
  localparam int RateShort = 17;
  localparam int RateShortCycles = 18;
  localparam int PaceAtLastPixel = BlankCycles;      // edges from a line's first possible word to its first pixel
  localparam int PaceLate = 80;

  logic pacing;
  int lead_target;           // -1 for none
  int pace_lead;             // -1 for none
  int rate_offered;
  int rate_cycles;
  longint first_pixel_edge[$];
  longint pixel_seen_edge[$];
  int line_first_word[$];
  longint word_edge[$];
  int sent_base;
  int ready_cycles;
  int skips_owed;
  int low_run;
  pixel_t leaving;
  int under_line;
  int under_x;
  int under_seen;

  // Earliest edge for a word of the frame
  function automatic longint word_earliest(input int word);
    int line;
    longint earliest;
    line = 0;
    for (int y = 1; y < first_pixel_edge.size(); y++) begin
      if (word >= line_first_word[y]) begin
        line = y;
      end
    end
    earliest = 0;
    if (pace_lead >= 0) begin
      earliest = first_pixel_edge[line] - pace_lead;
    end
    if (lead_target >= 0) begin
      // The first eight words come in a burst that the ninth closes
      earliest = first_pixel_edge[line] - lead_target - ((word - line_first_word[line] < 8) ? 20 : 0);
    end
    return earliest;
  endfunction

  // In each cycle with str_rd_ready high the DMA offers a word unless a skip is owed. One skip falls due in
  // every rate_cycles such cycles beyond rate_offered, and a ready cycle in which the DMA has no word pays it.
  function automatic void pace_read_dma();
    int word;
    logic may_give;
    logic give;
    while (word_edge.size() < rd_sent - sent_base) begin
      word_edge.push_back(core_cycle);
    end
    if (pix_in_valid && pix_in_sol) begin
      pixel_seen_edge.push_back(core_cycle);
    end
    if (starved_pixels > under_seen) begin
      if (under_seen == 0) begin
        under_line = leaving.y;
        under_x = leaving.x;
      end
      under_seen = starved_pixels;
    end
    leaving = pipe[Latency-1];

    word = rd_sent - sent_base;
    may_give = rd_queue.size() > 0 && word < line_first_word[first_pixel_edge.size()]
               && core_cycle + 1 >= word_earliest(word);
    if (str_rd_ready === 1'b1) begin
      low_run = 0;
      if (ready_cycles % rate_cycles >= rate_offered) begin
        skips_owed++;
      end
      ready_cycles++;
      give = 1'b0;
      if (rd_offer) begin
        give = 1'b1;
      end else if (skips_owed > 0) begin
        skips_owed--;
      end else begin
        give = may_give;
      end
    end else begin
      // An idle decoder raises ready only after it sees a word, so a long wait ends with an offer
      low_run++;
      give = rd_offer || (may_give && (skips_owed == 0 || low_run >= 3));
    end
    if (rd_queue.size() > 0) begin
      rd_release[rd_line[0]] = give ? core_cycle : core_cycle + 1;
    end
  endfunction

  initial begin : read_pacer
    pacing = 1'b0;
    forever begin
      @(posedge core_clk);
      #(core_period / 4.0);
      if (pacing) begin
        pace_read_dma();
      end
    end
  end

  // Every chunk carries the most bits that a coded chunk can hold in its first 20 samples: escapes while k
  // allows them, then the longest codes, then zero residuals. These lines need their words soonest.
  function automatic stress_line_t front_loaded_stress(input int line);
    int plan[ChunkSamples] = '{16, 16, 15, 16, 16, 16, 15, 15, 0, 15, 0, 15, 0, 15, 0, 15,
                               0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    stress_line_t stress;
    for (int q = 0; q < Substreams; q++) begin
      logic [15:0] value;
      int k;
      value = 16'h4000 + 16'(977 * q + 31 * line);
      k = 0;
      for (int n = 0; n < Samples; n++) begin
        int quotient;
        logic [15:0] mapped;
        quotient = plan[n % ChunkSamples];
        if (quotient >= 16 && k > 11) begin
          quotient = 15;
        end
        if (quotient < 16 && (quotient << k) > 65535) begin
          quotient = 65535 >> k;
        end
        mapped = (quotient >= 16) ? 16'hFFFF : 16'(quotient << k);
        value = value + unzigzag(mapped);
        stress[2 * n + q / 4][q % 4] = value;
        k = next_k(k, quotient);
      end
    end
    return stress;
  endfunction

  // Paced frame
  task automatic paced_frame(input int lines, input string label, input logic raw, output int underflowed,
                             output int counted);
    osc_line_encoder encoder;
    logic [31:0] count;
    int total;
    int waited;
    clear_stimulus();
    standard_setup(lines, CtrlDecode);
    allow_underflow = 1'b1;
    for (int y = 0; y < lines; y++) begin
      frame_pixels[y] = patterns::natural_pixels(y, 70 + y);
      stress_image[y] = raw ? patterns::raw_stress(y, 70) : front_loaded_stress(y);
    end
    write_aging_for(lines);

    encoder = new();
    first_pixel_edge.delete();
    pixel_seen_edge.delete();
    line_first_word.delete();
    word_edge.delete();
    total = 0;
    for (int y = 0; y < lines; y++) begin
      encoder.encode(stress_image[y], 1'(read_parity), y);
      line_first_word.push_back(total);
      total += encoder.words.size();
    end
    line_first_word.push_back(total);
    queue_read_frame(lines);
    foreach (rd_release[line]) begin
      rd_release[line] = longint'(1) << 40;
    end
    open_frame();
    sent_base = rd_sent;
    ready_cycles = 0;
    skips_owed = 0;
    low_run = 0;
    under_seen = 0;
    under_line = -1;
    under_x = -1;

    // run_frame's first pixel is taken at the 801st edge from here
    @(posedge core_clk);
    #(core_period / 4.0);
    for (int y = 0; y < lines; y++) begin
      first_pixel_edge.push_back(core_cycle + 801 + longint'(y) * LinePeriod);
    end
    pacing = 1'b1;
    wait_core(800);
    run_frame(lines, LinePeriod);
    waited = 0;
    while (rd_queue.size() > 0 && waited < 4 * LinePeriod) begin
      @(negedge core_clk);
      waited++;
    end
    wait_core(Latency + 4);
    pacing = 1'b0;

    for (int y = 0; y < lines; y++) begin
      if (y >= pixel_seen_edge.size() || pixel_seen_edge[y] != first_pixel_edge[y]) begin
        fail($sformatf("stimulus: %s: line %0d began off the planned edge", label, y));
      end
    end
    if (rd_queue.size() > 0) begin
      $display("%s: %0d read words still queued after the frame", label, rd_queue.size());
      clear_read_dma();
    end
    reg_read(RegUnderflowCount, count);
    underflowed = starved_pixels;
    counted = int'(count[15:0]);
    if (underflowed > 0) begin
      $display("%s: %0d pixels underflowed, UNDERFLOW_COUNT %0d, the first pixel %0d of line %0d", label,
               underflowed, counted, under_x, under_line);
    end else begin
      $display("%s: no pixel underflowed, UNDERFLOW_COUNT %0d", label, counted);
    end
  endtask

  function automatic void expect_underflow(input string label, input logic expected, input int underflowed,
                                           input int counted);
    if (expected && (underflowed == 0 || counted == 0)) begin
      fail($sformatf("%s: no underflow where the rule is broken", label));
    end
    if (!expected && (underflowed != 0 || counted != 0)) begin
      fail($sformatf("%s: %0d pixels underflowed where the rule is kept", label, underflowed));
    end
  endfunction

  // Front-loaded lines, ninth word exactly on the lead, later words at once
  task automatic run_read_lead();
    int underflowed;
    int counted;
    for (int lead = LeadLeast; lead >= LeadLeast - 1; lead--) begin
      string label;
      label = $sformatf("lead %0d", lead);
      lead_target = lead;
      pace_lead = -1;
      rate_offered = 1;
      rate_cycles = 1;
      paced_frame(LeadLines, label, 1'b0, underflowed, counted);
      for (int y = 0; y < LeadLines; y++) begin
        longint lead_seen;
        lead_seen = first_pixel_edge[y] - word_edge[line_first_word[y] + 8];
        if (lead_seen != lead) begin
          fail($sformatf("stimulus: %s: the ninth word of line %0d came %0d edges ahead", label, y, lead_seen));
        end
      end
      expect_underflow(label, lead < LeadLeast, underflowed, counted);
    end
    $display("FIGURE read_lead_least %0d", LeadLeast);
    lead_target = -1;
  endtask

  // Raw lines, each line's words from a paced edge, at a rate over every ready cycle
  task automatic run_read_rate();
    int offered[3] = '{RateOffered, RateShort, RateOffered};
    int cycles[3] = '{RateCycles, RateShortCycles, RateCycles};
    int leads[3] = '{PaceAtLastPixel, PaceAtLastPixel, PaceLate};
    int underflowed;
    int counted;
    for (int part = 0; part < 3; part++) begin
      string label;
      label = $sformatf("%0d in %0d, from %0d edges ahead", offered[part], cycles[part], leads[part]);
      lead_target = -1;
      pace_lead = leads[part];
      rate_offered = offered[part];
      rate_cycles = cycles[part];
      paced_frame(RateLines, label, 1'b1, underflowed, counted);
      $display("%s: %0d words in %0d ready cycles", label, word_edge.size(), ready_cycles);
      expect_underflow(label, part != 0, underflowed, counted);
    end
    $display("FIGURE read_rate %0d in %0d", RateOffered, RateCycles);
    pace_lead = -1;
  endtask

  // LINE BLANKING WITH THE DECODER OFF

  localparam int BlankLeast = 23;
  localparam int BlankAfterReset = 21;               // escape-ended lines, round robin from context 0
  localparam int InStepFrames = 16;

  // Levels that select entry high of the increment tables write stress 1019, and all others write 0
  task automatic blank_setup(input int lines, input int high);
    clear_stimulus();
    standard_setup(lines, CtrlNoDecoder);
    for (int c = 0; c < 4; c++) begin
      for (int j = 0; j < IncDepth; j++) begin
        reg_write(inc_address(c, j), (j == high) ? 32'd1023 : 32'd0);
      end
      ensure_aging(c, 0, patterns::aging_entry(c, 0));
    end
    write_zone_weights(32'hFFFF_FFFF, 32'hFFFF_FFFF);
  endtask

  // The tables give 0 below level 3584 and 1019 above, and each chunk's last four samples step between
  // the two, so that every chunk ends in escapes
  function automatic pixel_line_t escape_end_pixels();
    pixel_line_t pixels;
    for (int x = 0; x < LinePixels; x++) begin
      int sample;
      sample = (x % 64) / 2;
      pixels[x] = (sample < 28 || sample % 2 == 1) ? {4{12'hFFF}} : 48'h0;
    end
    return pixels;
  endfunction

  // All eight substreams alike, so that every context completes its words in the same cycles. Sample n
  // takes the other level where (n + 17) mod 10 < 2.
  function automatic pixel_line_t in_step_pixels();
    pixel_line_t pixels;
    logic high;
    high = 1'b1;
    for (int n = 0; n < LinePixels / 2; n++) begin
      if ((n + 17) % 10 < 2) begin
        high = !high;
      end
      pixels[2 * n] = high ? {4{12'h3FF}} : 48'h0;
      pixels[2 * n + 1] = pixels[2 * n];
    end
    return pixels;
  endfunction

  function automatic pixel_line_t random_pixels(input int line, input int seed);
    pixel_line_t pixels;
    for (int x = 0; x < LinePixels; x++) begin
      for (int c = 0; c < 4; c++) begin
        pixels[x][12*c +: 12] = 12'(patterns::mix(seed, line, x, c) % 1024);
      end
    end
    return pixels;
  endfunction

  // Escape-ended lines, each pair after its own reset
  task automatic blank_after_reset();
    for (int blank = BlankAfterReset; blank >= BlankAfterReset - 1; blank--) begin
      logic aborted;
      int sent;
      string label;
      label = $sformatf("escapes after reset, blank %0d", blank);
      blank_setup(2, IncDepth - 1);
      for (int y = 0; y < 2; y++) begin
        frame_pixels[y] = escape_end_pixels();
      end
      open_frame();
      wait_core(600);
      run_frame(2, LinePixels + blank);
      settle_frame(label, aborted, sent);
      if (blank >= BlankAfterReset && aborted) begin
        fail($sformatf("%s: wr_abort after %s", label, sent_place(sent)));
      end
      if (blank < BlankAfterReset && !aborted) begin
        fail($sformatf("%s: no wr_abort", label));
      end
      check_end();
    end
  endtask

  // Frames of a random line, an in-step line and a random line, with the short blanking after the
  // in-step line only. The random line before it leaves the round robin at a start that varies from
  // frame to frame, and the same frames run at both blankings.
  task automatic blank_in_step(input int blank);
    int abandoned;
    blank_setup(3, 1);
    abandoned = 0;
    for (int f = 0; f < InStepFrames; f++) begin
      logic aborted;
      int sent;
      string label;
      label = $sformatf("in step, blank %0d, frame %0d", blank, f);
      frame_pixels[0] = random_pixels(0, 90 + f);
      frame_pixels[1] = in_step_pixels();
      frame_pixels[2] = random_pixels(2, 90 + f);
      open_frame();
      wait_core(600);
      drive_line(0, LinePeriod, 1'b1);
      drive_line(1, LinePixels + blank, 1'b0);
      drive_line(2, LinePeriod, 1'b0);
      end_video();
      src_line = -1;
      src_x = -1;
      settle_frame(label, aborted, sent);
      if (aborted) begin
        abandoned++;
      end
      if (blank >= BlankLeast && aborted) begin
        fail($sformatf("%s: wr_abort after %s", label, sent_place(sent)));
      end
      check_end();
    end
    $display("in step, blank %0d: %0d of %0d frames abandoned", blank, abandoned, InStepFrames);
    if (blank < BlankLeast && abandoned == 0) begin
      fail($sformatf("in step, blank %0d: no wr_abort below the least blanking", blank));
    end
  endtask

  task automatic run_blank_escapes();
    blank_after_reset();
    blank_in_step(BlankLeast);
    blank_in_step(BlankLeast - 1);
    $display("FIGURE blank_escapes_least %0d", BlankLeast);
  endtask

  task automatic dma_rule_run(input string name, output bit known);
    known = 1;
    lead_target = -1;
    pace_lead = -1;
    case (name)
      "read_lead": run_read_lead();
      "read_rate": run_read_rate();
      "blank_escapes": run_blank_escapes();
      default: known = 0;
    endcase
  endtask
