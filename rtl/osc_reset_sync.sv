// Reset synchronizer: both edges of the reset are taken on the second clock edge.
module osc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic synced;
  logic bypass;

  // The flops behind this reset use it as a synchronous input, so assertion is
  // synchronized as well as release and both edges are timed as ordinary paths.
  osc_sync u_sync (
    .clk(clk),
    .d  (rst_n_in),
    .q  (synced)
  );

  // Scan test drives the reset straight from the port. The bypass gate is a
  // kit cell so that synthesis cannot merge the port into the select logic,
  // where functional mode's case analysis on test_mode would no longer cut it.
  AND2x2_ASAP7_75t_L u_bypass (
    .A(test_mode),
    .B(rst_n_in),
    .Y(bypass)
  );

  assign rst_n_out = bypass | (!test_mode & synced);

endmodule
