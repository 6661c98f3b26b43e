// Weighted luminance of each input pixel, summed over the zones of the current zone row.
module osc_zone_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // CONFIGURATION
  input  logic [31:0]  luma_weights,
  input  logic [12:0]  frame_lines,

  // STAGE 0
  input  logic         s0_valid,
  input  logic         s0_sol,
  input  logic         s0_sof,
  input  logic [47:0]  s0_data,
  input  logic [10:0]  s0_x,
  input  logic [12:0]  s0_y,

  // ZONE OF THE STAGE 1 PIXEL
  output logic [2:0]   zone_x,
  output logic [4:0]   zone_y,

  // ZONE TRANSFER
  output logic         zone_toggle,
  output logic [255:0] zone_sums,
  output logic [4:0]   zone_row,
  output logic         ev_zone_row
);

  logic        unit_clk;
  logic        stage_clk;
  logic        hold_clk;
  logic        active;
  logic        valid1;
  logic        row_end1;
  logic [13:0] luma1;

  logic [7:0]  column_count;               // position inside the zone, last pixel
  logic [2:0]  column_zone;
  logic [7:0]  line_count;
  logic [4:0]  line_zone;
  logic [7:0]  column_count0;
  logic [2:0]  column_zone0;
  logic [7:0]  line_count0;
  logic [4:0]  line_zone0;
  logic        row_end0;
  // verilator lint_off UNUSEDSIGNAL
  logic [21:0] luma_sum0;
  // verilator lint_on UNUSEDSIGNAL

  logic [31:0] sums [8];
  logic [31:0] sum_next;

  // UNIT CLOCK
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= s0_valid | valid1;
    end
  end

  osc_clock_gate u_unit_gate (
    .clk    (clk),
    .en     (active | s0_valid | ~rst_n),
    .test_en(test_mode),
    .gclk   (unit_clk)
  );

  // ZONE POSITION OF THE STAGE 0 PIXEL
  always_comb begin
    if (s0_sol) begin
      column_count0 = 8'd0;
      column_zone0  = 3'd0;
    end else if (column_count == 8'd239) begin
      column_count0 = 8'd0;
      column_zone0  = column_zone + 3'd1;
    end else begin
      column_count0 = column_count + 8'd1;
      column_zone0  = column_zone;
    end

    if (s0_sof) begin
      line_count0 = 8'd0;
      line_zone0  = 5'd0;
    end else if (s0_sol && line_count == 8'd239) begin
      line_count0 = 8'd0;
      line_zone0  = line_zone + 5'd1;
    end else if (s0_sol) begin
      line_count0 = line_count + 8'd1;
      line_zone0  = line_zone;
    end else begin
      line_count0 = line_count;
      line_zone0  = line_zone;
    end
  end

  assign row_end0 = (s0_x == 11'd1919) && (line_count0 == 8'd239 || s0_y == frame_lines - 13'd1);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      column_count <= 8'd239;
      column_zone  <= 3'd7;
      line_count   <= '0;
      line_zone    <= '0;
      valid1       <= 1'b0;
      row_end1     <= 1'b0;
    end else begin
      valid1   <= s0_valid;
      row_end1 <= s0_valid & row_end0;
      if (s0_valid) begin
        column_count <= column_count0;
        column_zone  <= column_zone0;
        line_count   <= line_count0;
        line_zone    <= line_zone0;
      end
    end
  end

  // LUMINANCE
  assign luma_sum0 = luma_weights[7:0]   * s0_data[11:0]
                   + luma_weights[15:8]  * s0_data[23:12]
                   + luma_weights[23:16] * s0_data[35:24]
                   + luma_weights[31:24] * s0_data[47:36];

  osc_clock_gate u_stage_gate (
    .clk    (unit_clk),
    .en     (s0_valid),
    .test_en(test_mode),
    .gclk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    luma1  <= luma_sum0[21:8];
    zone_x <= column_zone0;
    zone_y <= line_zone0;
  end

  // ZONE SUMS
  assign sum_next = sums[zone_x] + {18'd0, luma1};

  for (genvar z = 0; z < 8; z++) begin : g_zone
    logic        zone_clk;
    logic [31:0] sum;

    assign sums[z] = sum;

    osc_clock_gate u_zone_gate (
      .clk    (unit_clk),
      .en     ((valid1 & (zone_x == 3'(z) | row_end1)) | ~rst_n),
      .test_en(test_mode),
      .gclk   (zone_clk)
    );

    always_ff @(posedge zone_clk) begin
      if (!rst_n || row_end1) begin
        sum <= '0;
      end else begin
        sum <= sum_next;
      end
    end
  end

  // ZONE TRANSFER
  osc_clock_gate u_hold_gate (
    .clk    (unit_clk),
    .en     (row_end1),
    .test_en(test_mode),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int z = 0; z < 8; z++) begin
      if (zone_x == z[2:0]) begin
        zone_sums[32*z +: 32] <= sum_next;
      end else begin
        zone_sums[32*z +: 32] <= sums[z];
      end
    end
    zone_row <= zone_y;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      zone_toggle <= 1'b0;
      ev_zone_row <= 1'b0;
    end else begin
      ev_zone_row <= row_end1;
      if (row_end1) begin
        zone_toggle <= ~zone_toggle;
      end
    end
  end

endmodule
