// Stress decoder: read buffer, word prefetch, four color cores and the stress FIFO.
module osc_stress_dec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         str_rd_valid,
  input  logic [127:0] str_rd_data,
  output logic         str_rd_ready,
  input  logic         dec_en,
  input  logic [12:0]  frame_lines,
  input  logic         restart,
  output logic         fifo_valid,
  output logic [63:0]  fifo_data,
  input  logic         fifo_pop,
  output logic         hdr_error,
  output logic         stopped,
  output logic [12:0]  line_index,
  output logic         hdr_parity
);

  localparam int unsigned LastPixel = 1919;

  typedef enum logic [2:0] {
    LineHeader,
    LineCheck,
    LineInitEven,
    LineInitOdd,
    LineStart,
    LineRun,
    LineHalt
  } line_state_t;

  // UNIT GATE
  // The unit clock runs during reset, so the synchronous resets behind it act.
  logic active;
  logic active_next;
  logic clk_unit;
  logic restart_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      restart_seen <= 1'b0;
    end else begin
      active <= active_next;
      restart_seen <= restart;
    end
  end

  osc_clock_gate u_gate_unit (
    .clk    (clk),
    .en     (active),
    .test_en(test_mode),
    .gclk   (clk_unit)
  );

  // PORT CAPTURE
  // The port valid is sampled every cycle, and the data register loads whenever
  // ready was offered, so no logic sits between the port and its flops.
  logic         port_valid;
  logic         port_offered;
  logic         port_word;
  logic [127:0] port_data;
  logic         ready_next;
  logic         unit_busy;
  logic         clk_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_offered <= 1'b0;
      str_rd_ready <= 1'b0;
    end else begin
      port_valid <= str_rd_valid;
      port_offered <= str_rd_ready;
      str_rd_ready <= ready_next;
    end
  end

  osc_clock_gate u_gate_port (
    .clk    (clk),
    .en     (str_rd_ready),
    .test_en(test_mode),
    .gclk   (clk_port)
  );

  always_ff @(posedge clk_port) begin
    port_data <= str_rd_data;
  end

  assign port_word = port_valid && port_offered && !restart_seen;

  // READ BUFFER
  // A refill is planned two cycles ahead, so that str_rd_ready can leave the port
  // free for the DMA word that it lets in.
  logic [7:0]   write_addr;
  logic [7:0]   read_addr;
  logic [8:0]   buffer_count;
  logic         refill_plan;
  logic         refill_next;
  logic         refill_now;
  logic         refill_data;
  logic [8:0]   buffer_free_count;
  logic [3:0]   prefetch_count;
  logic [3:0]   prefetch_reserved;
  logic [127:0] buffer_rdata;

  assign prefetch_reserved = prefetch_count + 4'(refill_next) + 4'(refill_now) + 4'(refill_data);
  assign buffer_free_count = buffer_count + 9'(port_word) - 9'(refill_next) - 9'(refill_now);
  assign refill_plan = prefetch_reserved < 4'd8 && buffer_free_count != 9'd0 && !restart_seen;
  // Ready is offered while the unit has work of its own or the DMA showed a word,
  // so an idle unit can stop its clock.
  assign ready_next = (port_valid || unit_busy) && !refill_plan && !restart_seen && !restart
                   && (10'(buffer_count) + 10'(port_word) + 10'(str_rd_ready)) < 10'd256;

  always_ff @(posedge clk_unit) begin
    if (!rst_n || restart_seen) begin
      write_addr <= 8'd0;
      read_addr <= 8'd0;
      buffer_count <= 9'd0;
      refill_next <= 1'b0;
      refill_now <= 1'b0;
      refill_data <= 1'b0;
    end else begin
      write_addr <= write_addr + 8'(port_word);
      read_addr <= read_addr + 8'(refill_now);
      buffer_count <= buffer_count + 9'(port_word) - 9'(refill_now);
      refill_next <= refill_plan;
      refill_now <= refill_next;
      refill_data <= refill_now;
    end
  end

  osc_sram_256x128 u_rdbuf (
    .clk  (clk),
    .ce   (port_word || refill_now),
    .we   (port_word),
    .addr (port_word ? write_addr : read_addr),
    .wdata(port_data),
    .rdata(buffer_rdata)
  );

  // PREFETCH
  logic [127:0] prefetch [8];
  logic [2:0]   prefetch_head;
  logic [2:0]   prefetch_tail;
  logic [2:0]   take_count;

  for (genvar i = 0; i < 8; i++) begin : g_prefetch
    logic         clk_entry;
    logic [127:0] entry;

    osc_clock_gate u_gate_entry (
      .clk    (clk_unit),
      .en     (refill_data && prefetch_tail == 3'(i)),
      .test_en(test_mode),
      .gclk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= buffer_rdata;
    end

    assign prefetch[i] = entry;
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n || restart_seen) begin
      prefetch_head <= 3'd0;
      prefetch_tail <= 3'd0;
      prefetch_count <= 4'd0;
    end else begin
      prefetch_head <= prefetch_head + take_count;
      prefetch_tail <= prefetch_tail + 3'(refill_data);
      prefetch_count <= prefetch_count + 4'(refill_data) - 4'(take_count);
    end
  end

  // REQUEST QUEUE
  // Each context has at most one word outstanding, so eight groups always fit.
  logic [4:0] queue [8];
  logic [3:0] queue_head;
  logic [3:0] queue_tail;
  logic       queue_empty;
  logic [3:0] group_mask;
  logic       group_push;
  logic       group_pop;
  logic [3:0] b_request;
  logic       b_valid;
  logic       b_parity;

  assign queue_empty = queue_head == queue_tail;
  assign group_mask = b_valid ? b_request : 4'd0;
  assign group_push = group_mask != 4'd0;

  always_ff @(posedge clk_unit) begin
    if (!rst_n || restart_seen) begin
      queue_head <= 4'd0;
      queue_tail <= 4'd0;
    end else begin
      queue_head <= queue_head + 4'(group_pop);
      queue_tail <= queue_tail + 4'(group_push);
    end
  end

  always_ff @(posedge clk_unit) begin
    if (group_push) begin
      queue[queue_tail[2:0]] <= {b_parity, group_mask};
    end
  end

  // LINE SEQUENCE AND WORD SERVICE
  line_state_t  line_state;
  logic [10:0]  issue_x;
  logic         line_done;
  logic         pipe_busy;
  logic [3:0]   serve_mask;
  logic         serve_parity;
  logic [2:0]   serve_need;
  logic         serve_go;
  logic         line_init;
  logic [29:0]  header_bits;
  logic         header_match;
  logic         issue;

  always_comb begin
    serve_mask = 4'd0;
    serve_parity = 1'b0;
    case (line_state)
      LineHeader: begin
        serve_mask = dec_en ? 4'b0001 : 4'b0000;
      end
      LineInitEven: begin
        serve_mask = 4'b1111;
      end
      LineInitOdd: begin
        serve_mask = 4'b1111;
        serve_parity = 1'b1;
      end
      LineRun: begin
        if (!queue_empty) begin
          serve_mask = queue[queue_head[2:0]][3:0];
          serve_parity = queue[queue_head[2:0]][4];
        end
      end
      default: begin
      end
    endcase
  end

  assign serve_need = 3'(serve_mask[0]) + 3'(serve_mask[1]) + 3'(serve_mask[2]) + 3'(serve_mask[3]);
  assign serve_go = serve_mask != 4'd0 && 4'(serve_need) <= prefetch_count && !restart_seen;
  assign take_count = serve_go ? serve_need : 3'd0;
  assign line_init = line_state == LineStart;

  assign group_pop = line_state == LineRun && serve_go;

  assign header_match = header_bits[15:0] == 16'h5AC3 && header_bits[29:17] == line_index;

  always_ff @(posedge clk_unit) begin
    if (!rst_n || restart_seen) begin
      line_state <= LineHeader;
      line_index <= 13'd0;
      hdr_error <= 1'b0;
      stopped <= 1'b0;
      hdr_parity <= 1'b0;
      issue_x <= 11'd0;
      line_done <= 1'b0;
    end else begin
      hdr_error <= 1'b0;
      case (line_state)
        LineHeader: begin
          if (serve_go) begin
            line_state <= LineCheck;
          end
        end
        LineCheck: begin
          if (header_match) begin
            line_state <= LineInitEven;
            hdr_parity <= header_bits[16];
            line_index <= (line_index + 13'd1 == frame_lines) ? 13'd0 : line_index + 13'd1;
          end else begin
            line_state <= LineHalt;
            hdr_error <= 1'b1;
            stopped <= 1'b1;
          end
        end
        LineInitEven: begin
          if (serve_go) begin
            line_state <= LineInitOdd;
          end
        end
        LineInitOdd: begin
          if (serve_go) begin
            line_state <= LineStart;
          end
        end
        LineStart: begin
          line_state <= LineRun;
          issue_x <= 11'd0;
          line_done <= 1'b0;
        end
        LineRun: begin
          if (line_done && !pipe_busy && queue_empty) begin
            line_state <= LineHeader;
          end
        end
        default: begin
        end
      endcase
      if (issue) begin
        issue_x <= issue_x + 11'd1;
        if (issue_x == 11'(LastPixel)) begin
          line_done <= 1'b1;
        end
      end
    end
  end

  // ISSUE
  logic [5:0] issue_count;
  logic [5:0] write_count;
  logic [5:0] read_count;
  logic [5:0] reserved;
  logic [1:0] core_ready [4];
  logic       contexts_ready;

  assign reserved = issue_count - read_count;
  assign contexts_ready = core_ready[0][issue_x[0]] && core_ready[1][issue_x[0]]
                       && core_ready[2][issue_x[0]] && core_ready[3][issue_x[0]];
  assign issue = line_state == LineRun && !line_done && dec_en && reserved < 6'd32
              && contexts_ready && !restart_seen;

  // PIPELINE CONTROL
  logic b_chunk_first;
  logic c_valid;
  logic c_parity;
  logic d_valid;
  logic d_parity;
  logic e_valid;
  logic e_parity;

  always_ff @(posedge clk_unit) begin
    if (!rst_n || restart_seen) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
    end else begin
      b_valid <= issue;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
    end
  end

  always_ff @(posedge clk_unit) begin
    if (issue) begin
      b_parity <= issue_x[0];
      b_chunk_first <= issue_x[5:1] == 5'd0;
    end
    if (b_valid) begin
      c_parity <= b_parity;
    end
    if (c_valid) begin
      d_parity <= c_parity;
    end
    if (d_valid) begin
      e_parity <= d_parity;
    end
  end

  assign pipe_busy = b_valid;

  // COLOR CORES
  logic [15:0] e_sample [4];
  logic [2:0]  serve_rank [4];
  logic [29:0] core_header [4];

  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    for (int c = 0; c < 4; c++) begin
      serve_rank[c] = rank;
      rank = rank + 3'(serve_mask[c]);
    end
  end

  // The four words after the head lie in four different entries modulo 4, so one
  // entry of each such bank is chosen once and shared by the cores.
  logic [127:0] bank_word [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] offset;
    logic       upper;

    assign offset = 2'(b) - prefetch_head[1:0];
    assign upper = prefetch_head[2] ^ (3'(prefetch_head[1:0]) + 3'(offset) > 3'd3);
    assign bank_word[b] = upper ? prefetch[4 + b] : prefetch[b];
  end

  for (genvar c = 0; c < 4; c++) begin : g_core
    logic [1:0]   bank;
    logic [127:0] word;

    assign bank = prefetch_head[1:0] + serve_rank[c][1:0];
    assign word = bank_word[bank];

    osc_dec_core u_core (
      .clk          (clk_unit),
      .rst_n        (rst_n && !restart_seen),
      .test_mode    (test_mode),
      .a_valid      (issue),
      .a_parity     (issue_x[0]),
      .a_chunk_first(issue_x[5:1] == 5'd0),
      .a_ready      (core_ready[c]),
      .b_valid      (b_valid),
      .b_parity     (b_parity),
      .b_chunk_first(b_chunk_first),
      .b_request    (b_request[c]),
      .c_valid      (c_valid),
      .d_valid      (d_valid),
      .d_parity     (d_parity),
      .e_parity     (e_parity),
      .e_sample     (e_sample[c]),
      .serve        (serve_go && serve_mask[c]),
      .serve_parity (serve_parity),
      .serve_word   (word),
      .line_init    (line_init),
      .header_bits  (core_header[c])
    );
  end

  assign header_bits = core_header[0];

  // STRESS FIFO
  logic [63:0] fifo_entry [32];
  logic [63:0] fifo_write_data;
  logic [5:0]  fifo_count;
  logic        fifo_take;
  logic        head_load;
  logic        clk_head;
  logic        clk_head_data;

  assign fifo_write_data = {e_sample[3], e_sample[2], e_sample[1], e_sample[0]};
  assign fifo_count = write_count - read_count;

  for (genvar i = 0; i < 32; i++) begin : g_fifo
    logic        clk_entry;
    logic [63:0] entry;

    osc_clock_gate u_gate_entry (
      .clk    (clk_unit),
      .en     (e_valid && write_count[4:0] == 5'(i)),
      .test_en(test_mode),
      .gclk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= fifo_write_data;
    end

    assign fifo_entry[i] = entry;
  end

  always_ff @(posedge clk_unit) begin
    if (!rst_n || restart_seen) begin
      issue_count <= 6'd0;
      write_count <= 6'd0;
    end else begin
      issue_count <= issue_count + 6'(issue);
      write_count <= write_count + 6'(e_valid);
    end
  end

  // The head side runs on its own gate, because pops arrive while the unit clock
  // may be stopped.
  assign fifo_take = fifo_pop && fifo_valid;
  assign head_load = fifo_take || (e_valid && fifo_count == 6'd0);

  osc_clock_gate u_gate_head (
    .clk    (clk),
    .en     (fifo_pop || e_valid || restart_seen || !rst_n),
    .test_en(test_mode),
    .gclk   (clk_head)
  );

  always_ff @(posedge clk_head) begin
    if (!rst_n || restart_seen) begin
      read_count <= 6'd0;
      fifo_valid <= 1'b0;
    end else begin
      read_count <= read_count + 6'(fifo_take);
      fifo_valid <= (fifo_count - 6'(fifo_take) + 6'(e_valid)) != 6'd0;
    end
  end

  osc_clock_gate u_gate_head_data (
    .clk    (clk),
    .en     (head_load),
    .test_en(test_mode),
    .gclk   (clk_head_data)
  );

  always_ff @(posedge clk_head_data) begin
    if (fifo_take && fifo_count >= 6'd2) begin
      fifo_data <= fifo_entry[5'(read_count[4:0] + 5'd1)];
    end else begin
      fifo_data <= fifo_write_data;
    end
  end

  // ACTIVITY
  assign unit_busy = port_word || refill_plan || refill_next || refill_now || refill_data
                  || serve_go || issue || b_valid || c_valid || d_valid || e_valid
                  || line_state == LineCheck || line_state == LineStart || hdr_error
                  || (line_state == LineRun && line_done && !pipe_busy && queue_empty);

  assign active_next = restart || restart_seen || fifo_pop || unit_busy || ready_next || str_rd_ready;

endmodule
