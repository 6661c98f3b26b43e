// Node row loader and bilinear plane gain and offset, ready at stage 3.
module osc_planes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CONFIGURATION
  input  logic        plane_en,
  input  logic [12:0] frame_lines,

  // STAGE 0
  input  logic        s0_valid,
  input  logic        s0_sol,
  input  logic [10:0] s0_x,
  input  logic [12:0] s0_y,

  // NODE PORTS
  input  logic        node_rd_valid,
  input  logic [63:0] node_rd_data,
  output logic        node_rd_ready,
  output logic        ev_node_late,

  // STAGE 3
  output logic [71:0] plane_gain,
  output logic [55:0] plane_offset
);

  localparam logic [6:0] ROW_WORDS = 7'd121;

  logic        unit_clk;
  logic        port_clk;
  logic        skid_clk;
  logic        node_clk;
  logic        stage1_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;
  logic        active;
  logic        active_next;
  logic        rows_rst_n;                 // loader and rows, held while the planes are off
  logic        plane_seen;                 // plane_en of the previous cycle

  // loader
  logic        ready;                      // node_rd_ready, for use inside
  logic        ready_last;                 // node_rd_ready of the previous cycle
  logic        port_seen;                  // node_rd_valid of the previous cycle
  logic [63:0] port_data;
  logic        port_kept;
  logic        port_full;
  logic        skid_full;
  logic [63:0] skid_data;
  logic [63:0] write_data;
  logic        write_go;
  logic        conflict;
  logic        skid_load;
  logic        skid_full_next;
  logic        port_kept_next;
  logic        ready_next;
  logic [1:0]  load_macro;
  logic [1:0]  load_macro_next;
  logic [6:0]  filled [3];                 // words of the current row in each macro
  logic [6:0]  filled_next [3];
  logic [2:0]  release_pending;
  logic [2:0]  release_pending_next;
  logic [2:0]  release_now;

  // rows of the line that pixels leave
  logic [1:0]  release_top;
  logic [1:0]  release_bottom;
  logic [12:0] pixel_line;
  logic        pixel_last;                 // pixel_line is the frame's last line
  logic        line_end;

  // rows of the line that is fetched
  logic [1:0]  top;
  logic [1:0]  bottom;
  logic [1:0]  top_next;
  logic [1:0]  bottom_next;
  logic [2:0]  top_select;                 // one-hot copies of top and bottom
  logic [2:0]  bottom_select;
  logic [12:0] fetch_line;
  logic        fetch_last;                 // fetch_line is the frame's last line
  logic        early_advance;
  logic        frame_advance;
  logic        pending;                    // the next line still needs its first nodes
  logic        rows_ready;
  logic        direct;                     // a late prefetch wrote slots 0 to 2 itself
  logic        next_ready;                 // slots 2 and 3 hold nodes 0 and 1 of the next line
  logic        late;

  // node reads
  logic [1:0]  burst;
  logic [1:0]  burst_next;
  logic        burst_direct;
  logic        early_start;
  logic        late_start;
  logic        read;
  logic [6:0]  read_node;
  logic [1:0]  read_slot;
  logic        read_next;
  logic [6:0]  read_node_next;
  logic [1:0]  read_slot_next;
  logic        result;
  logic [1:0]  result_slot;
  logic [63:0] row_data [3];
  logic [63:0] node_top;
  logic [63:0] node_bottom;
  logic [13:0] column_gain   [4];
  logic [9:0]  column_offset [4];
  logic [13:0] gain_node   [4][4];        // slots of vertically blended node columns
  logic [9:0]  offset_node [4][4];

  // pixel position
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        line_start1;
  logic        segment_start1;
  logic        line_check1;                // the pixel's line differs from the fetched one
  logic        last1;
  logic        last2;
  logic        last3;
  logic        last4;
  logic [6:0]  node1;
  logic [3:0]  fraction1;
  logic [3:0]  fraction2;
  logic        shift;
  logic        switch_line;

  // UNIT CLOCK
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  assign active_next = s0_valid | valid1 | valid2 | valid3 | valid4 | read_next | read | (burst_next != 2'd0)
                     | write_go | ready_next | ready | port_kept_next | skid_full_next;

  osc_clock_gate u_unit_gate (
    .clk    (clk),
    .en     (active | s0_valid | port_seen | ~rst_n | (plane_en ^ plane_seen)),
    .test_en(test_mode),
    .gclk   (unit_clk)
  );

  // LOADER ENABLE
  // The node stream has no marker, so it can only be realigned from outside. While plane_en is low
  // the loader takes nothing and the rows are emptied, and loading starts again at row 0 when it rises.
  // A change of plane_en runs the unit clock for one cycle, so the hold acts on a stopped unit too.
  assign rows_rst_n = rst_n & plane_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_seen <= 1'b0;
    end else begin
      plane_seen <= plane_en;
    end
  end

  // LOADER PORT
  // Ready comes from a flop and the port pins feed flops only, so a word taken at an edge is known one
  // cycle later. Ready rises only after node_rd_valid has been seen, which lets the unit clock stop
  // while the DMA is idle. A word that cannot be written waits in the skid register, then in the port
  // register. The port flops sit on the free clock, because the north output budget leaves no room for
  // a gate's insertion delay, and node_rd_ready only changes while the unit clock runs.
  always_ff @(posedge clk) begin
    if (!rows_rst_n) begin
      node_rd_ready <= 1'b0;
      port_seen     <= 1'b0;
    end else begin
      node_rd_ready <= ready_next;
      port_seen     <= node_rd_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rows_rst_n) begin
      ready      <= 1'b0;
      ready_last <= 1'b0;
      port_kept  <= 1'b0;
      skid_full  <= 1'b0;
    end else begin
      ready      <= ready_next;
      ready_last <= ready;
      port_kept  <= port_kept_next;
      skid_full  <= skid_full_next;
    end
  end

  osc_clock_gate u_port_gate (
    .clk    (clk),
    .en     (ready),
    .test_en(test_mode),
    .gclk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= node_rd_data;
  end

  assign port_full  = (ready_last & port_seen) | port_kept;
  assign write_data = skid_full ? skid_data : port_data;
  assign conflict   = read & (top_select[load_macro] | bottom_select[load_macro]);
  assign write_go   = (skid_full | port_full) & (filled[load_macro] != ROW_WORDS) & ~conflict;

  assign skid_load      = skid_full ? (write_go & port_full) : (port_full & ~write_go);
  assign skid_full_next = skid_full ? (~write_go | port_full) : (port_full & ~write_go);
  assign port_kept_next = ~ready & port_full & skid_full & ~write_go;

  osc_clock_gate u_skid_gate (
    .clk    (unit_clk),
    .en     (skid_load),
    .test_en(test_mode),
    .gclk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= port_data;
  end

  // ROW STATE
  always_comb begin
    release_now = '0;
    if (line_end) begin
      release_now[release_top]    = (pixel_line[3:0] == 4'd15) || pixel_last;
      release_now[release_bottom] = pixel_last;
    end

    load_macro_next = load_macro;
    for (int m = 0; m < 3; m++) begin
      filled_next[m]          = filled[m];
      release_pending_next[m] = release_pending[m] | release_now[m];
      if (write_go && load_macro == 2'(m)) begin
        filled_next[m] = filled[m] + 7'd1;
        if (filled[m] == ROW_WORDS - 7'd1) begin
          load_macro_next = (m == 2) ? 2'd0 : 2'(m + 1);
        end
      end
      // A row still loading when released is freed once complete, so rows stay aligned with the stream.
      if (release_pending_next[m] && filled_next[m] == ROW_WORDS) begin
        filled_next[m]          = 7'd0;
        release_pending_next[m] = 1'b0;
      end
    end
  end

  assign ready_next = port_seen
                    & (filled_next[load_macro_next] != ROW_WORDS)
                    & (~skid_full_next | ~(read_next & (load_macro_next == top_next | load_macro_next == bottom_next)));

  always_ff @(posedge unit_clk) begin
    if (!rows_rst_n) begin
      load_macro      <= '0;
      filled          <= '{default: '0};
      release_pending <= '0;
    end else begin
      load_macro      <= load_macro_next;
      filled          <= filled_next;
      release_pending <= release_pending_next;
    end
  end

  // MACROS
  for (genvar r = 0; r < 3; r++) begin : u_row
    logic row_read;
    logic row_write;

    assign row_read  = read & (top_select[r] | bottom_select[r]);
    assign row_write = write_go & load_macro == 2'(r);

    osc_sram_128x64 u_ram (
      .clk  (clk),
      .ce   (row_read | row_write),
      .we   (row_write),
      .addr (row_write ? filled[r] : read_node),
      .wdata(write_data),
      .rdata(row_data[r])
    );
  end

  // RELEASE OF ROWS
  // Rows r and r + 1 serve lines 16 r to 16 r + 15. A row is released when the last pixel of its last
  // line has passed stage 4, both rows at the end of the frame.
  assign line_end       = valid4 & last4;
  assign release_bottom = (release_top == 2'd2) ? 2'd0 : release_top + 2'd1;

  always_ff @(posedge unit_clk) begin
    if (!rows_rst_n) begin
      release_top <= '0;
      pixel_line  <= '0;
    end else if (line_end) begin
      if (pixel_last) begin
        release_top <= (release_top == 2'd0) ? 2'd2 : release_top - 2'd1;
        pixel_line  <= '0;
      end else begin
        if (pixel_line[3:0] == 4'd15) begin
          release_top <= release_bottom;
        end
        pixel_line <= pixel_line + 13'd1;
      end
    end
  end

  // FETCH LINE
  // The next line's rows are read as soon as the last node column of a line is in use, so that a line
  // may follow without blanking. The first line of a frame waits for the release at the frame end,
  // because its second row goes into a macro of the frame before.
  assign early_advance = shift & node1 == 7'd119 & ~fetch_last;
  assign frame_advance = line_end & pixel_last;
  assign bottom        = (top == 2'd2) ? 2'd0 : top + 2'd1;

  always_comb begin
    top_next = top;
    if (frame_advance) begin
      top_next = (top == 2'd0) ? 2'd2 : top - 2'd1;
    end else if (early_advance && fetch_line[3:0] == 4'd15) begin
      top_next = bottom;
    end
    bottom_next = (top_next == 2'd2) ? 2'd0 : top_next + 2'd1;
  end

  // These comparisons are registered to keep them off the line end paths. They are one cycle old at
  // most, because the unit clock runs while the line's pixels pass.
  always_ff @(posedge unit_clk) begin
    fetch_last <= fetch_line == frame_lines - 13'd1;
    pixel_last <= pixel_line == frame_lines - 13'd1;
  end

  // PREFETCH
  // Normally nodes 0 and 1 of the next line go to slots 2 and 3 and move to slots 0 and 1 when the
  // line's first pixel leaves stage 1. A line whose first pixel finds them missing reads nodes 0 to 2
  // straight into slots 0 to 2.
  assign rows_ready  = (filled[top] > 7'd2) & (filled[bottom] > 7'd2);
  assign late_start  = pending & s0_valid & s0_sol;
  assign early_start = pending & rows_ready & ~late_start;
  assign switch_line = valid1 & line_start1;
  assign late        = direct | ~next_ready | (filled[top] != ROW_WORDS) | (filled[bottom] != ROW_WORDS) | line_check1;

  always_comb begin
    burst_next     = 2'd0;
    read_next      = 1'b0;
    read_node_next = 7'd0;
    read_slot_next = 2'd2;
    if (burst != 2'd0) begin
      read_next      = 1'b1;
      read_node_next = {5'd0, burst};
      read_slot_next = burst_direct ? burst : 2'd3;
      burst_next     = (burst == 2'd2 || !burst_direct) ? 2'd0 : 2'd2;
    end else if (late_start || early_start) begin
      read_next      = 1'b1;
      read_slot_next = late_start ? 2'd0 : 2'd2;
      burst_next     = 2'd1;
    end else if (switch_line && !direct) begin
      read_next      = 1'b1;
      read_node_next = 7'd2;
    end else if (shift && node1 < 7'd119) begin
      read_next      = 1'b1;
      read_node_next = node1 + 7'd2;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rows_rst_n) begin
      top           <= '0;
      top_select    <= 3'b001;
      bottom_select <= 3'b010;
      fetch_line    <= '0;
      pending       <= 1'b1;
      direct        <= 1'b0;
      next_ready    <= 1'b0;
      burst         <= '0;
      burst_direct  <= 1'b0;
      read          <= 1'b0;
      result        <= 1'b0;
      ev_node_late  <= 1'b0;
    end else begin
      top    <= top_next;
      burst  <= burst_next;
      read   <= read_next;
      result <= read;
      for (int m = 0; m < 3; m++) begin
        top_select[m]    <= top_next == 2'(m);
        bottom_select[m] <= bottom_next == 2'(m);
      end

      if (frame_advance) begin
        fetch_line <= '0;
      end else if (early_advance) begin
        fetch_line <= fetch_line + 13'd1;
      end

      if (frame_advance || early_advance) begin
        pending <= 1'b1;
      end else if (late_start || early_start) begin
        pending <= 1'b0;
      end

      if (late_start || early_start) begin
        burst_direct <= late_start;
      end

      ev_node_late <= switch_line & late;
      if (late_start) begin
        direct <= 1'b1;
      end else if (switch_line) begin
        direct <= 1'b0;
      end
      if (result && result_slot == 2'd3) begin
        next_ready <= 1'b1;
      end else if (switch_line) begin
        next_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_next) begin
      read_node <= read_node_next;
      read_slot <= read_slot_next;
    end
    if (read) begin
      result_slot <= read_slot;
    end
  end

  // VERTICAL BLEND OF ONE NODE COLUMN
  always_comb begin
    node_top    = '0;
    node_bottom = '0;
    for (int m = 0; m < 3; m++) begin
      node_top    = node_top | (row_data[m] & {64{top_select[m]}});
      node_bottom = node_bottom | (row_data[m] & {64{bottom_select[m]}});
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [4:0]        weight_top;
    logic [3:0]        weight_bottom;
    logic signed [9:0] offset_sum;

    assign weight_top    = 5'd16 - {1'b0, fetch_line[3:0]};
    assign weight_bottom = fetch_line[3:0];

    assign column_gain[c] = node_top[16*c +: 10] * weight_top + node_bottom[16*c +: 10] * weight_bottom;
    assign offset_sum     = $signed(node_top[16*c+10 +: 6]) * $signed({1'b0, weight_top})
                          + $signed(node_bottom[16*c+10 +: 6]) * $signed({1'b0, weight_bottom});
    assign column_offset[c] = offset_sum;
  end

  // NODE COLUMNS IN USE
  // Slots 0 and 1 hold nodes n and n + 1 of the pixel at stage 2, slot 2 the prefetched node n + 2 and
  // slot 3 node 1 of the next line.
  assign shift = valid1 & segment_start1;

  osc_clock_gate u_node_gate (
    .clk    (unit_clk),
    .en     (result | shift | switch_line),
    .test_en(test_mode),
    .gclk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (result && result_slot == 2'(s)) begin
        gain_node[s]   <= column_gain;
        offset_node[s] <= column_offset;
      end else if (switch_line && !direct && s < 2) begin
        gain_node[s]   <= gain_node[s+2];
        offset_node[s] <= offset_node[s+2];
      end else if (shift && s < 2) begin
        gain_node[s]   <= gain_node[s+1];
        offset_node[s] <= offset_node[s+1];
      end
    end
  end

  // PIXEL POSITION
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= s0_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  osc_clock_gate u_stage1_gate (
    .clk    (unit_clk),
    .en     (s0_valid),
    .test_en(test_mode),
    .gclk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    line_start1    <= s0_x == 11'd0;
    segment_start1 <= (s0_x[3:0] == 4'd0) & (s0_x[10:4] != 7'd0);
    line_check1    <= s0_y != fetch_line;
    last1          <= s0_x == 11'd1919;
    node1          <= s0_x[10:4];
    fraction1      <= s0_x[3:0];
  end

  osc_clock_gate u_stage2_gate (
    .clk    (unit_clk),
    .en     (valid1),
    .test_en(test_mode),
    .gclk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    last2     <= last1;
    fraction2 <= fraction1;
  end

  // STAGE 3: HORIZONTAL BLEND
  osc_clock_gate u_stage3_gate (
    .clk    (unit_clk),
    .en     (valid2),
    .test_en(test_mode),
    .gclk   (stage3_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_blend
    logic signed [14:0] gain_step;
    logic signed [10:0] offset_step;
    logic [17:0]        gain;
    logic signed [13:0] offset;

    // 16 n0 + fx (n1 - n0) equals (16 - fx) n0 + fx n1 with one product instead of two
    assign gain_step   = $signed({1'b0, gain_node[1][c]}) - $signed({1'b0, gain_node[0][c]});
    assign offset_step = $signed(offset_node[1][c]) - $signed(offset_node[0][c]);
    assign gain        = 18'($signed({4'd0, gain_node[0][c], 4'd0}) + gain_step * $signed({1'b0, fraction2}));
    assign offset      = 14'($signed({offset_node[0][c], 4'd0}) + offset_step * $signed({1'b0, fraction2}));

    always_ff @(posedge stage3_clk) begin
      plane_gain[18*c +: 18]   <= plane_en ? gain : 18'd131072;
      plane_offset[14*c +: 14] <= plane_en ? offset : 14'sd0;
    end
  end

  always_ff @(posedge stage3_clk) begin
    last3 <= last2;
  end

  osc_clock_gate u_stage4_gate (
    .clk    (unit_clk),
    .en     (valid3),
    .test_en(test_mode),
    .gclk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    last4 <= last3;
  end

endmodule
