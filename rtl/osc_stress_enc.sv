// Stress encoder: length pass, segment delay, emitters, slot order and write buffer drain.
module osc_stress_enc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         frame_start,
  input  logic         update_frame,
  input  logic         frame_parity,
  input  logic [12:0]  frame_lines,
  input  logic         in_valid,
  input  logic [63:0]  in_stress,
  output logic         str_wr_valid,
  output logic [127:0] str_wr_data,
  input  logic         str_wr_ready,
  input  logic         dec_stopped,
  output logic         abort
);

  localparam int unsigned LastPixel = 1919;

  typedef enum logic [2:0] {
    EmitIdle,
    EmitLine,
    EmitTail,
    EmitFlush0,
    EmitFlush1,
    EmitFlush2,
    EmitFlush3
  } emit_state_t;

  // UNIT GATE
  // The unit clock runs during reset, so the synchronous resets behind it act.
  logic active;
  logic active_next;
  logic clk_unit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
    end else begin
      active <= active_next;
    end
  end

  osc_clock_gate u_gate_unit (
    .clk    (clk),
    .en     (active),
    .test_en(test_mode),
    .gclk   (clk_unit)
  );

  // INPUT CAPTURE
  // Entries and frame starts can arrive while the unit clock is stopped, so they are
  // captured on their own gates and handled one cycle later.
  logic        s0_entry;
  logic [63:0] s0_stress;
  logic        start_seen;
  logic        start_update;
  logic        start_parity;
  logic        capture;
  logic        encoding_now;
  logic        clk_capture;

  // Entries outside an update frame are neither captured nor wake the unit.
  assign capture = in_valid && (encoding_now || frame_start);

  osc_clock_gate u_gate_capture (
    .clk    (clk),
    .en     (capture),
    .test_en(test_mode),
    .gclk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    s0_stress <= in_stress;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_entry <= 1'b0;
      start_seen <= 1'b0;
      start_update <= 1'b0;
      start_parity <= 1'b0;
    end else begin
      s0_entry <= capture;
      start_seen <= frame_start;
      if (frame_start) begin
        start_update <= update_frame;
        start_parity <= frame_parity;
      end
    end
  end

  // FRAME AND LINE COUNTERS
  logic        clear;                // one cycle after an abort
  logic        encoding;
  logic [10:0] in_x;
  logic [12:0] in_y;
  logic        enc_parity;
  logic        s0_valid;
  logic        token_valid;
  logic [12:0] token_line;
  logic        token_parity;
  logic        token_take;
  logic [10:0] s0_x;

  assign encoding_now = start_seen ? start_update : encoding;
  assign s0_valid = s0_entry && encoding_now;

  assign s0_x = start_seen ? 11'd0 : in_x;

  // A frame start in the cycle after an abort still opens the new frame.
  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      encoding <= 1'b0;
      in_x <= 11'd0;
      in_y <= 13'd0;
      token_valid <= 1'b0;
    end else if (clear) begin
      encoding <= start_seen && start_update;
      in_x <= 11'd0;
      in_y <= 13'd0;
      enc_parity <= start_parity;
      token_valid <= 1'b0;
    end else begin
      if (start_seen) begin
        encoding <= start_update;
        in_x <= 11'd0;
        in_y <= 13'd0;
        enc_parity <= start_parity;
      end
      if (s0_valid) begin
        if (s0_x == 11'(LastPixel)) begin
          in_x <= 11'd0;
          if (in_y + 13'd1 == frame_lines) begin
            in_y <= 13'd0;
            encoding <= 1'b0;
          end else begin
            in_y <= in_y + 13'd1;
          end
        end else begin
          in_x <= s0_x + 11'd1;
        end
      end
      if (s0_valid && s0_x == 11'd0) begin
        token_valid <= 1'b1;
        token_line <= start_seen ? 13'd0 : in_y;
        token_parity <= start_seen ? start_parity : enc_parity;
      end else if (token_take) begin
        token_valid <= 1'b0;
      end
    end
  end

  // LENGTH PASS CONTROL
  logic        s1_valid;
  logic        s1_parity;
  logic        s1_line_first;
  logic [5:0]  s1_offset;
  logic        s2_valid;
  logic        s2_parity;
  logic        s2_chunk_first;
  logic        s2_chunk_last;
  logic [5:0]  s2_offset;

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (s0_valid) begin
      s1_parity <= s0_x[0];
      s1_line_first <= s0_x[10:1] == 10'd0;
      s1_offset <= s0_x[5:0];
    end
    if (s1_valid) begin
      s2_parity <= s1_parity;
      s2_chunk_first <= s1_offset[5:1] == 5'd0;
      s2_chunk_last <= s1_offset[5:1] == 5'd31;
      s2_offset <= s1_offset;
    end
  end

  // LENGTH PASS
  logic [15:0] s2_residual [4];
  logic [3:0]  s2_raw;

  for (genvar c = 0; c < 4; c++) begin : g_length
    osc_enc_length u_length (
      .clk           (clk_unit),
      .test_mode     (test_mode),
      .s0_valid      (s0_valid),
      .s0_parity     (s0_x[0]),
      .s0_line_first (s0_x[10:1] == 10'd0),
      .s0_sample     (s0_stress[16*c +: 16]),
      .s1_valid      (s1_valid),
      .s1_parity     (s1_parity),
      .s1_line_first (s1_line_first),
      .s2_valid      (s2_valid),
      .s2_parity     (s2_parity),
      .s2_chunk_first(s2_chunk_first),
      .s2_chunk_last (s2_chunk_last),
      .s2_residual   (s2_residual[c]),
      .s2_raw        (s2_raw[c])
    );
  end

  // CHUNK DECISIONS
  logic [7:0] decision_raw;
  logic       decision_ready;
  logic       decision_take;

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      decision_ready <= 1'b0;
    end else if (s2_valid && s2_offset == 6'd63) begin
      decision_ready <= 1'b1;
    end else if (decision_take) begin
      decision_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (s2_valid && s2_chunk_last) begin
      if (s2_parity) begin
        decision_raw[7:4] <= s2_raw;
      end else begin
        decision_raw[3:0] <= s2_raw;
      end
    end
  end

  // SEGMENT DELAY
  logic [63:0] delay_line [64];

  for (genvar i = 0; i < 64; i++) begin : g_delay
    logic clk_entry;

    osc_clock_gate u_gate_entry (
      .clk    (clk_unit),
      .en     (s2_valid && s2_offset == 6'(i)),
      .test_en(test_mode),
      .gclk   (clk_entry)
    );

    logic [63:0] entry;

    always_ff @(posedge clk_entry) begin
      entry <= {s2_residual[3], s2_residual[2], s2_residual[1], s2_residual[0]};
    end

    assign delay_line[i] = entry;
  end

  // EMITTER SEQUENCE
  emit_state_t emit_state;
  logic [10:0] read_x;
  logic        read_go;
  logic [7:0]  chunk_raw;
  logic [7:0]  read_raw;
  logic        pipe_busy;
  logic [7:0]  pending_mask;
  logic        line_init;
  logic        flush;
  logic        flush_parity;

  assign read_go = (emit_state == EmitLine) && (read_x[5:0] != 6'd0 || decision_ready);
  assign decision_take = read_go && read_x[5:0] == 6'd0;
  assign read_raw = (read_x[5:0] == 6'd0) ? decision_raw : chunk_raw;
  assign token_take = (emit_state == EmitIdle) && token_valid;
  assign line_init = token_take;

  always_comb begin
    flush = 1'b0;
    flush_parity = 1'b0;
    case (emit_state)
      EmitFlush0: begin
        flush = pending_mask[3:0] == 4'd0;
      end
      EmitFlush1: begin
        flush = pending_mask[7:4] == 4'd0;
        flush_parity = 1'b1;
      end
      EmitFlush2: begin
        flush = pending_mask[3:0] == 4'd0;
      end
      EmitFlush3: begin
        flush = pending_mask[7:4] == 4'd0;
        flush_parity = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      emit_state <= EmitIdle;
    end else begin
      case (emit_state)
        EmitIdle: begin
          if (token_valid) begin
            emit_state <= EmitLine;
            read_x <= 11'd0;
          end
        end
        EmitLine: begin
          if (read_go) begin
            read_x <= read_x + 11'd1;
            if (read_x == 11'(LastPixel)) begin
              emit_state <= EmitTail;
            end
          end
        end
        EmitTail: begin
          if (!pipe_busy) begin
            emit_state <= EmitFlush0;
          end
        end
        EmitFlush0: begin
          if (flush) begin
            emit_state <= EmitFlush1;
          end
        end
        EmitFlush1: begin
          if (flush) begin
            emit_state <= EmitFlush2;
          end
        end
        EmitFlush2: begin
          if (flush) begin
            emit_state <= EmitFlush3;
          end
        end
        default: begin
          if (flush) begin
            emit_state <= EmitIdle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_unit) begin
    if (decision_take) begin
      chunk_raw <= decision_raw;
    end
  end

  // EMITTER PIPELINE CONTROL
  logic        sk_valid;
  logic        sk_parity;
  logic        sk_line_first;
  logic        sk_chunk_first;
  logic [3:0]  sk_raw;
  logic [63:0] sk_residual;
  logic        sc_valid;
  logic        sc_parity;
  logic        sc_line_first;
  logic        sc_chunk_first;
  logic        sa_valid;
  logic        sa_parity;
  logic        sb_valid;
  logic        sb_parity;
  logic        clk_read;

  osc_clock_gate u_gate_read (
    .clk    (clk_unit),
    .en     (read_go),
    .test_en(test_mode),
    .gclk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    sk_residual <= delay_line[read_x[5:0]];
    sk_raw <= read_x[0] ? read_raw[7:4] : read_raw[3:0];
    sk_parity <= read_x[0];
    sk_line_first <= read_x[10:1] == 10'd0;
    sk_chunk_first <= read_x[5:1] == 5'd0;
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      sk_valid <= 1'b0;
      sc_valid <= 1'b0;
      sa_valid <= 1'b0;
      sb_valid <= 1'b0;
    end else begin
      sk_valid <= read_go;
      sc_valid <= sk_valid;
      sa_valid <= sc_valid;
      sb_valid <= sa_valid;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (sk_valid) begin
      sc_parity <= sk_parity;
      sc_line_first <= sk_line_first;
      sc_chunk_first <= sk_chunk_first;
    end
    if (sc_valid) begin
      sa_parity <= sc_parity;
    end
    if (sa_valid) begin
      sb_parity <= sa_parity;
    end
  end

  assign pipe_busy = sk_valid || sc_valid || sa_valid || sb_valid;

  // SLOT COUNTERS
  logic [8:0]  slot_tail;            // next slot to reserve
  logic [8:0]  slot_head;            // next slot to send
  logic [8:0]  slots_used;
  logic [3:0]  sb_request;
  logic [7:0]  sb_slot [4];
  logic [2:0]  request_count;
  logic        drain_read;
  logic [8:0]  slots_after;
  logic        overflow_now;

  assign slots_used = slot_tail - slot_head;

  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int c = 0; c < 4; c++) begin
      sb_slot[c] = slot_tail[7:0] + 8'(rank);
      if (sb_valid && sb_request[c]) begin
        rank = rank + 3'd1;
      end
    end
    request_count = rank;
  end

  assign slots_after = slots_used - 9'(drain_read);
  assign overflow_now = (line_init && (10'(slots_after) + 10'd9 > 10'd256))
                     || (10'(slots_after) + 10'(request_count) > 10'd256);

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      slot_tail <= 9'd0;
    end else if (line_init) begin
      slot_tail <= slot_tail + 9'd9;
    end else begin
      slot_tail <= slot_tail + 9'(request_count);
    end
  end

  // DELAY OVERRUN
  // Entries enter the segment delay as they come, and the emitters pause at
  // each line end to flush. An entry that would replace one the emitters have
  // not read abandons the stream, since nothing can hold the entries back.
  logic [6:0] delay_count;             // entries written and not yet read
  logic       overrun_now;

  assign overrun_now = s2_valid && !read_go && delay_count == 7'd64;

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      delay_count <= 7'd0;
    end else begin
      delay_count <= delay_count + 7'(s2_valid) - 7'(read_go);
    end
  end

  // ABORT
  // A decoder stopped on a header error never sends the entries still owed to
  // the encoder, so the frame's stream is abandoned as on an overflow.
  logic stop_now;

  assign stop_now = dec_stopped && encoding_now;

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      abort <= 1'b0;
      clear <= 1'b0;
    end else begin
      abort <= (overflow_now || overrun_now || stop_now) && !clear;
      clear <= (overflow_now || overrun_now || stop_now) && !clear;
    end
  end

  // HEADER
  logic         header_valid;
  logic [7:0]   header_slot;
  logic [12:0]  header_line;
  logic         header_parity;
  logic         header_write;

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      header_valid <= 1'b0;
    end else if (line_init) begin
      header_valid <= 1'b1;
    end else if (header_write) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (line_init) begin
      header_slot <= slot_tail[7:0];
      header_line <= token_line;
      header_parity <= token_parity;
    end
  end

  // EMITTERS
  logic [1:0]   pending_valid [4];
  logic [127:0] pending_data [4][2];
  logic [7:0]   pending_slot [4][2];
  logic [1:0]   pending_ack [4];
  logic [1:0]   spare_valid [4];
  logic [7:0]   spare_slot [4][2];
  logic [1:0]   current_valid [4];
  logic [7:0]   current_slot [4][2];
  logic [1:0]   next_valid [4];
  logic [7:0]   next_slot [4][2];

  for (genvar c = 0; c < 4; c++) begin : g_emit
    osc_enc_emitter u_emit (
      .clk           (clk_unit),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .clear         (clear),
      .sk_valid      (sk_valid),
      .sk_parity     (sk_parity),
      .sk_line_first (sk_line_first),
      .sk_raw        (sk_raw[c]),
      .sk_residual   (sk_residual[16*c +: 16]),
      .sc_valid      (sc_valid),
      .sc_parity     (sc_parity),
      .sc_line_first (sc_line_first),
      .sc_chunk_first(sc_chunk_first),
      .sa_valid      (sa_valid),
      .sa_parity     (sa_parity),
      .sb_request    (sb_request[c]),
      .sb_valid      (sb_valid),
      .sb_parity     (sb_parity),
      .sb_slot       (sb_slot[c]),
      .line_init     (line_init),
      .init_slot_even(slot_tail[7:0] + 8'(1 + c)),
      .init_slot_odd (slot_tail[7:0] + 8'(5 + c)),
      .flush         (flush),
      .flush_parity  (flush_parity),
      .pending_valid    (pending_valid[c]),
      .pending_data     (pending_data[c]),
      .pending_slot     (pending_slot[c]),
      .pending_ack      (pending_ack[c]),
      .spare_valid   (spare_valid[c]),
      .spare_slot    (spare_slot[c]),
      .current_valid     (current_valid[c]),
      .current_slot      (current_slot[c]),
      .next_valid    (next_valid[c]),
      .next_slot     (next_slot[c])
    );

    assign pending_mask[c] = pending_valid[c][0];
    assign pending_mask[4 + c] = pending_valid[c][1];
  end

  // SLOT FILL STATE
  // The head slot is filled once no context, pending word or header still owns it.
  logic head_owned;

  always_comb begin
    head_owned = header_valid && header_slot == slot_head[7:0];
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2; p++) begin
        if (current_valid[c][p] && current_slot[c][p] == slot_head[7:0]) begin
          head_owned = 1'b1;
        end
        if (next_valid[c][p] && next_slot[c][p] == slot_head[7:0]) begin
          head_owned = 1'b1;
        end
        if (pending_valid[c][p] && pending_slot[c][p] == slot_head[7:0]) begin
          head_owned = 1'b1;
        end
        if (spare_valid[c][p] && spare_slot[c][p] == slot_head[7:0]) begin
          head_owned = 1'b1;
        end
      end
    end
  end

  // WRITE BUFFER PORT
  // Pending words are written in round-robin order over the eight contexts, ahead
  // of the header and the drain.
  logic [2:0]   turn;                  // round-robin start
  logic [2:0]   pick;
  logic         pick_write;
  logic [127:0] pick_data;
  logic [7:0]   pick_slot;
  logic         buffer_ce;
  logic         buffer_we;
  logic [7:0]   buffer_addr;
  logic [127:0] buffer_wdata;
  logic [127:0] buffer_rdata;
  logic         drain_space;
  logic         read_pending;
  localparam int unsigned QueueDepth = 32;
  logic [5:0]   queue_count;           // words in the queue behind the port register

  always_comb begin
    logic [2:0] candidate;
    pick = turn;
    for (int i = 7; i >= 0; i--) begin
      candidate = turn + 3'(i);
      if (pending_mask[candidate]) begin
        pick = candidate;
      end
    end
  end

  assign pick_write = pending_mask != 8'd0 && !clear;

  always_ff @(posedge clk_unit) begin
    if (!rst_n) begin
      turn <= 3'd0;
    end else if (pick_write) begin
      turn <= pick + 3'd1;
    end
  end

  assign pick_data = pending_data[pick[1:0]][pick[2]];
  assign pick_slot = pending_slot[pick[1:0]][pick[2]];
  assign header_write = !pick_write && header_valid && !clear;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 2; p++) begin
        pending_ack[c][p] = pick_write && pick == 3'(4 * p + c);
      end
    end
  end

  // A read is issued while the port register, the queue and the read in flight
  // leave a place for its word.
  assign drain_space = (6'(str_wr_valid) + queue_count + 6'(read_pending)) <= 6'(QueueDepth);
  assign drain_read = !pick_write && !header_write && !clear
                   && slots_used != 9'd0 && !head_owned && drain_space;

  assign buffer_we = pick_write || header_write;
  assign buffer_ce = buffer_we || drain_read;

  always_comb begin
    if (pick_write) begin
      buffer_addr = pick_slot;
      buffer_wdata = pick_data;
    end else if (header_write) begin
      buffer_addr = header_slot;
      buffer_wdata = {98'd0, header_line, header_parity, 16'h5AC3};
    end else begin
      buffer_addr = slot_head[7:0];
      buffer_wdata = pick_data;
    end
  end

  osc_sram_256x128 u_wrbuf (
    .clk  (clk),
    .ce   (buffer_ce),
    .we   (buffer_we),
    .addr (buffer_addr),
    .wdata(buffer_wdata),
    .rdata(buffer_rdata)
  );

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      slot_head <= 9'd0;
    end else if (drain_read) begin
      slot_head <= slot_head + 9'd1;
    end
  end

  // DRAIN TO THE PORT
  // The drain reads the buffer in every port cycle the writes leave, whatever
  // str_wr_ready does, into a queue of 32 words behind the port register. The
  // queue holds what a stall within the write credit lets the port's free
  // cycles read (doc/spec.rst, write stall tolerance).
  logic         out_take;
  logic         out_load;
  logic         queue_any;
  logic         queue_push;
  logic         queue_pop;
  logic [4:0]   queue_wr;
  logic [4:0]   queue_rd;
  logic [127:0] queue_data [QueueDepth];
  logic         clk_out;

  assign out_take = str_wr_valid && str_wr_ready;
  assign queue_any = queue_count != 6'd0;

  // The queue holds words only while the port register holds one.
  assign out_load = out_take ? (queue_any || read_pending) : (!str_wr_valid && read_pending);
  assign queue_pop = out_take && queue_any;
  assign queue_push = read_pending && str_wr_valid && (queue_any || !out_take);

  // The port registers hang on the ungated clock or behind a single gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      str_wr_valid <= 1'b0;
    end else if (clear) begin
      str_wr_valid <= str_wr_valid && !out_take;
    end else begin
      str_wr_valid <= (str_wr_valid && !out_take) || queue_any || read_pending;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n || clear) begin
      read_pending <= 1'b0;
      queue_count <= 6'd0;
      queue_wr <= 5'd0;
      queue_rd <= 5'd0;
    end else begin
      read_pending <= drain_read;
      queue_count <= queue_count + 6'(queue_push) - 6'(queue_pop);
      if (queue_push) begin
        queue_wr <= queue_wr + 5'd1;
      end
      if (queue_pop) begin
        queue_rd <= queue_rd + 5'd1;
      end
    end
  end

  osc_clock_gate u_gate_out (
    .clk    (clk),
    .en     (out_load),
    .test_en(test_mode),
    .gclk   (clk_out)
  );

  for (genvar i = 0; i < QueueDepth; i++) begin : g_queue
    logic clk_entry;

    osc_clock_gate u_gate_entry (
      .clk    (clk_unit),
      .en     (queue_push && queue_wr == 5'(i)),
      .test_en(test_mode),
      .gclk   (clk_entry)
    );

    logic [127:0] entry;

    always_ff @(posedge clk_entry) begin
      entry <= buffer_rdata;
    end

    assign queue_data[i] = entry;
  end

  // Data selects do not depend on str_wr_ready, which only reaches the valid flop
  // and the gate enables.
  always_ff @(posedge clk_out) begin
    str_wr_data <= queue_any ? queue_data[queue_rd] : buffer_rdata;
  end

  // ACTIVITY
  assign active_next = capture || frame_start || s0_entry || start_seen
                    || s1_valid || s2_valid || read_go || pipe_busy
                    || (emit_state != EmitIdle && emit_state != EmitLine)
                    || token_valid || pending_mask != 8'd0 || header_valid
                    || (slots_used != 9'd0 && !head_owned && drain_space)
                    || read_pending || queue_any || str_wr_valid || abort || clear
                    || (dec_stopped && encoding);

endmodule
