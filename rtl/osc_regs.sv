// Core-clock register file and the core end of the bus handshake.
module osc_regs #(
  parameter int INC_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // BUS HANDSHAKE
  input  logic                         req,
  input  logic                         req_seq,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]                  req_addr,         // bits [12:2] decoded
  // verilator lint_on UNUSEDSIGNAL
  input  logic                         req_write,
  input  logic [31:0]                  req_wdata,
  output logic                         ack,
  output logic                         ack_seq,
  output logic [31:0]                  ack_rdata,
  output logic                         ack_err,

  // CONTROL OUTPUTS
  output logic                         comp_en,
  output logic                         dec_en,
  output logic                         plane_en,
  output logic                         upd_all,
  output logic                         upd_once,
  input  logic                         upd_once_clear,
  output logic [12:0]                  frame_lines,
  output logic [31:0]                  luma_weights,
  output logic                         dec_restart,
  output logic [1151:0]                zone_weights,
  output logic [4*INC_DEPTH*10-1:0]    inc_value,
  output logic [4*INC_DEPTH*11-1:0]    inc_slope,

  // EVENTS AND STATUS
  input  logic                         ev_underflow,
  input  logic                         ev_wr_abort,
  input  logic                         ev_hdr_error,
  input  logic                         ev_node_late,
  input  logic                         ev_zone_row,
  input  logic [12:0]                  dec_line_index,
  input  logic                         dec_hdr_parity,
  input  logic                         dec_stopped,
  input  logic [15:0]                  frame_count,
  output logic                         core_irq,

  // AGING TABLE ACCESS
  output logic                         tbl_req,
  output logic                         tbl_write,
  output logic [1:0]                   tbl_color,
  output logic [7:0]                   tbl_index,
  output logic [31:0]                  tbl_wdata,
  input  logic                         tbl_done,
  input  logic [31:0]                  tbl_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h05C0_0100;
  localparam int ZONE_WORDS = 36;
  localparam int INC_ENTRIES = 4 * INC_DEPTH;

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_FRAME_LINES = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_IRQ_EN = 4'd4;
  localparam logic [3:0] REG_UNDERFLOW_COUNT = 4'd5;
  localparam logic [3:0] REG_DEC_RESTART = 4'd6;
  localparam logic [3:0] REG_FRAME_COUNT = 4'd7;
  localparam logic [3:0] REG_LUMA_WEIGHTS = 4'd8;
  localparam logic [3:0] REG_DEC_STATUS = 4'd9;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_RESPOND,
    ST_TABLE,
    ST_DRAIN,
    ST_HOLD
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        armed_q;
  logic        accept;
  logic        copy_gclk;
  logic [12:2] copy_addr_q;
  logic        copy_write_q;
  logic [31:0] copy_wdata_q;
  logic        copy_seq_q;
  logic        ack_q;
  logic        ack_err_q;
  logic        tbl_req_q;
  logic        timer_gclk;
  logic [11:0] timer_q;
  logic        take_done;
  logic        timeout_event;
  logic        rdata_gclk;
  logic        load_rdata;
  logic [31:0] read_word;
  logic [31:0] misc_word;
  logic [31:0] zone_word;
  logic [31:0] inc_word;
  logic [31:0] zone_read [ZONE_WORDS];
  logic [31:0] inc_read [INC_ENTRIES];

  logic        bus_write;
  logic        misc_write;
  logic        zone_write;
  logic        inc_write;
  logic        ctrl_hit;
  logic        frame_lines_hit;
  logic        status_hit;
  logic        irq_en_hit;
  logic        count_hit;
  logic        restart_hit;
  logic        luma_hit;

  logic        ctrl_gclk;
  logic [4:0]  ctrl_q;
  logic        frame_lines_gclk;
  logic [12:0] frame_lines_q;
  logic        irq_en_gclk;
  logic [5:0]  irq_en_q;
  logic        luma_gclk;
  logic [31:0] luma_q;
  logic [5:0]  status_q;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic        count_gclk;
  logic [15:0] count_q;
  logic [15:0] count_base;
  logic        dec_restart_q;
  logic        core_irq_q;

  // REQUEST SYNCHRONIZER AND ACCEPT
  osc_sync u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  // A request is taken only on a low-to-high of the synchronized level, so a
  // request still high from before a core reset is never served.
  assign accept = (state_q == ST_IDLE) & armed_q & req_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end else if (accept) begin
      armed_q <= 1'b0;
    end
  end

  // REQUEST COPY
  osc_clock_gate u_copy_gate (
    .clk    (clk),
    .en     (accept),
    .test_en(test_mode),
    .gclk   (copy_gclk)
  );

  always_ff @(posedge copy_gclk) begin
    copy_addr_q <= req_addr[12:2];
    copy_write_q <= req_write;
    copy_wdata_q <= req_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_seq_q <= 1'b0;
    end else if (accept) begin
      copy_seq_q <= req_seq;
    end
  end

  // ACCESS SEQUENCE
  // Register writes land from the bus in the accepting cycle, so their value
  // is used from the next cycle. Reads and table accesses work from the copy.
  assign take_done = tbl_done & req_sync & ((state_q == ST_TABLE) | (state_q == ST_DRAIN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
      ack_q <= 1'b0;
      ack_err_q <= 1'b0;
      tbl_req_q <= 1'b0;
    end else begin
      case (state_q)
        ST_IDLE: begin
          if (accept) begin
            if (req_addr[12]) begin
              state_q <= ST_TABLE;
              tbl_req_q <= 1'b1;
            end else begin
              state_q <= ST_RESPOND;
            end
          end
        end

        ST_RESPOND: begin
          if (!req_sync) begin
            state_q <= ST_IDLE;
          end else begin
            state_q <= ST_HOLD;
            ack_q <= 1'b1;
            ack_err_q <= 1'b0;
          end
        end

        ST_TABLE: begin
          if (!req_sync) begin
            state_q <= ST_IDLE;
            tbl_req_q <= 1'b0;
          end else if (tbl_done) begin
            state_q <= ST_HOLD;
            tbl_req_q <= 1'b0;
            ack_q <= 1'b1;
            ack_err_q <= 1'b0;
          end else if (timer_q == 12'hFFF) begin
            state_q <= ST_DRAIN;
            tbl_req_q <= 1'b0;
          end
        end

        // A done pulse can trail the last cycle of tbl_req by up to two
        // cycles, so it is still taken here and the ERROR answer is true.
        ST_DRAIN: begin
          if (!req_sync) begin
            state_q <= ST_IDLE;
          end else if (tbl_done) begin
            state_q <= ST_HOLD;
            ack_q <= 1'b1;
            ack_err_q <= 1'b0;
          end else if (timer_q == 12'd2) begin
            state_q <= ST_HOLD;
            ack_q <= 1'b1;
            ack_err_q <= 1'b1;
          end
        end

        ST_HOLD: begin
          if (!req_sync) begin
            state_q <= ST_IDLE;
            ack_q <= 1'b0;
          end
        end

        default: begin
          state_q <= ST_IDLE;
        end
      endcase
    end
  end

  assign timeout_event = (state_q == ST_DRAIN) & req_sync & ~tbl_done & (timer_q == 12'd2);

  // TABLE TIMER
  osc_clock_gate u_timer_gate (
    .clk    (clk),
    .en     (accept | (state_q == ST_TABLE) | (state_q == ST_DRAIN)),
    .test_en(test_mode),
    .gclk   (timer_gclk)
  );

  always_ff @(posedge timer_gclk) begin
    if (accept) begin
      timer_q <= 12'd0;
    end else begin
      timer_q <= timer_q + 12'd1;
    end
  end

  // READ DATA
  assign load_rdata = ((state_q == ST_RESPOND) & ~copy_write_q) | take_done;

  osc_clock_gate u_rdata_gate (
    .clk    (clk),
    .en     (load_rdata),
    .test_en(test_mode),
    .gclk   (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    if (copy_addr_q[12]) begin
      ack_rdata <= tbl_rdata;
    end else begin
      ack_rdata <= read_word;
    end
  end

  always_comb begin
    case (copy_addr_q[5:2])
      REG_ID:              misc_word = ID_VALUE;
      REG_CTRL:            misc_word = {27'd0, ctrl_q};
      REG_FRAME_LINES:     misc_word = {19'd0, frame_lines_q};
      REG_STATUS:          misc_word = {26'd0, status_q};
      REG_IRQ_EN:          misc_word = {26'd0, irq_en_q};
      REG_UNDERFLOW_COUNT: misc_word = {16'd0, count_q};
      REG_FRAME_COUNT:     misc_word = {16'd0, frame_count};
      REG_LUMA_WEIGHTS:    misc_word = luma_q;
      REG_DEC_STATUS:      misc_word = {14'd0, dec_stopped, dec_hdr_parity, 3'd0, dec_line_index};
      default:             misc_word = 32'd0;
    endcase
  end

  always_comb begin
    zone_word = 32'd0;
    for (int w = 0; w < ZONE_WORDS; w++) begin
      zone_word = zone_word | zone_read[w];
    end
  end

  always_comb begin
    inc_word = 32'd0;
    for (int e = 0; e < INC_ENTRIES; e++) begin
      inc_word = inc_word | inc_read[e];
    end
  end

  // The bridge passes only mapped addresses, so a partial decode is enough.
  always_comb begin
    if (copy_addr_q[9]) begin
      read_word = inc_word;
    end else if (copy_addr_q[8]) begin
      read_word = zone_word;
    end else begin
      read_word = misc_word;
    end
  end

  // WRITE STROBES
  assign bus_write = accept & req_write;
  assign misc_write = bus_write & ~req_addr[12] & ~req_addr[9] & ~req_addr[8];
  assign zone_write = bus_write & ~req_addr[12] & ~req_addr[9] & req_addr[8];
  assign inc_write = bus_write & ~req_addr[12] & req_addr[9];

  assign ctrl_hit = misc_write & (req_addr[5:2] == REG_CTRL);
  assign frame_lines_hit = misc_write & (req_addr[5:2] == REG_FRAME_LINES);
  assign status_hit = misc_write & (req_addr[5:2] == REG_STATUS);
  assign irq_en_hit = misc_write & (req_addr[5:2] == REG_IRQ_EN);
  assign count_hit = misc_write & (req_addr[5:2] == REG_UNDERFLOW_COUNT);
  assign restart_hit = misc_write & (req_addr[5:2] == REG_DEC_RESTART);
  assign luma_hit = misc_write & (req_addr[5:2] == REG_LUMA_WEIGHTS);

  // CTRL
  osc_clock_gate u_ctrl_gate (
    .clk    (clk),
    .en     (ctrl_hit | upd_once_clear | ~rst_n),
    .test_en(test_mode),
    .gclk   (ctrl_gclk)
  );

  // A write in the cycle of upd_once_clear wins over the clear.
  always_ff @(posedge ctrl_gclk) begin
    if (!rst_n) begin
      ctrl_q <= 5'd0;
    end else if (ctrl_hit) begin
      ctrl_q <= req_wdata[4:0];
    end else if (upd_once_clear) begin
      ctrl_q[4] <= 1'b0;
    end
  end

  assign comp_en = ctrl_q[0];
  assign dec_en = ctrl_q[1];
  assign plane_en = ctrl_q[2];
  assign upd_all = ctrl_q[3];
  assign upd_once = ctrl_q[4];

  // FRAME_LINES, IRQ_EN, LUMA_WEIGHTS
  osc_clock_gate u_frame_lines_gate (
    .clk    (clk),
    .en     (frame_lines_hit | ~rst_n),
    .test_en(test_mode),
    .gclk   (frame_lines_gclk)
  );

  always_ff @(posedge frame_lines_gclk) begin
    if (!rst_n) begin
      frame_lines_q <= 13'd4320;
    end else begin
      frame_lines_q <= req_wdata[12:0];
    end
  end

  assign frame_lines = frame_lines_q;

  osc_clock_gate u_irq_en_gate (
    .clk    (clk),
    .en     (irq_en_hit | ~rst_n),
    .test_en(test_mode),
    .gclk   (irq_en_gclk)
  );

  always_ff @(posedge irq_en_gclk) begin
    if (!rst_n) begin
      irq_en_q <= 6'd0;
    end else begin
      irq_en_q <= req_wdata[5:0];
    end
  end

  osc_clock_gate u_luma_gate (
    .clk    (clk),
    .en     (luma_hit | ~rst_n),
    .test_en(test_mode),
    .gclk   (luma_gclk)
  );

  always_ff @(posedge luma_gclk) begin
    if (!rst_n) begin
      luma_q <= 32'd0;
    end else begin
      luma_q <= req_wdata;
    end
  end

  assign luma_weights = luma_q;

  // STATUS
  // Write-one-to-clear, and a set in the same cycle wins.
  assign status_set = {ev_zone_row, timeout_event, ev_node_late, ev_hdr_error, ev_wr_abort, ev_underflow};
  assign status_clear = status_hit ? req_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 6'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // UNDERFLOW_COUNT
  osc_clock_gate u_count_gate (
    .clk    (clk),
    .en     (count_hit | ev_underflow | ~rst_n),
    .test_en(test_mode),
    .gclk   (count_gclk)
  );

  // A write clears the count and an underflow in the same cycle still counts.
  assign count_base = count_hit ? 16'd0 : count_q;

  always_ff @(posedge count_gclk) begin
    if (!rst_n) begin
      count_q <= 16'd0;
    end else if (ev_underflow && (count_base != 16'hFFFF)) begin
      count_q <= count_base + 16'd1;
    end else begin
      count_q <= count_base;
    end
  end

  // DEC_RESTART AND INTERRUPT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_restart_q <= 1'b0;
      core_irq_q <= 1'b0;
    end else begin
      dec_restart_q <= restart_hit & req_wdata[0];
      core_irq_q <= |(status_q & irq_en_q);
    end
  end

  assign dec_restart = dec_restart_q;
  assign core_irq = core_irq_q;

  // ZONE WEIGHTS
  for (genvar w = 0; w < ZONE_WORDS; w++) begin : g_zone
    logic        gclk;
    logic        hit;
    logic [31:0] word_q;

    assign hit = zone_write & (req_addr[7:2] == 6'(w));

    osc_clock_gate u_gate (
      .clk    (clk),
      .en     (hit | ~rst_n),
      .test_en(test_mode),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        word_q <= 32'd0;
      end else begin
        word_q <= req_wdata;
      end
    end

    assign zone_weights[32*w +: 32] = word_q;
    assign zone_read[w] = (copy_addr_q[7:2] == 6'(w)) ? word_q : 32'd0;
  end

  // INCREMENT TABLES
  for (genvar e = 0; e < INC_ENTRIES; e++) begin : g_inc
    localparam logic [1:0] COLOR = 2'(e / INC_DEPTH);
    localparam logic [4:0] ENTRY = 5'(e % INC_DEPTH);

    logic        gclk;
    logic        hit;
    logic [9:0]  value_q;
    logic [10:0] slope_q;

    assign hit = inc_write & (req_addr[8:7] == COLOR) & (req_addr[6:2] == ENTRY);

    osc_clock_gate u_gate (
      .clk    (clk),
      .en     (hit | ~rst_n),
      .test_en(test_mode),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value_q <= 10'd0;
        slope_q <= 11'd0;
      end else begin
        value_q <= req_wdata[9:0];
        slope_q <= req_wdata[26:16];
      end
    end

    assign inc_value[10*e +: 10] = value_q;
    assign inc_slope[11*e +: 11] = slope_q;
    assign inc_read[e] = ((copy_addr_q[8:7] == COLOR) & (copy_addr_q[6:2] == ENTRY)) ?
                         {5'd0, slope_q, 6'd0, value_q} : 32'd0;
  end

  // HANDSHAKE AND TABLE OUTPUTS
  assign ack = ack_q;
  assign ack_seq = copy_seq_q;
  assign ack_err = ack_err_q;

  assign tbl_req = tbl_req_q;
  assign tbl_write = copy_write_q;
  assign tbl_color = copy_addr_q[11:10];
  assign tbl_index = copy_addr_q[9:2];
  assign tbl_wdata = copy_wdata_q;

endmodule
