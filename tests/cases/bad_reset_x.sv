// Reset synchronizer that never asserts its output, so no control register is reset.
module osc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  assign rst_n_out = 1'b1;

endmodule
