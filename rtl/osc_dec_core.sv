// Rice decoder of one color with an even and an odd context, two cycles a sample each.
module osc_dec_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // STAGE A, issue and extraction
  input  logic         a_valid,
  input  logic         a_parity,
  input  logic         a_chunk_first,
  output logic [1:0]   a_ready,          // context may take a sample without its next word

  // STAGE B, prefix and new position
  input  logic         b_valid,
  input  logic         b_parity,
  input  logic         b_chunk_first,
  output logic         b_request,

  // STAGE C, suffix
  input  logic         c_valid,

  // STAGE D, sample
  input  logic         d_valid,
  input  logic         d_parity,

  // STAGE E, sample to the stress FIFO
  input  logic         e_parity,
  output logic [15:0]  e_sample,

  // WORD SERVICE AND LINE START
  input  logic         serve,
  input  logic         serve_parity,
  input  logic [127:0] serve_word,
  input  logic         line_init,
  output logic [29:0]  header_bits
);

  // CONTEXT STATE
  logic [127:0] word0 [2];
  logic [127:0] word1 [2];
  logic [1:0]   word1_valid;
  logic [1:0]   requested;
  logic [6:0]   pointer [2];
  logic [3:0]   k_param [2];
  logic [1:0]   raw_chunk;
  logic [15:0]  predictor [2];

  // CLOCK GATES
  logic       clk_b;
  logic       clk_c;
  logic       clk_d;
  logic       shift [2];
  logic       load_word0 [2];
  logic       load_word1 [2];
  logic       load_pred [2];
  logic       clk_word0 [2];
  logic       clk_word1 [2];
  logic       clk_pred [2];

  osc_clock_gate u_gate_b (
    .clk    (clk),
    .en     (a_valid),
    .test_en(test_mode),
    .gclk   (clk_b)
  );

  osc_clock_gate u_gate_c (
    .clk    (clk),
    .en     (b_valid),
    .test_en(test_mode),
    .gclk   (clk_c)
  );

  osc_clock_gate u_gate_d (
    .clk    (clk),
    .en     (c_valid),
    .test_en(test_mode),
    .gclk   (clk_d)
  );

  for (genvar p = 0; p < 2; p++) begin : g_gate
    assign load_word0[p] = shift[p] || line_init;
    assign load_word1[p] = serve && serve_parity == 1'(p);
    assign load_pred[p] = (d_valid && d_parity == 1'(p)) || line_init;

    osc_clock_gate u_gate_word0 (
      .clk    (clk),
      .en     (load_word0[p]),
      .test_en(test_mode),
      .gclk   (clk_word0[p])
    );

    osc_clock_gate u_gate_word1 (
      .clk    (clk),
      .en     (load_word1[p]),
      .test_en(test_mode),
      .gclk   (clk_word1[p])
    );

    osc_clock_gate u_gate_pred (
      .clk    (clk),
      .en     (load_pred[p]),
      .test_en(test_mode),
      .gclk   (clk_pred[p])
    );
  end

  // Without its next word a context takes a sample only while its pointer is at
  // bit 94 or below, so even a 33-bit sample ends inside the current word.
  assign a_ready[0] = word1_valid[0] || pointer[0] <= 7'd94;
  assign a_ready[1] = word1_valid[1] || pointer[1] <= 7'd94;

  // STAGE A: EXTRACT 33 BITS AT THE POINTER
  logic [160:0] a_window;
  logic [32:0]  a_shifted;
  logic [6:0]   a_pointer;
  logic [3:0]   a_k;

  assign a_pointer = pointer[a_parity];
  assign a_k = k_param[a_parity];
  assign a_window = {word1[a_parity][32:0], word0[a_parity]};
  assign a_shifted = 33'(a_window >> a_pointer);

  logic [32:0] b_bits;
  logic [3:0]  b_k;
  logic [7:0]  b_coded_base;
  logic [7:0]  b_raw_end;
  logic [7:0]  b_escape_end;
  logic        b_raw_chunk;

  always_ff @(posedge clk_b) begin
    b_bits <= a_shifted[32:0];
    b_k <= a_k;
    b_coded_base <= 8'(a_pointer) + 8'(a_k) + 8'(a_chunk_first) + 8'd1;
    b_raw_end <= 8'(a_pointer) + 8'(a_chunk_first) + 8'd16;
    b_escape_end <= 8'(a_pointer) + 8'(a_chunk_first) + 8'd32;
    b_raw_chunk <= raw_chunk[a_parity];
  end

  // STAGE B: PREFIX COUNT, NEW POINTER AND K
  logic        b_raw;
  logic [31:0] b_code;
  logic [3:0]  b_ones;
  logic        b_escape;
  logic [7:0]  b_end;
  logic        b_shift;
  logic [3:0]  b_k_next;

  assign b_raw = b_chunk_first ? b_bits[0] : b_raw_chunk;
  assign b_code = b_chunk_first ? b_bits[32:1] : b_bits[31:0];
  assign b_escape = &b_code[15:0];

  always_comb begin
    b_ones = 4'd15;
    for (int i = 14; i >= 0; i--) begin
      if (!b_code[i]) begin
        b_ones = 4'(i);
      end
    end
  end

  always_comb begin
    if (b_raw) begin
      b_end = b_raw_end;
    end else if (b_escape) begin
      b_end = b_escape_end;
    end else begin
      b_end = b_coded_base + 8'(b_ones);
    end
  end

  always_comb begin
    if (b_raw) begin
      b_k_next = b_k;
    end else if (b_escape) begin
      b_k_next = (b_k >= 4'd13) ? 4'd15 : b_k + 4'd2;
    end else if (b_ones == 4'd0) begin
      b_k_next = (b_k == 4'd0) ? 4'd0 : b_k - 4'd1;
    end else if (b_ones == 4'd1) begin
      b_k_next = b_k;
    end else begin
      b_k_next = (b_k == 4'd15) ? 4'd15 : b_k + 4'd1;
    end
  end

  assign b_shift = b_end[7];
  assign b_request = b_shift ? (b_end[6:0] != 7'd0) : !requested[b_parity];
  assign shift[0] = b_valid && b_shift && !b_parity;
  assign shift[1] = b_valid && b_shift && b_parity;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (!rst_n) begin
        word1_valid[p] <= 1'b0;
        requested[p] <= 1'b0;
        raw_chunk[p] <= 1'b0;
        pointer[p] <= 7'd0;
        k_param[p] <= 4'd0;
      end else if (line_init) begin
        word1_valid[p] <= 1'b0;
        requested[p] <= 1'b0;
        raw_chunk[p] <= 1'b0;
        pointer[p] <= 7'd0;
        k_param[p] <= 4'd0;
      end else begin
        if (load_word1[p]) begin
          word1_valid[p] <= 1'b1;
        end else if (shift[p]) begin
          word1_valid[p] <= 1'b0;
        end
        if (b_valid && b_parity == 1'(p)) begin
          requested[p] <= b_shift ? (b_end[6:0] != 7'd0) : 1'b1;
          raw_chunk[p] <= b_raw;
          pointer[p] <= b_end[6:0];
          k_param[p] <= b_k_next;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_window
    logic [127:0] value0;
    logic [127:0] value1;

    always_ff @(posedge clk_word0[p]) begin
      value0 <= value1;
    end

    always_ff @(posedge clk_word1[p]) begin
      value1 <= serve_word;
    end

    assign word0[p] = value0;
    assign word1[p] = value1;
  end

  assign header_bits = word1[0][29:0];

  logic [31:0] c_code;
  logic [3:0]  c_ones;
  logic        c_escape;
  logic        c_raw;
  logic [3:0]  c_k;

  always_ff @(posedge clk_c) begin
    c_code <= b_code;
    c_ones <= b_ones;
    c_escape <= b_escape;
    c_raw <= b_raw;
    c_k <= b_k;
  end

  // STAGE C: SUFFIX AND MAPPED VALUE
  logic [15:0] c_tail;
  logic [15:0] c_mask;
  logic [15:0] c_value;
  logic        c_direct;

  assign c_tail = 16'(c_code >> (5'(c_ones) + 5'd1));
  assign c_mask = ~(16'hFFFF << c_k);
  assign c_direct = c_raw || c_escape;

  always_comb begin
    if (c_raw) begin
      c_value = c_code[15:0];
    end else if (c_escape) begin
      c_value = c_code[31:16];
    end else begin
      c_value = (16'(c_ones) << c_k) | (c_tail & c_mask);
    end
  end

  logic [15:0] d_value;
  logic        d_direct;

  always_ff @(posedge clk_d) begin
    d_value <= c_value;
    d_direct <= c_direct;
  end

  // STAGE D: PREDICTION
  logic [15:0] d_error;
  logic [15:0] d_sample;

  assign d_error = {1'b0, d_value[15:1]} ^ {16{d_value[0]}};
  assign d_sample = d_direct ? d_value : predictor[d_parity] + d_error;

  for (genvar p = 0; p < 2; p++) begin : g_pred
    logic [15:0] value;

    always_ff @(posedge clk_pred[p]) begin
      value <= line_init ? 16'd0 : d_sample;
    end

    assign predictor[p] = value;
  end

  assign e_sample = predictor[e_parity];

endmodule
