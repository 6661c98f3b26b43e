// Pixel delay line of stages 1 to 11 with the gain and offset arithmetic of stages 4 to 8.
module osc_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        comp_en,

  // STAGE 0
  input  logic        s0_valid,
  input  logic        s0_sol,
  input  logic        s0_sof,
  input  logic [47:0] s0_data,

  // STAGE 3 OPERANDS
  input  logic [63:0] aging_gain,
  input  logic [71:0] plane_gain,
  input  logic [55:0] plane_offset,

  // PIXEL PORTS
  output logic        pix_out_valid,
  output logic        pix_out_sol,
  output logic        pix_out_sof,
  output logic [47:0] pix_out_data
);

  logic        unit_clk;
  logic        output_clk;
  logic        active;
  logic [10:0] valid;                      // bit k is stage k + 1
  logic [10:0] sol;
  logic [10:0] sof;
  logic [9:0]  stage_enable;
  logic [9:0]  stage_clk;                  // stage k + 1 data

  logic [47:0] pixel1;
  logic [47:0] pixel2;
  logic [47:0] pixel3;
  logic [47:0] pixel4;
  logic [47:0] pixel5;
  logic [47:0] pixel6;
  logic [47:0] pixel7;
  logic [24:0] gain_low4   [4];
  logic [24:0] gain_high4  [4];
  logic [13:0] offset4     [4];
  logic [33:0] gain5       [4];
  logic [13:0] offset5     [4];
  logic [41:0] part_low6   [4];
  logic [39:0] part_high6  [4];
  logic [15:0] result7     [4];
  logic [47:0] out8;
  logic [47:0] out9;
  logic [47:0] out10;

  // UNIT CLOCK AND STAGE FLAGS
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      valid  <= '0;
      sol    <= '0;
      sof    <= '0;
    end else begin
      active <= s0_valid | (|valid[9:0]);
      valid  <= {valid[9:0], s0_valid};
      sol    <= {sol[9:0], s0_sol};
      sof    <= {sof[9:0], s0_sof};
    end
  end

  osc_clock_gate u_unit_gate (
    .clk    (clk),
    .en     (active | s0_valid | ~rst_n),
    .test_en(test_mode),
    .gclk   (unit_clk)
  );

  assign pix_out_valid = valid[10];
  assign pix_out_sol   = sol[10];
  assign pix_out_sof   = sof[10];

  // STAGE GATES
  assign stage_enable = {valid[8:0], s0_valid};

  for (genvar k = 0; k < 10; k++) begin : g_stage
    osc_clock_gate u_stage_gate (
      .clk    (unit_clk),
      .en     (stage_enable[k]),
      .test_en(test_mode),
      .gclk   (stage_clk[k])
    );
  end

  // STAGES 1 TO 3: PIXEL TRANSIT
  always_ff @(posedge stage_clk[0]) begin
    pixel1 <= s0_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    pixel2 <= pixel1;
  end

  always_ff @(posedge stage_clk[2]) begin
    pixel3 <= pixel2;
  end

  // STAGE 4: AGING GAIN X PLANE GAIN, TWO HALVES
  always_ff @(posedge stage_clk[3]) begin
    pixel4 <= pixel3;
    for (int c = 0; c < 4; c++) begin
      gain_low4[c]  <= aging_gain[16*c +: 16] * plane_gain[18*c +: 9];
      gain_high4[c] <= aging_gain[16*c +: 16] * plane_gain[18*c+9 +: 9];
      offset4[c]    <= plane_offset[14*c +: 14];
    end
  end

  // STAGE 5: PRODUCT
  always_ff @(posedge stage_clk[4]) begin
    pixel5 <= pixel4;
    for (int c = 0; c < 4; c++) begin
      gain5[c]   <= {9'd0, gain_low4[c]} + {gain_high4[c], 9'd0};
      offset5[c] <= offset4[c];
    end
  end

  // STAGE 6: PIXEL X PRODUCT, TWO HALVES, WITH OFFSET AND ROUNDING TERM
  for (genvar c = 0; c < 4; c++) begin : g_part
    logic [39:0]        low;
    logic signed [41:0] offset_term;
    logic signed [41:0] low_total;

    assign low         = gain5[c] * pixel5[12*c +: 6];
    assign offset_term = {{4{offset5[c][13]}}, offset5[c], 24'd0};
    assign low_total   = $signed({2'b00, low}) + offset_term + 42'sd2147483648;

    always_ff @(posedge stage_clk[5]) begin
      part_low6[c]  <= low_total;
      part_high6[c] <= gain5[c] * pixel5[12*c+6 +: 6];
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    pixel6 <= pixel5;
  end

  // STAGE 7: SUM AND FLOOR SHIFT
  for (genvar c = 0; c < 4; c++) begin : g_sum
    // verilator lint_off UNUSEDSIGNAL
    logic signed [47:0] total;
    // verilator lint_on UNUSEDSIGNAL

    assign total = $signed({{6{part_low6[c][41]}}, part_low6[c]}) + $signed({2'b00, part_high6[c], 6'd0});

    always_ff @(posedge stage_clk[6]) begin
      result7[c] <= total[47:32];
    end
  end

  always_ff @(posedge stage_clk[6]) begin
    pixel7 <= pixel6;
  end

  // STAGE 8: CLAMP OR BYPASS
  always_ff @(posedge stage_clk[7]) begin
    for (int c = 0; c < 4; c++) begin
      if (!comp_en) begin
        out8[12*c +: 12] <= pixel7[12*c +: 12];
      end else if (result7[c][15]) begin
        out8[12*c +: 12] <= 12'd0;
      end else if (result7[c][14:12] != 3'd0) begin
        out8[12*c +: 12] <= 12'hFFF;
      end else begin
        out8[12*c +: 12] <= result7[c][11:0];
      end
    end
  end

  // STAGES 9 AND 10: TRANSIT EAST
  always_ff @(posedge stage_clk[8]) begin
    out9 <= out8;
  end

  always_ff @(posedge stage_clk[9]) begin
    out10 <= out9;
  end

  // STAGE 11: OUTPUT REGISTER
  // The port register hangs on its own gate from the trunk, to stay within one gate of the root.
  osc_clock_gate u_output_gate (
    .clk    (clk),
    .en     (valid[9]),
    .test_en(test_mode),
    .gclk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pix_out_data <= out10;
  end

endmodule
