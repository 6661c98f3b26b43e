// Stress FIFO pop at stage 1 and the increment pipeline to the encoder.
module osc_stress_upd #(
  parameter int INC_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,

  // CONFIGURATION
  input  logic                      dec_en,
  input  logic                      dec_restart,
  input  logic [1151:0]             zone_weights,
  input  logic [4*INC_DEPTH*10-1:0] inc_value,
  input  logic [4*INC_DEPTH*11-1:0] inc_slope,

  // STAGE 0 AND ZONE OF THE STAGE 1 PIXEL
  input  logic                      s0_valid,
  input  logic                      s0_sof,
  input  logic [47:0]               s0_data,
  input  logic [2:0]                zone_x,
  input  logic [4:0]                zone_y,

  // STRESS FIFO
  input  logic                      fifo_valid,
  input  logic [63:0]               fifo_data,
  output logic                      fifo_pop,
  output logic [63:0]               lookup_stress,   // to the aging address registers
  output logic                      ev_underflow,

  // ENCODER
  output logic                      frame_start,
  output logic                      in_valid,
  output logic [63:0]               in_stress
);

  localparam int INDEX_BITS = $clog2(INC_DEPTH);
  localparam int FRACTION_BITS = 12 - INDEX_BITS;

  logic        unit_clk;
  logic        entry_clk;
  logic        table_clk;
  logic        base_clk;
  logic        out_clk;
  logic        active;

  logic [15:0] debt;                       // entries owed to pixels that underflowed
  logic        debt_zero;
  logic        take;
  logic        late;
  logic        underflow;
  logic        entry0;

  logic                     valid1;
  logic                     late1;
  logic [63:0]              stress1;
  logic [9:0]               value1    [4];
  logic [10:0]              slope1    [4];
  logic [FRACTION_BITS-1:0] fraction1 [4];

  logic        valid2;
  logic [63:0] stress2;
  logic [9:0]  base2 [4];
  logic [7:0]  weight2;
  logic [9:0]  base1 [4];

  // UNIT CLOCK
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= s0_valid | valid1 | valid2 | ~debt_zero;
    end
  end

  osc_clock_gate u_unit_gate (
    .clk    (clk),
    .en     (active | s0_valid | ~rst_n),
    .test_en(test_mode),
    .gclk   (unit_clk)
  );

  // POP AND UNDERFLOW
  // The FIFO head always belongs to the oldest pixel, so while entries are owed every pixel underflows
  // and each entry that appears is passed on as a late one.
  assign take      = dec_en & s0_valid & debt_zero & fifo_valid;
  assign late      = dec_en & ~debt_zero & fifo_valid;
  assign underflow = dec_en & s0_valid & ~take;
  assign fifo_pop  = take | late;
  assign entry0    = take | late | (s0_valid & ~dec_en);

  assign lookup_stress = take ? fifo_data : 64'd0;

  always_ff @(posedge unit_clk) begin
    if (!rst_n || dec_restart) begin
      debt      <= '0;
      debt_zero <= 1'b1;
    end else if (underflow && !late) begin
      if (debt != 16'hFFFF) begin
        debt <= debt + 16'd1;
      end
      debt_zero <= 1'b0;
    end else if (late && !underflow) begin
      debt      <= debt - 16'd1;
      debt_zero <= (debt == 16'd1);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      ev_underflow <= 1'b0;
      frame_start  <= 1'b0;
      valid1       <= 1'b0;
      late1        <= 1'b0;
      valid2       <= 1'b0;
      in_valid     <= 1'b0;
    end else begin
      ev_underflow <= underflow;
      frame_start  <= s0_valid & s0_sof;
      valid1       <= entry0;
      late1        <= late;
      valid2       <= valid1;
      in_valid     <= valid2;
    end
  end

  // STAGE 1: ENTRY AND TABLE SEGMENT
  osc_clock_gate u_entry_gate (
    .clk    (unit_clk),
    .en     (entry0),
    .test_en(test_mode),
    .gclk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    stress1 <= dec_en ? fifo_data : 64'd0;
  end

  osc_clock_gate u_table_gate (
    .clk    (unit_clk),
    .en     (s0_valid),
    .test_en(test_mode),
    .gclk   (table_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_table
    logic [11:0]           level;
    logic [INDEX_BITS-1:0] index;

    assign level = s0_data[12*c +: 12];
    assign index = level[11 -: INDEX_BITS];

    always_ff @(posedge table_clk) begin
      value1[c]    <= inc_value[(c*INC_DEPTH + int'(index))*10 +: 10];
      slope1[c]    <= inc_slope[(c*INC_DEPTH + int'(index))*11 +: 11];
      fraction1[c] <= level[FRACTION_BITS-1:0];
    end
  end

  // STAGE 2: INTERPOLATED BASE AND ZONE WEIGHT
  for (genvar c = 0; c < 4; c++) begin : g_base
    logic signed [11+FRACTION_BITS:0] product;
    logic signed [12:0]               sum;

    assign product = $signed(slope1[c]) * $signed({1'b0, fraction1[c]});
    assign sum     = $signed({3'b000, value1[c]}) + 13'(product >>> FRACTION_BITS);

    always_comb begin
      if (late1 || sum < 0) begin
        base1[c] = 10'd0;
      end else if (sum > 13'sd1023) begin
        base1[c] = 10'd1023;
      end else begin
        base1[c] = sum[9:0];
      end
    end
  end

  osc_clock_gate u_base_gate (
    .clk    (unit_clk),
    .en     (valid1),
    .test_en(test_mode),
    .gclk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    stress2 <= stress1;
    base2   <= base1;
    weight2 <= zone_weights[{zone_y, zone_x, 3'b000} +: 8];
  end

  // STAGE 3: NEW STRESS
  osc_clock_gate u_out_gate (
    .clk    (unit_clk),
    .en     (valid2),
    .test_en(test_mode),
    .gclk   (out_clk)
  );

  for (genvar c = 0; c < 4; c++) begin : g_new
    logic [17:0] scaled;
    // verilator lint_off UNUSEDSIGNAL
    logic [24:0] total;
    // verilator lint_on UNUSEDSIGNAL

    assign scaled = base2[c] * weight2;
    assign total  = {1'b0, stress2[16*c +: 16], 8'd0} + {7'd0, scaled};

    always_ff @(posedge out_clk) begin
      in_stress[16*c +: 16] <= total[24] ? 16'hFFFF : total[23:8];
    end
  end

endmodule
