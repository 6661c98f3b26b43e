// The saturation count beside a mutated copy of itself, on the same inputs.
module osc_sat_count_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       test_mode,
  input logic       entry,
  input logic       frame_first,
  input logic       frame_last,
  input logic [3:0] sat
);

  logic [23:0] count_original;
  logic [23:0] count_mutant;

  osc_sat_count original (
    .clk,
    .rst_n,
    .test_mode,
    .entry,
    .frame_first,
    .frame_last,
    .sat,
    .count(count_original)
  );

  osc_sat_count_mutant mutant (
    .clk,
    .rst_n,
    .test_mode,
    .entry,
    .frame_first,
    .frame_last,
    .sat,
    .count(count_mutant)
  );

  // COMMON START
  // The running count has no reset, so both copies start from one arbitrary state. It holds until the first
  // rising edge of clk, because no flop of either copy loads before it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (original.running == mutant.running);
      assume (count_original == count_mutant);
    end
  end

  // PROPERTIES
  // The running counts are compared as well. A difference there reaches the output only at a frame's last
  // entry, which may lie beyond any depth of induction, so without it the induction would not close.
  always_comb begin
    count_equal: assert (count_original == count_mutant);
    running_equal: assert (original.running == mutant.running);
  end

endmodule
