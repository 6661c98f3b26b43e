diff -ruN a/model/osc_ref_model_pkg.sv b/model/osc_ref_model_pkg.sv
--- a/model/osc_ref_model_pkg.sv
+++ b/model/osc_ref_model_pkg.sv
@@ -5,6 +5,7 @@
 
   localparam int MaxLines = 24;
   localparam int MaxNodeRows = 3;
+  localparam int HeaderMargin = 24;      // cycles before a line's end in which a bad header is refused
   localparam logic [31:0] IdValue = 32'h05C0_0100;
 
   // Register offsets
@@ -18,6 +19,7 @@
   localparam logic [15:0] RegFrameCount = 16'h001C;
   localparam logic [15:0] RegLumaWeights = 16'h0020;
   localparam logic [15:0] RegDecStatus = 16'h0024;
+  localparam logic [15:0] RegStressSat = 16'h0028;      // new in release 1.1
   localparam logic [15:0] RegZoneWeight = 16'h0100;
   localparam logic [15:0] RegIncTable = 16'h0200;
   localparam logic [15:0] RegAging = 16'h1000;
@@ -62,6 +64,7 @@
     logic update;
     logic [15:0] old_stress[4];
     logic [15:0] new_stress[4];
+    logic [3:0] saturated;     // stress plus increment passed 65535
   } pixel_t;
 
   class osc_ref_model;
@@ -101,18 +104,30 @@
     stress_line_t line_stress;
     osc_line_decoder decoder;
     int decoded_lines;
+    int read_arrived;          // words the read DMA has handed to the core since the last restart
+    int read_taken;            // words the decoder has taken since the last restart
+    longint header_arrival;    // cycle at which the next line's header word arrived
 
     // ENCODER
 
     word_t write_expected[$];
     logic write_enabled;
     logic write_cut;           // the stream was abandoned, so only a prefix of write_expected may come
+    logic write_closing;       // the stream ends with the current line, whose words may come in part
     osc_line_encoder encoder;
     stress_line_t new_image[MaxLines];
     int encoded_lines;
 
+    // SATURATED UPDATES
+
+    logic [23:0] stress_sat;
+    logic [23:0] sat_running;
+    logic [23:0] sat_before;   // STRESS_SAT before the last load
+    logic sat_loaded;          // STRESS_SAT loaded in the current update frame
+
     // PIXEL STATE
 
+    longint cycle;
     int x;
     int y;
     logic update_frame;
@@ -184,7 +199,12 @@
       write_expected.delete();
       write_enabled = 1'b0;
       write_cut = 1'b0;
+      write_closing = 1'b0;
       encoded_lines = 0;
+      stress_sat = '0;
+      sat_running = '0;
+      sat_before = '0;
+      sat_loaded = 1'b0;
       x = 0;
       y = 0;
       update_frame = 1'b0;
@@ -212,6 +232,9 @@
       dec_stopped = 1'b0;
       line_decoded = 1'b0;
       decoded_lines = 0;
+      read_arrived = 0;
+      read_taken = 0;
+      header_arrival = cycle;
     endfunction
 
     // REGISTER MAP
