// Emitter of one color: rebuilds each code and packs both parities into 128-bit words.
module osc_enc_emitter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         clear,            // cycle after an abort

  // STAGE K, residual from the delay
  input  logic         sk_valid,
  input  logic         sk_parity,
  input  logic         sk_line_first,
  input  logic         sk_raw,
  input  logic [15:0]  sk_residual,

  // STAGE C
  input  logic         sc_valid,
  input  logic         sc_parity,
  input  logic         sc_line_first,
  input  logic         sc_chunk_first,

  // STAGE A
  input  logic         sa_valid,
  input  logic         sa_parity,
  output logic         sb_request,       // registered request of the sample in stage B

  // STAGE B
  input  logic         sb_valid,
  input  logic         sb_parity,
  input  logic [7:0]   sb_slot,          // slot granted to the request in stage B

  // LINE START AND FLUSH
  input  logic         line_init,
  input  logic [7:0]   init_slot_even,
  input  logic [7:0]   init_slot_odd,
  input  logic         flush,
  input  logic         flush_parity,

  // PENDING WORDS
  output logic [1:0]   pending_valid,
  output logic [127:0] pending_data [2],
  output logic [7:0]   pending_slot [2],
  input  logic [1:0]   pending_ack,
  output logic [1:0]   spare_valid,      // second pending word behind the first
  output logic [7:0]   spare_slot [2],

  // OUTSTANDING SLOTS
  output logic [1:0]   current_valid,
  output logic [7:0]   current_slot [2],
  output logic [1:0]   next_valid,
  output logic [7:0]   next_slot [2]
);

  // CONTEXT STATE
  logic [3:0]   k_param [2];
  logic [15:0]  predictor [2];
  logic [6:0]   position [2];
  logic [127:0] partial [2];
  logic [1:0]   partial_live;

  // CLOCK GATES
  logic       clk_sc;
  logic       clk_sa;
  logic       clk_sb;
  logic       clk_k [2];
  logic       clk_pred [2];
  logic       clk_partial [2];
  logic       clk_pending [2];
  logic       clk_spare [2];
  logic       write_k [2];
  logic       write_pred [2];
  logic       write_partial [2];
  logic       write_pending [2];
  logic       load_pending [2];
  logic       load_spare [2];
  logic       pending_occupied [2];

  osc_clock_gate u_gate_sc (
    .clk    (clk),
    .en     (sk_valid),
    .test_en(test_mode),
    .gclk   (clk_sc)
  );

  osc_clock_gate u_gate_sa (
    .clk    (clk),
    .en     (sc_valid),
    .test_en(test_mode),
    .gclk   (clk_sa)
  );

  osc_clock_gate u_gate_sb (
    .clk    (clk),
    .en     (sa_valid),
    .test_en(test_mode),
    .gclk   (clk_sb)
  );

  for (genvar p = 0; p < 2; p++) begin : g_gate
    assign write_k[p] = sk_valid && (sk_parity == 1'(p));
    assign write_pred[p] = sc_valid && (sc_parity == 1'(p));

    osc_clock_gate u_gate_k (
      .clk    (clk),
      .en     (write_k[p]),
      .test_en(test_mode),
      .gclk   (clk_k[p])
    );

    osc_clock_gate u_gate_pred (
      .clk    (clk),
      .en     (write_pred[p]),
      .test_en(test_mode),
      .gclk   (clk_pred[p])
    );

    osc_clock_gate u_gate_partial (
      .clk    (clk),
      .en     (write_partial[p]),
      .test_en(test_mode),
      .gclk   (clk_partial[p])
    );

    osc_clock_gate u_gate_pending (
      .clk    (clk),
      .en     (load_pending[p]),
      .test_en(test_mode),
      .gclk   (clk_pending[p])
    );

    osc_clock_gate u_gate_spare (
      .clk    (clk),
      .en     (load_spare[p]),
      .test_en(test_mode),
      .gclk   (clk_spare[p])
    );
  end

  // STAGE K: QUOTIENT, LENGTH AND NEXT K
  logic [3:0]  sk_k;
  logic [15:0] sk_quotient;
  logic        sk_escape;
  logic [3:0]  sk_m;
  logic [5:0]  sk_length;
  logic [3:0]  sk_k_update;

  assign sk_k = sk_line_first ? 4'd0 : k_param[sk_parity];
  assign sk_quotient = sk_residual >> sk_k;
  assign sk_escape = |sk_quotient[15:4];
  assign sk_m = sk_quotient[3:0];

  always_comb begin
    if (sk_raw) begin
      sk_length = 6'd16;
    end else if (sk_escape) begin
      sk_length = 6'd32;
    end else begin
      sk_length = 6'(sk_m) + 6'(sk_k) + 6'd1;
    end
  end

  always_comb begin
    if (sk_raw) begin
      sk_k_update = sk_k;
    end else if (sk_escape) begin
      sk_k_update = (sk_k >= 4'd13) ? 4'd15 : sk_k + 4'd2;
    end else if (sk_m == 4'd0) begin
      sk_k_update = (sk_k == 4'd0) ? 4'd0 : sk_k - 4'd1;
    end else if (sk_m == 4'd1) begin
      sk_k_update = sk_k;
    end else begin
      sk_k_update = (sk_k == 4'd15) ? 4'd15 : sk_k + 4'd1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_k
    logic [3:0] value;

    always_ff @(posedge clk_k[p]) begin
      value <= sk_k_update;
    end

    assign k_param[p] = value;
  end

  logic [15:0] sc_residual;
  logic [3:0]  sc_m;
  logic        sc_escape;
  logic        sc_raw;
  logic [3:0]  sc_k;
  logic [5:0]  sc_length;

  always_ff @(posedge clk_sc) begin
    sc_residual <= sk_residual;
    sc_m <= sk_m;
    sc_escape <= sk_escape;
    sc_raw <= sk_raw;
    sc_k <= sk_k;
    sc_length <= sk_length;
  end

  // STAGE C: SAMPLE AND CODE BITS
  logic [15:0] sc_error;
  logic [15:0] sc_sample;
  logic [15:0] sc_prefix;
  logic [15:0] sc_suffix_mask;
  logic [31:0] sc_suffix;
  logic [31:0] sc_coded;
  logic [31:0] sc_body;
  logic [32:0] sc_code;

  assign sc_error = {1'b0, sc_residual[15:1]} ^ {16{sc_residual[0]}};
  assign sc_sample = (sc_line_first ? 16'd0 : predictor[sc_parity]) + sc_error;
  assign sc_prefix = ~(16'hFFFF << sc_m);
  assign sc_suffix_mask = ~(16'hFFFF << sc_k);
  assign sc_suffix = {16'd0, sc_residual & sc_suffix_mask} << (5'(sc_m) + 5'd1);
  assign sc_coded = {16'd0, sc_prefix} | sc_suffix;

  always_comb begin
    if (sc_raw) begin
      sc_body = {16'd0, sc_sample};
    end else if (sc_escape) begin
      sc_body = {sc_sample, 16'hFFFF};
    end else begin
      sc_body = sc_coded;
    end
  end

  assign sc_code = sc_chunk_first ? {sc_body, sc_raw} : {1'b0, sc_body};

  for (genvar p = 0; p < 2; p++) begin : g_pred
    logic [15:0] value;

    always_ff @(posedge clk_pred[p]) begin
      value <= sc_sample;
    end

    assign predictor[p] = value;
  end

  logic [32:0] sa_code;
  logic [5:0]  sa_length;

  always_ff @(posedge clk_sa) begin
    sa_code <= sc_code;
    sa_length <= sc_length + 6'(sc_chunk_first);
  end

  // STAGE A: POSITION, REQUEST, FINE SHIFT
  logic [6:0]  sa_position;
  logic [7:0]  sa_end;
  logic        sa_complete;
  logic        sa_request;
  logic [39:0] sa_fine;

  assign sa_position = position[sa_parity];
  assign sa_end = 8'(sa_position) + 8'(sa_length);
  assign sa_complete = sa_end[7];
  assign sa_request = sa_complete ? (sa_end[6:0] != 7'd0) : !next_valid[sa_parity];
  assign sa_fine = {7'd0, sa_code} << sa_position[2:0];

  logic [39:0] sb_fine;
  logic [3:0]  sb_coarse;
  logic [6:0]  sb_end;
  logic        sb_complete;

  always_ff @(posedge clk_sb) begin
    sb_fine <= sa_fine;
    sb_coarse <= sa_position[6:3];
    sb_end <= sa_end[6:0];
    sb_complete <= sa_complete;
    sb_request <= sa_request;
  end

  // STAGE B: PACK INTO THE WORD
  logic         sb_flush;
  logic         sb_context;
  logic [159:0] sb_shifted;
  logic [127:0] sb_partial;
  logic [159:0] sb_merged;
  logic         sb_done;
  logic [127:0] sb_partial_next;

  assign sb_flush = flush && current_valid[flush_parity];
  assign sb_context = flush ? flush_parity : sb_parity;
  assign sb_shifted = {120'd0, sb_fine} << {sb_coarse, 3'b000};
  assign sb_partial = partial_live[sb_context] ? partial[sb_context] : 128'd0;
  assign sb_merged = {32'd0, sb_partial} | (flush ? 160'd0 : sb_shifted);
  assign sb_done = flush ? sb_flush : (sb_valid && sb_complete);
  assign sb_partial_next = sb_complete ? {96'd0, sb_merged[159:128]} : sb_merged[127:0];

  for (genvar p = 0; p < 2; p++) begin : g_partial
    assign write_partial[p] = sb_valid && !flush && (sb_parity == 1'(p));
    assign write_pending[p] = sb_done && (sb_context == 1'(p));

    logic [127:0] partial_value;
    logic [127:0] pending_value;
    logic [7:0]   pending_target;
    logic [127:0] spare_value;
    logic [7:0]   spare_target;
    logic         spare_move;

    // A completed word waits in the pending register. When all eight contexts finish
    // words together, a context can finish its next word in six cycles, before the
    // round robin reaches it, so that word waits behind in the spare register.
    assign spare_move = pending_ack[p] && spare_valid[p];
    assign pending_occupied[p] = (pending_valid[p] && !pending_ack[p]) || spare_move;
    assign load_pending[p] = spare_move || (write_pending[p] && !pending_occupied[p]);
    assign load_spare[p] = write_pending[p] && pending_occupied[p];

    always_ff @(posedge clk_partial[p]) begin
      partial_value <= sb_partial_next;
    end

    always_ff @(posedge clk_pending[p]) begin
      if (spare_move) begin
        pending_value <= spare_value;
        pending_target <= spare_target;
      end else begin
        pending_value <= sb_merged[127:0];
        pending_target <= current_slot[p];
      end
    end

    always_ff @(posedge clk_spare[p]) begin
      spare_value <= sb_merged[127:0];
      spare_target <= current_slot[p];
    end

    assign partial[p] = partial_value;
    assign pending_data[p] = pending_value;
    assign pending_slot[p] = pending_target;
    assign spare_slot[p] = spare_target;
  end

  // CONTEXT CONTROL
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n || clear) begin
        pending_valid[p] <= 1'b0;
        spare_valid[p] <= 1'b0;
      end else begin
        pending_valid[p] <= pending_occupied[p] || write_pending[p];
        spare_valid[p] <= (spare_valid[p] && !pending_ack[p]) || load_spare[p];
      end

      if (!rst_n || clear) begin
        current_valid[p] <= 1'b0;
        next_valid[p] <= 1'b0;
        partial_live[p] <= 1'b0;
      end else if (line_init) begin
        current_valid[p] <= 1'b1;
        next_valid[p] <= 1'b0;
        partial_live[p] <= 1'b0;
        position[p] <= 7'd0;
        current_slot[p] <= (p == 0) ? init_slot_even : init_slot_odd;
      end else begin
        if (flush && flush_parity == 1'(p)) begin
          if (current_valid[p]) begin
            current_valid[p] <= next_valid[p];
            current_slot[p] <= next_slot[p];
            next_valid[p] <= 1'b0;
            partial_live[p] <= 1'b0;
            position[p] <= 7'd0;
          end
        end else if (sb_valid && sb_parity == 1'(p)) begin
          partial_live[p] <= 1'b1;
          position[p] <= sb_end;
          if (sb_complete) begin
            current_slot[p] <= next_slot[p];
          end
          if (sb_request) begin
            next_valid[p] <= 1'b1;
            next_slot[p] <= sb_slot;
          end else if (sb_complete) begin
            next_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
