// Aging gain: per color table read at stage 2 and slope interpolation at stage 3.
module osc_aging (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // STAGE 0
  input  logic        s0_valid,
  input  logic [63:0] lookup_stress,

  // FIRMWARE TABLE ACCESS
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [1:0]  tbl_color,
  input  logic [7:0]  tbl_index,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_done,
  output logic [31:0] tbl_rdata,

  // STAGE 3
  output logic [63:0] aging_gain
);

  logic        unit_clk;
  logic        address_clk;
  logic        fraction_clk;
  logic        gain_clk;
  logic        rdata_clk;
  logic        active;

  logic        valid1;
  logic        valid2;
  logic        table_go;
  logic        table_busy;
  logic        table_read2;
  logic [1:0]  table_color2;
  logic [3:0]  enable1;                    // macro enables, beside the macros
  logic [3:0]  write1;
  logic [7:0]  address1  [4];
  logic [7:0]  fraction1 [4];
  logic [7:0]  fraction2 [4];
  logic [31:0] entry2    [4];

  // UNIT CLOCK
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= s0_valid | valid1 | valid2 | table_busy;
    end
  end

  osc_clock_gate u_unit_gate (
    .clk    (clk),
    .en     (active | s0_valid | tbl_req | ~rst_n),
    .test_en(test_mode),
    .gclk   (unit_clk)
  );

  // TABLE ACCESS CONTROL
  // A firmware access takes the stage 1 slot of a cycle in which no pixel enters stage 1, which
  // leaves that macro idle for pixels in the cycle of the access.
  assign table_go = tbl_req & ~table_busy & ~s0_valid;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      valid1       <= 1'b0;
      valid2       <= 1'b0;
      enable1      <= '0;
      write1       <= '0;
      table_busy   <= 1'b0;
      table_read2  <= 1'b0;
      tbl_done     <= 1'b0;
    end else begin
      valid1 <= s0_valid;
      valid2 <= valid1;
      for (int c = 0; c < 4; c++) begin
        enable1[c] <= s0_valid | (table_go & tbl_color == 2'(c));
        write1[c]  <= table_go & tbl_write & tbl_color == 2'(c);
      end
      table_read2 <= |(enable1 & ~{4{valid1}});
      tbl_done    <= table_read2;
      if (table_go) begin
        table_busy <= 1'b1;
      end else if (tbl_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  // STAGE 1: ADDRESS REGISTERS
  osc_clock_gate u_address_gate (
    .clk    (unit_clk),
    .en     (s0_valid | table_go),
    .test_en(test_mode),
    .gclk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int c = 0; c < 4; c++) begin
      address1[c]  <= s0_valid ? lookup_stress[16*c+8 +: 8] : tbl_index;
      fraction1[c] <= lookup_stress[16*c +: 8];
    end
    if (table_go) begin
      table_color2 <= tbl_color;
    end
  end

  // STAGE 2: TABLE READ
  osc_clock_gate u_fraction_gate (
    .clk    (unit_clk),
    .en     (valid1),
    .test_en(test_mode),
    .gclk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fraction2 <= fraction1;
  end

  for (genvar c = 0; c < 4; c++) begin : u_table
    osc_sram_256x32 u_ram (
      .clk  (clk),
      .ce   (enable1[c]),
      .we   (write1[c]),
      .addr (address1[c]),
      .wdata(tbl_wdata),
      .rdata(entry2[c])
    );
  end

  // STAGE 3: GAIN
  osc_clock_gate u_gain_gate (
    .clk    (unit_clk),
    .en     (valid2),
    .test_en(test_mode),
    .gclk   (gain_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_gain
    // verilator lint_off UNUSEDSIGNAL
    logic signed [25:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    logic signed [17:0] gain;

    // value * 256 + 128 + slope * f, then one floor shift
    assign sum  = $signed({2'b00, entry2[c][15:0], 8'h80}) + $signed(entry2[c][31:16]) * $signed({1'b0, fraction2[c]});
    assign gain = sum[25:8];

    always_ff @(posedge gain_clk) begin
      if (gain < 0) begin
        aging_gain[16*c +: 16] <= 16'd0;
      end else if (gain > 18'sd65535) begin
        aging_gain[16*c +: 16] <= 16'hFFFF;
      end else begin
        aging_gain[16*c +: 16] <= gain[15:0];
      end
    end
  end

  // TABLE READ DATA
  osc_clock_gate u_rdata_gate (
    .clk    (unit_clk),
    .en     (table_read2),
    .test_en(test_mode),
    .gclk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    tbl_rdata <= entry2[table_color2];
  end

endmodule
