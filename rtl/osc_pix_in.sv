// Pixel input register (stage 0) with the column, line and frame counters.
module osc_pix_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // PIXEL PORTS
  input  logic        pix_in_valid,
  input  logic [47:0] pix_in_data,
  input  logic        pix_in_sol,
  input  logic        pix_in_sof,

  // UPDATE CONTROL
  input  logic        upd_all,
  input  logic        upd_once,
  output logic        upd_once_clear,
  output logic [15:0] frame_count,

  // STAGE 0
  output logic        s0_valid,
  output logic        s0_sol,
  output logic        s0_sof,
  output logic [47:0] s0_data,
  output logic [10:0] s0_x,
  output logic [12:0] s0_y,
  output logic        frame_update,
  output logic        frame_parity
);

  logic        data_clk;
  logic        count_clk;
  logic [10:0] column_next;                // x of the next pixel unless it starts a line
  logic [12:0] line_current;
  logic [12:0] line_next;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_sol   <= 1'b0;
      s0_sof   <= 1'b0;
    end else begin
      s0_valid <= pix_in_valid;
      s0_sol   <= pix_in_sol;
      s0_sof   <= pix_in_sof;
    end
  end

  osc_clock_gate u_data_gate (
    .clk    (clk),
    .en     (pix_in_valid),
    .test_en(test_mode),
    .gclk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    s0_data <= pix_in_data;
  end

  // PIXEL POSITION
  assign s0_x = s0_sol ? 11'd0 : column_next;
  assign s0_y = s0_sof ? 13'd0 : (s0_sol ? line_next : line_current);

  // COUNTERS AND FRAME STATE
  osc_clock_gate u_count_gate (
    .clk    (clk),
    .en     (s0_valid | ~rst_n),
    .test_en(test_mode),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      column_next  <= '0;
      line_current <= '0;
      line_next    <= 13'd1;
      frame_count  <= '0;
      frame_update <= 1'b0;
    end else begin
      column_next  <= s0_x + 11'd1;
      line_current <= s0_y;
      line_next    <= s0_y + 13'd1;
      if (s0_sof) begin
        frame_count  <= frame_count + 16'd1;
        frame_update <= upd_all | upd_once;
      end
    end
  end

  // The clear pulse must also fall when no pixel follows, so it sits on the free clock.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_once_clear <= 1'b0;
    end else begin
      upd_once_clear <= s0_valid & s0_sof & upd_once;
    end
  end

  assign frame_parity = frame_count[0];

endmodule
