// Length pass of one color: residual, Rice code length, k and chunk decision for both parities.
module osc_enc_length (
  input  logic        clk,
  input  logic        test_mode,

  // STAGE 0, input register
  input  logic        s0_valid,
  input  logic        s0_parity,
  input  logic        s0_line_first,
  input  logic [15:0] s0_sample,

  // STAGE 1
  input  logic        s1_valid,
  input  logic        s1_parity,
  input  logic        s1_line_first,

  // STAGE 2
  input  logic        s2_valid,
  input  logic        s2_parity,
  input  logic        s2_chunk_first,
  input  logic        s2_chunk_last,
  output logic [15:0] s2_residual,     // zig-zag residual, written into the delay
  output logic        s2_raw           // chunk decision, meaningful with s2_chunk_last
);

  logic [15:0] predictor [2];
  logic [3:0]  k_param [2];
  logic [10:0] chunk_sum [2];

  logic [15:0] s1_residual;
  logic [5:0]  s2_length;
  logic [3:0]  s2_k_used;
  logic [3:0]  s2_k_update;

  // CLOCK GATES
  logic clk_s0;
  logic clk_s1;
  logic clk_pred [2];
  logic clk_ctx [2];

  osc_clock_gate u_gate_s0 (
    .clk    (clk),
    .en     (s0_valid),
    .test_en(test_mode),
    .gclk   (clk_s0)
  );

  osc_clock_gate u_gate_s1 (
    .clk    (clk),
    .en     (s1_valid),
    .test_en(test_mode),
    .gclk   (clk_s1)
  );

  for (genvar p = 0; p < 2; p++) begin : g_gate
    osc_clock_gate u_gate_pred (
      .clk    (clk),
      .en     (s0_valid && (s0_parity == 1'(p))),
      .test_en(test_mode),
      .gclk   (clk_pred[p])
    );

    osc_clock_gate u_gate_ctx (
      .clk    (clk),
      .en     (s2_valid && (s2_parity == 1'(p))),
      .test_en(test_mode),
      .gclk   (clk_ctx[p])
    );
  end

  // STAGE 0: RESIDUAL
  logic [15:0] s0_prev;
  logic [15:0] s0_error;

  assign s0_prev = s0_line_first ? 16'd0 : predictor[s0_parity];
  assign s0_error = s0_sample - s0_prev;

  always_ff @(posedge clk_s0) begin
    s1_residual <= {s0_error[14:0], 1'b0} ^ {16{s0_error[15]}};
  end

  for (genvar p = 0; p < 2; p++) begin : g_pred
    logic [15:0] value;

    always_ff @(posedge clk_pred[p]) begin
      value <= s0_sample;
    end

    assign predictor[p] = value;
  end

  // STAGE 1: CODE LENGTH AND K UPDATE
  logic [3:0]  s1_k;
  logic [15:0] s1_quotient;
  logic        s1_escape;
  logic [3:0]  s1_m;
  logic [5:0]  s1_length;
  logic [3:0]  s1_k_update;

  assign s1_k = s1_line_first ? 4'd0 : k_param[s1_parity];
  assign s1_quotient = s1_residual >> s1_k;
  assign s1_escape = |s1_quotient[15:4];
  assign s1_m = s1_quotient[3:0];
  assign s1_length = s1_escape ? 6'd32 : 6'(s1_m) + 6'(s1_k) + 6'd1;

  always_comb begin
    if (s1_escape) begin
      s1_k_update = (s1_k >= 4'd13) ? 4'd15 : s1_k + 4'd2;
    end else if (s1_m == 4'd0) begin
      s1_k_update = (s1_k == 4'd0) ? 4'd0 : s1_k - 4'd1;
    end else if (s1_m == 4'd1) begin
      s1_k_update = s1_k;
    end else begin
      s1_k_update = (s1_k == 4'd15) ? 4'd15 : s1_k + 4'd1;
    end
  end

  always_ff @(posedge clk_s1) begin
    s2_residual <= s1_residual;
    s2_length <= s1_length;
    s2_k_used <= s1_k;
    s2_k_update <= s1_k_update;
  end

  // STAGE 2: CHUNK SUM AND DECISION
  logic [10:0] s2_sum;

  assign s2_sum = (s2_chunk_first ? 11'd0 : chunk_sum[s2_parity]) + 11'(s2_length);
  assign s2_raw = s2_sum[10] || s2_sum[9];

  // A raw chunk leaves k where it was at the chunk start.
  for (genvar p = 0; p < 2; p++) begin : g_ctx
    logic [10:0] sum;
    logic [3:0]  start;
    logic [3:0]  param;

    always_ff @(posedge clk_ctx[p]) begin
      sum <= s2_sum;
      if (s2_chunk_first) begin
        start <= s2_k_used;
      end
      if (s2_chunk_last && s2_raw) begin
        param <= start;
      end else begin
        param <= s2_k_update;
      end
    end

    assign chunk_sum[p] = sum;
    assign k_param[p] = param;
  end

endmodule
