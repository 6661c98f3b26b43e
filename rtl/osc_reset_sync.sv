// Reset synchronizer: asynchronous assertion, release on the second edge.
module osc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic bypass;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan test drives the reset straight from the port. The bypass gate is a
  // kit cell so that synthesis cannot merge the port into the select logic,
  // where functional mode's case analysis on test_mode would no longer cut it.
  AND2x2_ASAP7_75t_L u_bypass (
    .A(test_mode),
    .B(rst_n_in),
    .Y(bypass)
  );

  assign rst_n_out = bypass | (!test_mode & stage2);

endmodule