@@ -262,6 +285,7 @@
           RegFrameCount: data = {16'h0, frame_count};
           RegLumaWeights: data = luma_weights;
           RegDecStatus: data = {14'h0, dec_stopped, dec_parity, 3'b000, 13'(dec_line)};
+          RegStressSat: data = {8'h0, stress_sat};
           default: data = '0;
         endcase
       end
@@ -272,7 +296,7 @@
       if (address[1:0] != 2'b00) begin
         return 1'b0;
       end
-      if (address <= RegDecStatus) begin
+      if (address <= RegStressSat) begin
         return 1'b1;
       end
       if (address >= RegZoneWeight && address < RegZoneWeight + 16'd144) begin
@@ -388,7 +412,7 @@
 
     function void compute(input logic [47:0] data, input int px, input int py, input logic [15:0] stress[4],
                           input logic alternative, output logic [47:0] out, output logic [15:0] updated[4],
-                          output logic [13:0] weighted, input logic quiet = 1'b0);
+                          output logic [3:0] saturated, output logic [13:0] weighted, input logic quiet = 1'b0);
       logic [31:0] control;
       logic [31:0] weights;
       logic [7:0] weight;
@@ -403,9 +427,12 @@
         logic [11:0] level;
         int index;
         logic [31:0] entry;
+        int inc;
         level = subpixel(data, c);
         entry = value_of(inc_address(c, inc_index(level)), inc_table[c][inc_index(level)], alternative);
-        updated[c] = saturating_add(stress[c], increment(entry, level, weight));
+        inc = increment(entry, level, weight);
+        updated[c] = saturating_add(stress[c], inc);
+        saturated[c] = int'(stress[c]) + inc > 65535;
         if (control[CtrlCompEn]) begin
           logic [15:0] gain;
           longint plane;
@@ -451,10 +478,10 @@
         return;
       end
       result = decoder.decode(read_stream, dec_line, line_stress);
+      // DEC_STATUS keeps the parity of the last header that matched
       if (result == DecodeBadHeader) begin
         status[StatusHdrError] = 1'b1;
         dec_stopped = 1'b1;
-        dec_parity = decoder.header_parity;
         return;
       end
       if (result != DecodeOk) begin
@@ -465,6 +492,47 @@
       dec_line = (dec_line + 1) % int'(frame_lines[12:0]);
       decoded_lines++;
       line_decoded = 1'b1;
+      read_taken += decoder.taken;
+      if (read_arrived > read_taken) begin
+        header_arrival = cycle;
+      end
+    endfunction
+
+    function void read_word_arrived();
+      if (read_arrived == read_taken) begin
+        header_arrival = cycle;
+      end
+      read_arrived++;
+    endfunction
+
+    // The decoder checks the next line's header once it has issued the current line, which it does up to 32
+    // pixels ahead, or else when the header arrives. A bad header already in the read buffer thus stops it
+    // before the line's last entry reaches the encoder, and an update frame's stream is cut there, with the
+    // line's words still coming in part. That holds for the next frame's line 0 header too, so the frame never
+    // loads STRESS_SAT. A header that arrives in the blanking after a frame has no effect on that frame.
+    function void read_ahead();
+      word_t header;
+      logic line_end;
+      if (dec_stopped || !ctrl[CtrlDecEn] || !line_decoded || read_arrived <= read_taken
+          || read_stream.size() == 0) begin
+        return;
+      end
+      header = read_stream[0];
+      if (header[15:0] == Marker && header[29:17] == 13'(dec_line)) begin
+        return;
+      end
+      line_end = x < LinePixels;
+      if (line_end && cycle - header_arrival < HeaderMargin) begin
+        fault($sformatf("stimulus: the bad header after line %0d came %0d cycles before the line's last pixel",
+                        y, cycle - header_arrival));
+      end
+      status[StatusHdrError] = 1'b1;
+      dec_stopped = 1'b1;
+      if (update_frame && write_enabled && (line_end || y != int'(frame_lines[12:0]) - 1)) begin
+        status[StatusWrAbort] = 1'b1;
+        write_cut = 1'b1;
+        write_closing = 1'b1;
+      end
     endfunction
 
     // One core cycle at the pixel input
@@ -474,10 +542,12 @@
       logic [15:0] zero[4];
       logic [15:0] updated[4];
       logic [15:0] updated_other[4];
+      logic [3:0] saturated_other;
       logic [47:0] other;
       logic [13:0] weighted;
       logic [13:0] weighted_other;
 
+      cycle++;
       pixel.valid = valid;
       pixel.sol = sol;
       pixel.sof = sof;
@@ -485,6 +555,9 @@
         if (pending && pending_address >= RegAging && pending_address < RegAging + 16'h1000) begin
           aging_landing = 1'b1;
         end
+        if (x == LinePixels) begin
+          read_ahead();
+        end
         return pixel;
       end
 
@@ -494,6 +567,7 @@
         ctrl[CtrlUpdOnce] = 1'b0;
         if (update_frame) begin
           write_enabled = 1'b1;
+          write_closing = 1'b0;
         end
         y = 0;
         x = 0;
@@ -518,11 +592,12 @@
       pixel.update = update_frame;
       pixel.forced = !line_decoded && ctrl[CtrlDecEn];
       pixel.old_stress = stress;
-      compute(data, x, y, stress, 1'b0, pixel.normal, pixel.new_stress, weighted);
-      compute(data, x, y, zero, 1'b0, pixel.starved, updated, weighted_other, 1'b1);
+      compute(data, x, y, stress, 1'b0, pixel.normal, pixel.new_stress, pixel.saturated, weighted);
+      compute(data, x, y, zero, 1'b0, pixel.starved, updated, saturated_other, weighted_other, 1'b1);
       if (pending) begin
-        compute(data, x, y, stress, 1'b1, other, updated_other, weighted_other);
-        if (other != pixel.normal || (update_frame && updated_other != pixel.new_stress) || weighted_other != weighted) begin
+        compute(data, x, y, stress, 1'b1, other, updated_other, saturated_other, weighted_other);
+        if (other != pixel.normal || weighted_other != weighted ||
+            (update_frame && (updated_other != pixel.new_stress || saturated_other != pixel.saturated))) begin
           ambiguous++;
           fault($sformatf("pixel (%0d, %0d) depends on the moment of the write to 0x%04h", x, y, pending_address));
         end
@@ -542,6 +617,9 @@
           end
         end
       end
+      if (x == LinePixels - 1) begin
+        read_ahead();
+      end
       x++;
       return pixel;
     endfunction
@@ -557,6 +635,9 @@
           underflow_count++;
         end
       end
+      if (pixel.update) begin
+        count_saturated(pixel, starved);
+      end
       if (pixel.update && pixel.y < MaxLines) begin
         new_image[pixel.y][pixel.x] = starved ? pixel.old_stress : pixel.new_stress;
         if (pixel.x == LinePixels - 1 && write_enabled) begin
@@ -567,18 +648,48 @@
           encoded_lines++;
         end
       end
+      if (pixel.update && pixel.x == LinePixels - 1 && write_closing) begin
+        write_enabled = 1'b0;
+        write_closing = 1'b0;
+      end
     endfunction
 
-    function void overflow();
+    // An entry that underflowed comes late without its increment, so it never saturates. STRESS_SAT loads
+    // with the last pixel's entry unless the stream was abandoned before it.
+    function void count_saturated(input pixel_t pixel, input logic starved);
+      logic [24:0] sum;
+      if (pixel.x == 0 && pixel.y == 0) begin
+        sat_running = '0;
+        sat_loaded = 1'b0;
+      end
+      sum = 25'(sat_running) + 25'(starved ? 0 : $countones(pixel.saturated));
+      sat_running = sum[24] ? 24'hFF_FFFF : sum[23:0];
+      if (pixel.x == LinePixels - 1 && pixel.y == int'(frame_lines[12:0]) - 1 && write_enabled
+          && !write_closing) begin
+        sat_before = stress_sat;
+        stress_sat = sat_running;
+        sat_loaded = 1'b1;
+      end
+    endfunction
+
+    // The bench reports an overflow once the frame is over. If the stream was abandoned before the last
+    // pixel's entry reached the encoder, the frame never loaded STRESS_SAT.
+    function void overflow(input logic before_last);
       status[StatusWrAbort] = 1'b1;
       write_enabled = 1'b0;
+      write_closing = 1'b0;
       write_expected.delete();
+      if (before_last && sat_loaded) begin
+        stress_sat = sat_before;
+      end
+      sat_loaded = 1'b0;
     endfunction
 
     // A decoder stopped in an update frame ends its write stream somewhere in the lines already queued
     function void abandon_write();
       status[StatusWrAbort] = 1'b1;
       write_enabled = 1'b0;
+      write_closing = 1'b0;
       write_cut = 1'b1;
     endfunction
 
diff -ruN a/rtl/osc_ahb_bridge.sv b/rtl/osc_ahb_bridge.sv
--- a/rtl/osc_ahb_bridge.sv
+++ b/rtl/osc_ahb_bridge.sv
@@ -130,7 +130,7 @@
   assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
   assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
 
-  assign misc_hit = (ahb_haddr[15:6] == 10'h000) & (ahb_haddr[5:2] <= 4'd9);
+  assign misc_hit = (ahb_haddr[15:6] == 10'h000) & (ahb_haddr[5:2] <= 4'd10);
   assign zone_weight_hit = (ahb_haddr[15:8] == 8'h01) & (ahb_haddr[7:2] < 6'd36);
   assign inc_hit = (ahb_haddr[15:9] == 7'h01);
   assign aging_hit = (ahb_haddr[15:12] == 4'h1);
diff -ruN a/rtl/osc_regs.sv b/rtl/osc_regs.sv
--- a/rtl/osc_regs.sv
+++ b/rtl/osc_regs.sv
@@ -43,6 +43,7 @@
   input  logic                         dec_hdr_parity,
   input  logic                         dec_stopped,
   input  logic [15:0]                  frame_count,
+  input  logic [23:0]                  stress_sat,
   output logic                         core_irq,
 
   // AGING TABLE ACCESS
@@ -69,6 +70,7 @@
   localparam logic [3:0] REG_FRAME_COUNT = 4'd7;
   localparam logic [3:0] REG_LUMA_WEIGHTS = 4'd8;
   localparam logic [3:0] REG_DEC_STATUS = 4'd9;
+  localparam logic [3:0] REG_STRESS_SAT = 4'd10;
 
   typedef enum logic [2:0] {
     ST_IDLE,
@@ -301,6 +303,7 @@
       REG_FRAME_COUNT:     misc_word = {16'd0, frame_count};
       REG_LUMA_WEIGHTS:    misc_word = luma_q;
       REG_DEC_STATUS:      misc_word = {14'd0, dec_stopped, dec_hdr_parity, 3'd0, dec_line_index};
+      REG_STRESS_SAT:      misc_word = {8'd0, stress_sat};
       default:             misc_word = 32'd0;
     endcase
   end
diff -ruN a/rtl/osc_sat_count.sv b/rtl/osc_sat_count.sv
--- a/rtl/osc_sat_count.sv
+++ b/rtl/osc_sat_count.sv
@@ -0,0 +1,53 @@
+// Count of saturated stress updates in the last completed update frame.
+module osc_sat_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
+  input  logic        entry,         // entry of an update frame
+  input  logic        frame_first,   // the frame's first entry
+  input  logic        frame_last,    // the frame's last entry
+  input  logic [3:0]  sat,           // subpixels held at 16'hFFFF
+  output logic [23:0] count
+);
+
+  logic [2:0]  hits;
+  logic [24:0] sum;
+  logic [23:0] total;
+  logic [23:0] running;
+  logic        running_gclk;
+  logic        count_gclk;
+
+  // RUNNING COUNT
+  assign hits = 3'(sat[0]) + 3'(sat[1]) + 3'(sat[2]) + 3'(sat[3]);
+  assign sum = (frame_first ? 25'd0 : {1'b0, running}) + 25'(hits);
+  assign total = sum[24] ? 24'hFF_FFFF : sum[23:0];
+
+  osc_clock_gate u_running_gate (
+    .clk    (clk),
+    .en     (entry & (frame_first | (|sat))),
+    .test_en(test_mode),
+    .gclk   (running_gclk)
+  );
+
+  always_ff @(posedge running_gclk) begin
+    running <= total;
+  end
+
+  // FRAME COUNT
+  // The running count needs no reset, because the frame's first entry restarts it.
+  osc_clock_gate u_count_gate (
+    .clk    (clk),
+    .en     ((entry & frame_last) | ~rst_n),
+    .test_en(test_mode),
+    .gclk   (count_gclk)
+  );
+
+  always_ff @(posedge count_gclk) begin
+    if (!rst_n) begin
+      count <= '0;
+    end else begin
+      count <= total;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/osc_stress_enc.sv b/rtl/osc_stress_enc.sv
--- a/rtl/osc_stress_enc.sv
+++ b/rtl/osc_stress_enc.sv
@@ -9,11 +9,13 @@
   input  logic [12:0]  frame_lines,
   input  logic         in_valid,
   input  logic [63:0]  in_stress,
+  input  logic [3:0]   in_sat,
   output logic         str_wr_valid,
   output logic [127:0] str_wr_data,
   input  logic         str_wr_ready,
   input  logic         dec_stopped,
-  output logic         abort
+  output logic         abort,
+  output logic [23:0]  stress_sat
 );
 
   localparam int unsigned LastPixel = 1919;
@@ -54,6 +56,7 @@
   // captured on their own gates and handled one cycle later.
   logic        s0_entry;
   logic [63:0] s0_stress;
+  logic [3:0]  s0_sat;
   logic        start_seen;
   logic        start_update;
   logic        start_parity;
@@ -73,6 +76,7 @@
 
   always_ff @(posedge clk_capture) begin
     s0_stress <= in_stress;
+    s0_sat <= in_sat;
   end
 
   always_ff @(posedge clk) begin
@@ -152,6 +156,20 @@
     end
   end
 
+  // SATURATED UPDATES
+  // An entry dropped in the cycle after an abort is not counted, so an
+  // abandoned frame never loads the count.
+  osc_sat_count u_sat_count (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
+    .entry      (s0_valid & ~clear),
+    .frame_first((s0_x == 11'd0) & (in_y == 13'd0)),
+    .frame_last ((s0_x == 11'(LastPixel)) & (in_y + 13'd1 == frame_lines)),
+    .sat        (s0_sat),
+    .count      (stress_sat)
+  );
+
   // LENGTH PASS CONTROL
   logic        s1_valid;
   logic        s1_parity;
diff -ruN a/rtl/osc_stress_upd.sv b/rtl/osc_stress_upd.sv
--- a/rtl/osc_stress_upd.sv
+++ b/rtl/osc_stress_upd.sv
@@ -30,7 +30,8 @@
   // ENCODER
   output logic                      frame_start,
   output logic                      in_valid,
-  output logic [63:0]               in_stress
+  output logic [63:0]               in_stress,
+  output logic [3:0]                in_sat         // subpixels held at 16'hFFFF
 );
 
   localparam int INDEX_BITS = $clog2(INC_DEPTH);
@@ -207,6 +208,7 @@
 
     always_ff @(posedge out_clk) begin
       in_stress[16*c +: 16] <= total[24] ? 16'hFFFF : total[23:8];
+      in_sat[c] <= total[24];
     end
   end
 
diff -ruN a/rtl/spittal_osc.sv b/rtl/spittal_osc.sv
--- a/rtl/spittal_osc.sv
+++ b/rtl/spittal_osc.sv
@@ -125,6 +125,8 @@
   logic                      frame_start;
   logic                      in_valid;
   logic [63:0]               in_stress;
+  logic [3:0]                in_sat;
+  logic [23:0]               stress_sat;
   logic [63:0]               aging_gain;
   logic [71:0]               plane_gain;
   logic [55:0]               plane_offset;
@@ -245,7 +247,8 @@
     .ev_underflow (ev_underflow),
     .frame_start  (frame_start),
     .in_valid     (in_valid),
-    .in_stress    (in_stress)
+    .in_stress    (in_stress),
+    .in_sat       (in_sat)
   );
 
   osc_stress_enc u_enc (
@@ -258,11 +261,13 @@
     .frame_lines (frame_lines),
     .in_valid    (in_valid),
     .in_stress   (in_stress),
+    .in_sat      (in_sat),
     .str_wr_valid(wr_valid),
     .str_wr_data (str_wr_data),
     .str_wr_ready(str_wr_ready),
     .dec_stopped (dec_stopped),
-    .abort       (ev_wr_abort)
+    .abort       (ev_wr_abort),
+    .stress_sat  (stress_sat)
   );
 
   // GAIN AND OFFSET
@@ -355,6 +360,7 @@
     .dec_hdr_parity(dec_hdr_parity),
     .dec_stopped   (dec_stopped),
     .frame_count   (frame_count),
+    .stress_sat    (stress_sat),
     .core_irq      (core_irq),
     .tbl_req       (tbl_req),
     .tbl_write     (tbl_write),
diff -ruN a/tb/osc_sat_count_tb.sv b/tb/osc_sat_count_tb.sv
--- a/tb/osc_sat_count_tb.sv
+++ b/tb/osc_sat_count_tb.sv
@@ -0,0 +1,187 @@
+`timescale 1ns/1ps
+
+module osc_sat_count_tb;
+
+  localparam logic [23:0] Full = 24'hFF_FFFF;
+  localparam int Limit = 1 << 22;      // entries of four hits that pass Full
+
+  logic clk;
+  logic rst_n;
+  logic entry;
+  logic frame_first;
+  logic frame_last;
+  logic [3:0] sat;
+  logic [23:0] count;
+
+  osc_sat_count dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (1'b0),
+    .entry      (entry),
+    .frame_first(frame_first),
+    .frame_last (frame_last),
+    .sat        (sat),
+    .count      (count)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever begin
+      #0.5;
+      clk = ~clk;
+    end
+  end
+
+  // REFERENCE
+  // The running count is unknown until the first entry of a frame, so checks start after reset. The count
+  // is compared whenever it moves, and at each expect_count.
+
+  int errors;
+  logic checking;
+  longint running;
+  logic [23:0] expected;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      expected = '0;
+    end else if (entry) begin
+      longint next;
+      next = (frame_first ? 0 : running) + $countones(sat);
+      running = (next > longint'(Full)) ? longint'(Full) : next;
+      if (frame_last) begin
+        expected = 24'(running);
+      end
+    end
+  end
+
+  always @(count) begin
+    if (checking && count !== expected) begin
+      errors++;
+      if (errors <= 10) begin
+        $display("ERROR %0.1f ns: count %h, expected %h", $realtime, count, expected);
+      end
+    end
+  end
+
+  // STIMULUS
+
+  task automatic drive(input logic valid, input logic first, input logic last, input logic [3:0] hits);
+    @(negedge clk);
+    entry = valid;
+    frame_first = first;
+    frame_last = last;
+    sat = hits;
+  endtask
+
+  // Entry strobes and hits outside an entry must do nothing
+  task automatic gap();
+    drive(1'b0, 1'b1, 1'b1, 4'hF);
+  endtask
+
+  task automatic expect_count(input logic [23:0] value, input string what);
+    drive(1'b0, 1'b0, 1'b0, 4'h0);
+    if (count !== value || count !== expected) begin
+      errors++;
+      $display("ERROR %0.1f ns: %s: count %h, expected %h", $realtime, what, count, value);
+    end else begin
+      $display("%s: count %h", what, count);
+    end
+  endtask
+
+  function automatic logic [3:0] mix(input int i);
+    logic [31:0] h;
+    h = 32'(i) * 32'h9E37_79B9;
+    return h[27:24];
+  endfunction
+
+  // A frame with gaps and hits of every weight, then its count
+  task automatic short_frame(input int entries, input int seed, output logic [23:0] total);
+    total = '0;
+    for (int i = 0; i < entries; i++) begin
+      logic [3:0] hits;
+      hits = mix(i + seed);
+      if (i % 7 == 3) begin
+        gap();
+      end
+      drive(1'b1, i == 0, i == entries - 1, hits);
+      total += 24'($countones(hits));
+    end
+  endtask
+
+  // MAIN
+
+  initial begin
+    logic [23:0] total;
+    errors = 0;
+    checking = 1'b0;
+    running = 0;
+    rst_n = 1'b0;
+    entry = 1'b1;
+    frame_first = 1'b0;
+    frame_last = 1'b1;
+    sat = 4'hF;
+    repeat (3) @(negedge clk);
+    checking = 1'b1;
+    expect_count(24'd0, "in reset");
+    rst_n = 1'b1;
+    expect_count(24'd0, "after reset");
+
+    // Short frames
+    short_frame(200, 11, total);
+    expect_count(total, "first frame");
+    short_frame(150, 97, total);
+    expect_count(total, "second frame");
+
+    // Four hits an entry pass Full after Limit entries. frame_last is raised at the entries around it, so
+    // that the count shows the running count there.
+    drive(1'b1, 1'b1, 1'b0, 4'hF);
+    for (int block = 0; block < 4; block++) begin
+      gap();
+      drive(1'b1, 1'b0, 1'b0, 4'hF);
+      // Held by a delay, not driven each cycle, to keep the run short. The delay ends a quarter cycle
+      // before a falling edge, so the next block starts on that edge.
+      #(Limit / 4 - 1.25);
+    end
+    drive(1'b1, 1'b0, 1'b0, 4'hF);
+    drive(1'b1, 1'b0, 1'b1, 4'hF);
+    expect_count(Full - 24'd3, "three below the limit");
+    drive(1'b1, 1'b0, 1'b1, 4'h7);
+    expect_count(Full, "at the limit");
+    drive(1'b1, 1'b0, 1'b1, 4'h1);
+    expect_count(Full, "one past the limit");
+    for (int i = 0; i < 4; i++) begin
+      drive(1'b1, 1'b0, i == 3, 4'hF);
+    end
+    expect_count(Full, "frame end past the limit");
+
+    // The next frame starts again from its first entry, here one without hits
+    drive(1'b1, 1'b1, 1'b0, 4'h0);
+    drive(1'b1, 1'b0, 1'b0, 4'h5);
+    expect_count(Full, "during the next frame");
+    drive(1'b1, 1'b0, 1'b1, 4'h8);
+    expect_count(24'd3, "next frame");
+
+    // Reset clears the count
+    rst_n = 1'b0;
+    drive(1'b1, 1'b0, 1'b1, 4'hF);
+    expect_count(24'd0, "reset");
+    rst_n = 1'b1;
+    expect_count(24'd0, "after the second reset");
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("%0d errors", errors);
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+  initial begin
+    #20ms;
+    $display("watchdog: the run did not end");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/spittal_osc_tb.sv b/tb/spittal_osc_tb.sv
--- a/tb/spittal_osc_tb.sv
+++ b/tb/spittal_osc_tb.sv
@@ -473,6 +473,7 @@
         void'(rd_gapped.pop_front());
         rd_sent++;
         rd_offer = 1'b0;
+        model.read_word_arrived();
       end
     end
   endfunction
@@ -1152,15 +1153,19 @@
     end
   endtask
 
+  task automatic load_frame_nodes();
+    while (node_rows_queued < (node_frames + 1 + nodes_ahead) * rows_per_frame) begin
+      queue_node_frame();
+    end
+    wait_nodes((node_frames * rows_per_frame + 2) * NodesPerRow);
+  endtask
+
   // One frame of video, with the node rows it needs queued ahead while the planes are on
   task automatic run_frame(input int lines, input int period, input int gap_mode);
     logic planes;
     planes = !planes_off;
     if (planes) begin
-      while (node_rows_queued < (node_frames + 1 + nodes_ahead) * rows_per_frame) begin
-        queue_node_frame();
-      end
-      wait_nodes((node_frames * rows_per_frame + 2) * NodesPerRow);
+      load_frame_nodes();
     end
     for (int y = 0; y < lines && !pixels_blocked; y++) begin
       drive_line(y, period, y == 0, gap_mode);
@@ -1213,6 +1218,7 @@
     reg_check(RegFrameCount);
     reg_check(RegCtrl);
     reg_check(RegIrqEn);
+    reg_check(RegStressSat);
     if (ahb_irq !== model.irq()) begin
       fail($sformatf("ahb_irq %b with STATUS %h and IRQ_EN %h", ahb_irq, model.status, model.irq_en));
     end
@@ -1248,6 +1254,123 @@
     write_zone_weights(32'h80FF_4020, 32'hC060_10A0);
   endtask
 
+  // STRESS_SAT
+
+  // Puts stress near full scale at pixels first, first + step, ... of a line. Of the subpixels, one in three
+  // sums to exactly 65536 with its increment and saturates, one sums to exactly 65535 and does not, and one
+  // keeps its stress. Returns the number that saturate.
+  function automatic int plant_saturation(input int line, input int first, input int step, input int pixels);
+    int count;
+    count = 0;
+    for (int i = 0; i < pixels; i++) begin
+      int x;
+      logic [15:0] zero[4];
+      logic [15:0] inc[4];
+      logic [47:0] out;
+      logic [3:0] saturated;
+      logic [13:0] weighted;
+      x = first + step * i;
+      for (int c = 0; c < 4; c++) begin
+        zero[c] = '0;
+      end
+      model.compute(frame_pixels[line][x], x, line, zero, 1'b0, out, inc, saturated, weighted, 1'b1);
+      for (int c = 0; c < 4; c++) begin
+        case ((i + c) % 3)
+          0: begin
+            if (inc[c] != 16'd0) begin
+              stress_image[line][x][c] = 16'(32'h1_0000 - 32'(inc[c]));
+              count++;
+            end else begin
+              stress_image[line][x][c] = 16'hFFFF;
+            end
+          end
+          1: stress_image[line][x][c] = 16'hFFFF - inc[c];
+          default: ;
+        endcase
+      end
+    end
+    return count;
+  endfunction
+
+  // STRESS_SAT loads at the fifth core edge after the one that samples the frame's last pixel. A core
+  // register read takes its data at the fourth core edge after the fabric edge that follows its address
+  // phase, where the request rises.
+  localparam int SatLoadEdges = 5;
+  localparam int ReadDataEdges = 4;
+  localparam real EdgeMargin = 0.05;
+
+  realtime core_step;
+  realtime fab_edge;
+
+  // A request that rises at a fabric edge near the middle of the fourth core period before target has its
+  // read data taken at target
+  function automatic logic request_fits(input realtime target);
+    realtime offset;
+    offset = target - (ReadDataEdges - 0.5) * core_step - fab_edge;
+    offset = offset - FabricPeriod * $floor(offset / FabricPeriod);
+    return offset < core_step / 2.0 - EdgeMargin || offset > FabricPeriod - core_step / 2.0 + EdgeMargin;
+  endfunction
+
+  // Delays the start of a frame by whole core cycles until a read can take its data exactly the given number
+  // of edges after the frame's last pixel is sampled
+  task automatic align_frame(input int lines, input int period, input int edges);
+    realtime start;
+    if (!planes_off) begin
+      load_frame_nodes();
+    end
+    @(posedge fab_clk);
+    fab_edge = $realtime;
+    @(posedge core_clk);
+    start = $realtime;
+    @(posedge core_clk);
+    core_step = $realtime - start;
+    for (int i = 0; i < 40; i++) begin
+      @(negedge core_clk);
+      // run_frame drives its first pixel at the next falling edge
+      if (request_fits($realtime + core_step * (1.5 + (lines - 1) * period + LinePixels - 1 + edges))) begin
+        return;
+      end
+    end
+    fail("stimulus: no frame start fits the aimed read");
+  endtask
+
+  // Reads STRESS_SAT with its data taken the given number of core edges after the frame's last pixel is
+  // sampled. The last line has no gaps, so that edge is known from pixel 1800 on.
+  task automatic aimed_read(input int lines, input int edges, input logic [23:0] expected);
+    realtime target;
+    realtime request;
+    logic taken;
+    logic [31:0] data;
+    int response;
+    do begin
+      @(posedge core_clk);
+    end while (!(src_line == lines - 1 && src_x == 1800));
+    target = $realtime + core_step * (LinePixels - 1 - 1800 + edges);
+    forever begin
+      @(negedge fab_clk);
+      request = $realtime + 1.5 * FabricPeriod;
+      if (request > target - (ReadDataEdges - 1) * core_step - EdgeMargin) begin
+        fail("stimulus: the aimed read missed its fabric edge");
+        return;
+      end
+      if (request > target - ReadDataEdges * core_step + EdgeMargin) begin
+        break;
+      end
+    end
+    ahb_address_phase(1'b0, RegStressSat, Word, taken);
+    if (!taken) begin
+      fail("aimed STRESS_SAT read not taken");
+      return;
+    end
+    ahb_data_phase(1'b0, 32'h0, data, response);
+    $display("STRESS_SAT read with its data taken %0d edges after the last pixel: %s %h", edges,
+             response_name(response), data);
+    if (response != Okay || data !== {8'h0, expected}) begin
+      fail($sformatf("STRESS_SAT read at edge %0d after the last pixel ended %s with %h, expected OKAY with %h",
+                     edges, response_name(response), data, expected));
+    end
+  endtask
+
   // TESTS
 
   task automatic video_frames(input int lines, input int period, input int frames, input logic [31:0] control);
@@ -1470,11 +1593,12 @@
       logic [47:0] out;
       logic [15:0] updated[4];
       logic [15:0] stress[4];
+      logic [3:0] saturated;
       logic [13:0] weighted;
       for (int c = 0; c < 4; c++) begin
         stress[c] = stress_image[0][x][c];
       end
-      model.compute(frame_pixels[0][x], x, 0, stress, 1'b0, out, updated, weighted);
+      model.compute(frame_pixels[0][x], x, 0, stress, 1'b0, out, updated, saturated, weighted);
       for (int c = 0; c < 4; c++) begin
         planned[x][c] = updated[c];
       end
@@ -1523,8 +1647,13 @@
       if (!wr_closed) begin
         fail("no wr_abort interrupt after the overflow");
       end
-      $display("overflow: %0d words sent, %0d of the frame's stream dropped", wr_words, model.write_expected.size());
-      model.overflow();
+      $display("overflow: %0d words sent, %0d of the frame's stream dropped, interrupt at pixel %0d of line %0d",
+               wr_words, model.write_expected.size(), abort_x, abort_line);
+      // An interrupt seen in the last line's blanking cannot be placed against the last entry
+      if (abort_line == 1 && abort_x == LinePixels - 1) begin
+        fail("stimulus: the overflow came too near the frame's last entry");
+      end
+      model.overflow(abort_line >= 0);
     end else if (credit_max > CreditLimit) begin
       fail($sformatf("stimulus: the write credit reached %0d", credit_max));
     end else if (wr_closed) begin
@@ -1533,6 +1662,7 @@
     end
     drain(4000);
     reg_check(RegStatus);
+    reg_check(RegStressSat);
     stream_verdict(good, status);
     if (good == overflow_expected) begin
       fail({"firmware's rule: stream ", verdict_name(good)});
@@ -1573,11 +1703,16 @@
     cut_step = -1;
     stall_frame(SinkPlan, 1'b0, occupancy, status);
     $display("write stall of 64 cycles: %0d low at the peak word, credit max %0d", peak_low, credit_max);
+    // Both later frames saturate more subpixels than the first, so that STRESS_SAT shows which frame loaded it
     next_stall_image(5);
+    void'(plant_saturation(1, 1200, 13, 40));
+    write_aging_for(2, 1'b0);
     stall_plan = {600};
     cut_step = 0;
     stall_frame(SinkPlan, 1'b1, occupancy, status);
     next_stall_image(6);
+    void'(plant_saturation(1, 1300, 11, 40));
+    write_aging_for(2, 1'b0);
     stall_frame(SinkFree, 1'b0, occupancy, status);
     check_quiet_status();
   endtask
@@ -1588,7 +1723,7 @@
     wait_bridge();
 
     // Reset values
-    for (logic [15:0] address = 16'h0; address <= RegDecStatus; address += 4) begin
+    for (logic [15:0] address = 16'h0; address <= RegStressSat; address += 4) begin
       reg_check(address);
     end
     reg_check(RegZoneWeight);
@@ -1613,6 +1748,8 @@
     reg_check(RegFrameCount);
     reg_write(RegDecStatus, 32'hFFFF_FFFF);
     reg_check(RegDecStatus);
+    reg_write(RegStressSat, 32'hFFFF_FFFF);
+    reg_check(RegStressSat);
     reg_write(RegZoneSum + 16'h8, 32'h5555_5555);
     reg_check(RegZoneSum + 16'h8);
     reg_write(RegZoneInfo, 32'hFFFF);
@@ -1635,8 +1772,8 @@
     reg_check(RegUnderflowCount);
 
     // Errors
-    expect_response(1'b0, 16'h0028, 32'h0, Word, Error);
-    expect_response(1'b1, 16'h0028, 32'h1, Word, Error);
+    expect_response(1'b0, 16'h002C, 32'h0, Word, Error);
+    expect_response(1'b1, 16'h002C, 32'h1, Word, Error);
     expect_response(1'b0, 16'h00FC, 32'h0, Word, Error);
     expect_response(1'b0, RegZoneWeight + 16'd144, 32'h0, Word, Error);
     expect_response(1'b1, RegZoneWeight + 16'd144, 32'h1, Word, Error);
@@ -1737,6 +1874,9 @@
     drain(4000);
     check_zone_row();
     check_quiet_status();
+    if (model.stress_sat == 24'd0) begin
+      fail("stimulus: no saturated update in the extremes frame");
+    end
 
     // Pass-through, and aging without planes, on the updated stress
     next_images_from_update(2);
@@ -1746,6 +1886,7 @@
     wait_core(800);
     run_frame(2, 2100, 2);
     drain(2000);
+    reg_check(RegStressSat);
     set_control(32'h03);
     for (int y = 0; y < 2; y++) begin
       frame_pixels[y] = patterns::extreme_pixels(y, 9);
@@ -1911,23 +2052,39 @@
     reg_check(RegStatus);
   endtask
 
-  // Core reset in a line with an aging-table write waiting, and the first access after it
+  // Core reset in a line with an aging-table write waiting, and the first access after it. The frames before
+  // and after the reset saturate known subpixels, and STRESS_SAT is read in the edge at which it loads and
+  // in the edge after.
   task automatic test_core_reset();
     logic [31:0] data;
     logic [31:0] old_entry;
     int index;
     int response;
+    int planted;
     standard_setup(2, 32'h0F, 1'b0);
     for (int y = 0; y < 2; y++) begin
       frame_pixels[y] = patterns::natural_pixels(y, 12);
       stress_image[y] = patterns::smooth_stress(y, 12);
     end
+    planted = plant_saturation(0, 20, 9, 16) + plant_saturation(1, 1100, 29, 24);
     write_aging_for(2, 1'b0);
     queue_read_frame(2, 1'b0);
     wait_core(600);
-    run_frame(2, 2010, 0);
+    align_frame(2, 2010, SatLoadEdges);
+    fork
+      run_frame(2, 2010, 0);
+      begin
+        wait_pixel(1, 600);
+        reg_check(RegStressSat);
+        aimed_read(2, SatLoadEdges, 24'd0);
+      end
+    join
     drain(4000);
     check_zone_row();
+    reg_check(RegStressSat);
+    if (model.stress_sat != 24'(planted)) begin
+      fail($sformatf("model: STRESS_SAT %0d after the frame, %0d subpixels planted", model.stress_sat, planted));
+    end
 
     index = int'(stress_image[1][700][1][15:8]);
     old_entry = model.aging[1][index];
@@ -1939,6 +2096,8 @@
       run_frame(2, 2010, 0);
       begin
         realtime asserted;
+        wait_pixel(0, 200);
+        reg_check(RegStressSat);
         wait_pixel(0, 300);
         fork
           begin
@@ -1968,7 +2127,7 @@
         pixels_blocked = 1'b1;
         begin
           logic taken;
-          ahb_address_phase(1'b0, RegLumaWeights, Word, taken);
+          ahb_address_phase(1'b0, RegStressSat, Word, taken);
           if (!taken) begin
             fail("address phase after the core reset not taken");
           end
@@ -1989,7 +2148,7 @@
     wr_matched = 0;
 
     // Registers back at reset values, tables kept, the waiting write lost
-    for (logic [15:0] address = 16'h0; address <= RegDecStatus; address += 4) begin
+    for (logic [15:0] address = 16'h0; address <= RegStressSat; address += 4) begin
       reg_check(address);
     end
     for (int c = 0; c < 4; c++) begin
@@ -2011,13 +2170,21 @@
     for (int y = 0; y < 2; y++) begin
       stress_image[y] = patterns::smooth_stress(y, 13);
     end
+    planted = plant_saturation(1, 7, 61, 30);
     write_aging_for(2, 1'b0);
     queue_read_frame(2, 1'b0);
     wait_core(600);
-    run_frame(2, 2010, 0);
+    align_frame(2, 2010, SatLoadEdges + 1);
+    fork
+      run_frame(2, 2010, 0);
+      aimed_read(2, SatLoadEdges + 1, 24'(planted));
+    join
     drain(4000);
     check_zone_row();
     check_quiet_status();
+    if (model.stress_sat != 24'(planted)) begin
+      fail($sformatf("model: STRESS_SAT %0d after the frame, %0d subpixels planted", model.stress_sat, planted));
+    end
   endtask
 
   // Fabric reset with an aging-table write waiting, and an access on the first edge out of reset
@@ -2140,12 +2307,15 @@
     logic [31:0] status_first;
     logic [31:0] status_stopped;
     logic [31:0] status_clean;
+    int planted;
     standard_setup(8, 32'h0F, 1'b0);
     reg_write(RegIrqEn, 32'h02);
     for (int y = 0; y < 8; y++) begin
       frame_pixels[y] = patterns::natural_pixels(y, 18);
       stress_image[y] = patterns::smooth_stress(y, 18);
     end
+    // Only the clean frame after DEC_RESTART reaches line 7, so only it loads STRESS_SAT
+    planted = plant_saturation(7, 500, 23, 40);
     write_aging_for(8, 1'b1);
 
     // Line 3 carries line index 5
@@ -2178,6 +2348,7 @@
     reg_check(RegStatus);
     reg_check(RegDecStatus);
     reg_check(RegUnderflowCount);
+    reg_check(RegStressSat);
     stream_verdict(good_first, status_first);
     if (good_first) begin
       fail("firmware would keep the stream of the frame with the header error");
@@ -2201,6 +2372,7 @@
     end
     reg_check(RegStatus);
     reg_check(RegDecStatus);
+    reg_check(RegStressSat);
     stream_verdict(good_stopped, status_stopped);
     if (good_stopped) begin
       fail("firmware would keep the stream of the frame that started with the decoder stopped");
@@ -2235,6 +2407,10 @@
     if (!good_clean) begin
       fail("firmware would discard the stream after DEC_RESTART");
     end
+    if (model.stress_sat != 24'(planted)) begin
+      fail($sformatf("model: STRESS_SAT %0d after the clean frame, %0d subpixels planted", model.stress_sat,
+                     planted));
+    end
     abort_watch = 1'b0;
     $display("header_abort: %s %s %s %s",
              $sformatf("line 3 header error: STATUS %h, %0d of %0d words sent,", status_first, sent_first, first_words),
@@ -2333,11 +2509,120 @@
              owed, status, $sformatf("after DEC_RESTART %0d of %0d words", wr_words, clean_words));
   endtask
 
+  // An update frame is followed by one whose line 0 header says line 5, with both read streams queued. The
+  // decoder reads that header ahead in the first frame's last line, so the frame is cut before its last entry
+  // and STRESS_SAT keeps the count of the frame before. The next update frame starts with the decoder stopped
+  // and keeps it too.
+  task automatic test_next_header();
+    int planted;
+    int planted_cut;
+    int line_words;
+    int frame_words;
+    int matched_before;
+    int sent_cut;
+    int sent_stopped;
+    int cut_line;
+    int cut_x;
+    logic [23:0] kept;
+    logic good;
+    logic [31:0] status;
+    standard_setup(2, 32'h0F, 1'b0);
+    reg_write(RegIrqEn, 32'h02);
+    for (int y = 0; y < 2; y++) begin
+      frame_pixels[y] = patterns::natural_pixels(y, 12);
+      stress_image[y] = patterns::smooth_stress(y, 12);
+    end
+    planted = plant_saturation(1, 1100, 29, 24);
+    write_aging_for(2, 1'b0);
+    queue_read_frame(2, 1'b0);
+    wait_core(600);
+    run_frame(2, 2010, 0);
+    drain(4000);
+    reg_check(RegStressSat);
+    kept = model.stress_sat;
+    if (kept != 24'(planted)) begin
+      fail($sformatf("model: STRESS_SAT %0d after the frame, %0d subpixels planted", kept, planted));
+    end
+
+    // Frame cut by the next frame's header
+    for (int y = 0; y < 2; y++) begin
+      stress_image[y] = patterns::smooth_stress(y, 13);
+    end
+    planted_cut = plant_saturation(1, 300, 37, 30);
+    if (planted_cut == planted) begin
+      fail("stimulus: the cut frame saturates as many subpixels as the frame before");
+    end
+    write_aging_for(2, 1'b1);
+    queue_read_frame(2, 1'b0);
+    queue_read_frame(2, 1'b0, 0, 5);
+    reg_write(RegStatus, 32'h3F);
+    clear_sink(SinkFree);
+    abort_watch = 1'b1;
+    matched_before = wr_matched;
+    wait_core(600);
+    fork
+      run_frame(2, 2010, 0);
+      begin
+        wait_pixel(1, 100);
+        line_words = wr_matched + model.write_expected.size() - matched_before;
+      end
+    join
+    wait_core(Latency + 2);
+    frame_words = wr_matched + model.write_expected.size() - matched_before;
+    drain(4000);
+    sent_cut = wr_words;
+    cut_line = abort_line;
+    cut_x = abort_x;
+    if (!wr_closed) begin
+      fail("no wr_abort interrupt after the next frame's header error");
+    end
+    if (sent_cut < line_words || sent_cut >= frame_words || wr_matched - matched_before != sent_cut) begin
+      fail($sformatf("cut frame: %0d words sent and %0d matched, expected all %0d of line 0 and fewer than %0d",
+                     sent_cut, wr_matched - matched_before, line_words, frame_words));
+    end
+    reg_check(RegStatus);
+    reg_check(RegDecStatus);
+    reg_check(RegStressSat);
+    if (model.stress_sat != kept) begin
+      fail($sformatf("model: STRESS_SAT %0d after the cut frame, %0d before", model.stress_sat, kept));
+    end
+    stream_verdict(good, status);
+    if (good) begin
+      fail("firmware would keep the stream of the frame cut by the next frame's header");
+    end
+
+    // Next update frame, started with the decoder stopped
+    stop_read_dma();
+    reg_write(RegStatus, 32'h3F);
+    reg_write(RegUnderflowCount, 32'h0);
+    clear_sink(SinkFree);
+    abort_watch = 1'b1;
+    wait_core(600);
+    run_frame(2, 2010, 0);
+    drain(4000);
+    sent_stopped = wr_words;
+    if (!wr_closed || sent_stopped != 0) begin
+      fail($sformatf("update frame started with the decoder stopped: interrupt %b, %0d words sent", wr_closed,
+                     sent_stopped));
+    end
+    reg_check(RegStatus);
+    reg_check(RegStressSat);
+    if (model.stress_sat != kept) begin
+      fail($sformatf("model: STRESS_SAT %0d after the frame started stopped, %0d before", model.stress_sat, kept));
+    end
+    abort_watch = 1'b0;
+    $display("next_header: STRESS_SAT %0d kept, %0d planted in the cut frame; %s",
+             kept, planted_cut, $sformatf("%0d of %0d words sent, interrupt at pixel %0d of line %0d", sent_cut,
+                                          frame_words, cut_x, cut_line));
+  endtask
+
   // Core reset in mid-frame while the loader holds 50 words of the next frame's row 0. The node DMA does
   // not restart on the reset and goes on offering that row until firmware restarts it.
   task automatic test_node_reset();
     int taken_before;
     int taken_after;
+    logic [31:0] data;
+    int response;
     standard_setup(2, 32'h0F, 1'b0);
     for (int y = 0; y < 2; y++) begin
       frame_pixels[y] = patterns::natural_pixels(y, 16);
@@ -2374,6 +2659,18 @@
         rd_junk = 1'b0;
         core_rst_n = 1'b1;
         pixels_blocked = 1'b1;
+        begin
+          logic taken;
+          ahb_address_phase(1'b0, RegLumaWeights, Word, taken);
+          if (!taken) begin
+            fail("address phase after the core reset not taken");
+          end
+          ahb_data_phase(1'b0, 32'h0, data, response);
+          if (response != Error) begin
+            fail($sformatf("core register read in the first cycle after the core reset ended %s",
+                           response_name(response)));
+          end
+        end
       end
     join
     wait_bridge();
@@ -2760,6 +3057,8 @@
         test_header_abort();
         next_part();
         test_owed_restart();
+        next_part();
+        test_next_header();
       end
       "owed_restart": test_owed_restart();
       default: fail($sformatf("no test named %s", test_name));
