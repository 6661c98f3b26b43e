package osc_ref_model_pkg;

  import osc_ref_arith_pkg::*;
  import osc_ref_codec_pkg::*;

  localparam int MaxLines = 24;
  localparam int MaxNodeRows = 3;
  localparam logic [31:0] IdValue = 32'h05C0_0100;

  // Register offsets
  localparam logic [15:0] RegId = 16'h0000;
  localparam logic [15:0] RegCtrl = 16'h0004;
  localparam logic [15:0] RegFrameLines = 16'h0008;
  localparam logic [15:0] RegStatus = 16'h000C;
  localparam logic [15:0] RegIrqEn = 16'h0010;
  localparam logic [15:0] RegUnderflowCount = 16'h0014;
  localparam logic [15:0] RegDecRestart = 16'h0018;
  localparam logic [15:0] RegFrameCount = 16'h001C;
  localparam logic [15:0] RegLumaWeights = 16'h0020;
  localparam logic [15:0] RegDecStatus = 16'h0024;
  localparam logic [15:0] RegZoneWeight = 16'h0100;
  localparam logic [15:0] RegIncTable = 16'h0200;
  localparam logic [15:0] RegAging = 16'h1000;
  localparam logic [15:0] RegZoneSum = 16'h2000;
  localparam logic [15:0] RegZoneInfo = 16'h2020;
  localparam logic [15:0] RegBridgeStatus = 16'h2024;

  // Status bits
  localparam int StatusUnderflow = 0;
  localparam int StatusWrAbort = 1;
  localparam int StatusHdrError = 2;
  localparam int StatusNodeLate = 3;
  localparam int StatusTableTimeout = 4;
  localparam int StatusZoneRow = 5;

  // Control bits
  localparam int CtrlCompEn = 0;
  localparam int CtrlDecEn = 1;
  localparam int CtrlPlaneEn = 2;
  localparam int CtrlUpdAll = 3;
  localparam int CtrlUpdOnce = 4;

  function automatic logic [15:0] aging_address(input int color, input int index);
    return RegAging + 16'(12'h400 * color + 4 * index);
  endfunction

  function automatic logic [15:0] inc_address(input int color, input int index);
    return RegIncTable + 16'(8'h80 * color + 4 * index);
  endfunction

  // One pixel as it enters, with both outcomes of its stress FIFO pop
  typedef struct {
    logic valid;
    logic sol;
    logic sof;
    int x;
    int y;
    logic [47:0] data;
    logic [47:0] normal;       // output with its decoded stress
    logic [47:0] starved;      // output after an underflow (stress 0)
    logic forced;              // the decoder has stopped, so it must underflow
    logic update;
    logic [15:0] old_stress[4];
    logic [15:0] new_stress[4];
  } pixel_t;

  class osc_ref_model;

    // CORE REGISTERS

    logic [31:0] ctrl;
    logic [31:0] frame_lines;
    logic [31:0] status;
    logic [31:0] irq_en;
    logic [15:0] underflow_count;
    logic [15:0] frame_count;
    logic [31:0] luma_weights;
    logic [31:0] zone_weight[36];
    logic [31:0] inc_table[4][32];
    logic [31:0] aging[4][256];
    logic aging_known[4][256];

    // FABRIC SIDE

    logic [31:0] zone_file[ZoneColumns];
    logic [4:0] zone_file_row;
    logic [7:0] zone_updates;
    logic fabric_held;         // rows that complete now are lost

    // PLANES

    logic [63:0] nodes[MaxNodeRows][NodesPerRow];

    // DECODER

    word_t read_stream[$];
    int dec_line;
    logic dec_parity;
    logic dec_stopped;
    logic line_decoded;
    stress_line_t line_stress;
    osc_line_decoder decoder;
    int decoded_lines;

    // ENCODER

    word_t write_expected[$];
    logic write_enabled;
    logic write_cut;           // the stream was abandoned, so only a prefix of write_expected may come
    osc_line_encoder encoder;
    stress_line_t new_image[MaxLines];
    int encoded_lines;

    // PIXEL STATE

    int x;
    int y;
    logic update_frame;
    logic [31:0] zone_sum[ZoneColumns];

    // PENDING BUS WRITE

    logic pending;
    logic [15:0] pending_address;
    logic [31:0] pending_data;
    logic aging_landing;
    int ambiguous;

    // How often the stimulus reached the ends of each range
    int hits_output_low;
    int hits_output_high;
    int hits_gain_low;
    int hits_gain_high;
    int hits_stress_full;

    // Faults of the bench or model, counted and named
    int faults;
    string last_fault;

    function new();
      decoder = new();
      encoder = new();
      faults = 0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 256; i++) begin
          aging[c][i] = '0;
          aging_known[c][i] = 1'b0;
        end
      end
      for (int r = 0; r < MaxNodeRows; r++) begin
        for (int n = 0; n < NodesPerRow; n++) begin
          nodes[r][n] = '0;
        end
      end
      reset_fabric();
      reset_core();
    endfunction

    function void fault(input string text);
      faults++;
      last_fault = text;
      $display("MODEL FAULT: %s", text);
    endfunction

    // RESETS

    function void reset_core();
      ctrl = '0;
      frame_lines = 32'd4320;
      status = '0;
      irq_en = '0;
      underflow_count = '0;
      frame_count = '0;
      luma_weights = '0;
      foreach (zone_weight[i]) begin
        zone_weight[i] = '0;
      end
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 32; j++) begin
          inc_table[c][j] = '0;
        end
      end
      restart_decoder();
      write_expected.delete();
      write_enabled = 1'b0;
      write_cut = 1'b0;
      encoded_lines = 0;
      x = 0;
      y = 0;
      update_frame = 1'b0;
      foreach (zone_sum[i]) begin
        zone_sum[i] = '0;
      end
      pending = 1'b0;
      aging_landing = 1'b0;
      ambiguous = 0;
    endfunction

    function void reset_fabric();
      foreach (zone_file[i]) begin
        zone_file[i] = '0;
      end
      zone_file_row = '0;
      zone_updates = '0;
      fabric_held = 1'b0;
    endfunction

    function void restart_decoder();
      read_stream.delete();
      dec_line = 0;
      dec_parity = 1'b0;
      dec_stopped = 1'b0;
      line_decoded = 1'b0;
      decoded_lines = 0;
    endfunction

    // REGISTER MAP

    function logic read_register(input logic [15:0] address, output logic [31:0] data, input logic core_in_reset = 1'b0);
      data = '0;
      if (address >= RegZoneSum && address < RegZoneSum + 16'h20 && address[1:0] == 2'b00) begin
        data = zone_file[(address - RegZoneSum) >> 2];
        return 1'b1;
      end
      if (address == RegZoneInfo) begin
        data = {16'h0, zone_updates, 3'b000, zone_file_row};
        return 1'b1;
      end
      if (address == RegBridgeStatus) begin
        data = {31'h0, core_in_reset};
        return 1'b1;
      end
      if (!core_register(address) || core_in_reset) begin
        return 1'b0;
      end
      if (address >= RegAging && address < RegAging + 16'h1000) begin
        int color;
        int index;
        color = int'((address - RegAging) >> 10);
        index = int'(address[9:2]);
        if (!aging_known[color][index]) begin
          fault($sformatf("aging entry %0d of color %0d read before it was written", index, color));
        end
        data = aging[color][index];
      end else if (address >= RegIncTable && address < RegIncTable + 16'h200) begin
        int color;
        int index;
        color = int'((address - RegIncTable) >> 7);
        index = int'(address[6:2]);
        data = (index < IncDepth) ? inc_table[color][index] : '0;
      end else if (address >= RegZoneWeight && address < RegZoneWeight + 16'd144) begin
        data = zone_weight[(address - RegZoneWeight) >> 2];
      end else begin
        case (address)
          RegId: data = IdValue;
          RegCtrl: data = ctrl;
          RegFrameLines: data = frame_lines;
          RegStatus: data = status;
          RegIrqEn: data = irq_en;
          RegUnderflowCount: data = {16'h0, underflow_count};
          RegDecRestart: data = '0;
          RegFrameCount: data = {16'h0, frame_count};
          RegLumaWeights: data = luma_weights;
          RegDecStatus: data = {14'h0, dec_stopped, dec_parity, 3'b000, 13'(dec_line)};
          default: data = '0;
        endcase
      end
      return 1'b1;
    endfunction

    function logic core_register(input logic [15:0] address);
      if (address[1:0] != 2'b00) begin
        return 1'b0;
      end
      if (address <= RegDecStatus) begin
        return 1'b1;
      end
      if (address >= RegZoneWeight && address < RegZoneWeight + 16'd144) begin
        return 1'b1;
      end
      if (address >= RegIncTable && address < RegIncTable + 16'h200) begin
        return 1'b1;
      end
      return (address >= RegAging && address < RegAging + 16'h1000);
    endfunction

    function logic known_address(input logic [15:0] address);
      if (core_register(address)) begin
        return 1'b1;
      end
      if (address[1:0] != 2'b00) begin
        return 1'b0;
      end
      return (address >= RegZoneSum && address <= RegBridgeStatus);
    endfunction

    function logic write_register(input logic [15:0] address, input logic [31:0] data, input logic core_in_reset = 1'b0);
      if (!known_address(address)) begin
        return 1'b0;
      end
      if (!core_register(address)) begin
        return 1'b1;
      end
      if (core_in_reset) begin
        return 1'b0;
      end
      if (address >= RegAging && address < RegAging + 16'h1000) begin
        int color;
        int index;
        color = int'((address - RegAging) >> 10);
        index = int'(address[9:2]);
        aging[color][index] = data;
        aging_known[color][index] = 1'b1;
      end else if (address >= RegIncTable && address < RegIncTable + 16'h200) begin
        int color;
        int index;
        color = int'((address - RegIncTable) >> 7);
        index = int'(address[6:2]);
        if (index < IncDepth) begin
          inc_table[color][index] = data & 32'h07FF_03FF;
        end
      end else if (address >= RegZoneWeight && address < RegZoneWeight + 16'd144) begin
        zone_weight[(address - RegZoneWeight) >> 2] = data;
      end else begin
        case (address)
          RegCtrl: ctrl = data & 32'h1F;
          RegFrameLines: frame_lines = data & 32'h1FFF;
          RegStatus: status = status & ~(data & 32'h3F);
          RegIrqEn: irq_en = data & 32'h3F;
          RegUnderflowCount: underflow_count = '0;
          RegDecRestart: begin
            if (data[0]) begin
              restart_decoder();
            end
          end
          RegLumaWeights: luma_weights = data;
          default: ;
        endcase
      end
      return 1'b1;
    endfunction

    function logic irq();
      return |(status & irq_en);
    endfunction

    // A write whose moment against the pixels is free within its handshake
    function void begin_pending(input logic [15:0] address, input logic [31:0] data);
      pending = 1'b1;
      pending_address = address;
      pending_data = data;
      aging_landing = 1'b0;
    endfunction

    function void end_pending(input logic done);
      if (pending && done) begin
        void'(write_register(pending_address, pending_data));
      end
      pending = 1'b0;
      aging_landing = 1'b0;
    endfunction

    // A pending write that an input change could see, for aging writes once a gap let it land
    function logic pending_visible(input logic [15:0] address);
      if (!pending || pending_address != address) begin
        return 1'b0;
      end
      if (address >= RegAging && address < RegAging + 16'h1000) begin
        return aging_landing;
      end
      return 1'b1;
    endfunction

    function logic [31:0] value_of(input logic [15:0] address, input logic [31:0] current, input logic alternative);
      if (alternative && pending_visible(address)) begin
        if (address >= RegIncTable && address < RegIncTable + 16'h200) begin
          return pending_data & 32'h07FF_03FF;
        end
        if (address == RegCtrl) begin
          return pending_data & 32'h1F;
        end
        return pending_data;
      end
      return current;
    endfunction

    // PIXEL PATH

    function void compute(input logic [47:0] data, input int px, input int py, input logic [15:0] stress[4],
                          input logic alternative, output logic [47:0] out, output logic [15:0] updated[4],
                          output logic [13:0] weighted, input logic quiet = 1'b0);
      logic [31:0] control;
      logic [31:0] weights;
      logic [7:0] weight;
      int zone;
      control = value_of(RegCtrl, ctrl, alternative);
      zone = ZoneColumns * (py / ZoneWidth) + px / ZoneWidth;
      weights = value_of(RegZoneWeight + 16'(4 * (zone / 4)), zone_weight[zone/4], alternative);
      weight = weights[8*(zone%4) +: 8];
      weighted = luma(data, value_of(RegLumaWeights, luma_weights, alternative));
      out = data;
      for (int c = 0; c < 4; c++) begin
        logic [11:0] level;
        int index;
        logic [31:0] entry;
        level = subpixel(data, c);
        entry = value_of(inc_address(c, inc_index(level)), inc_table[c][inc_index(level)], alternative);
        updated[c] = saturating_add(stress[c], increment(entry, level, weight));
        if (control[CtrlCompEn]) begin
          logic [15:0] gain;
          longint plane;
          longint offset;
          index = int'(stress[c][15:8]);
          if (!quiet && !aging_known[c][index] && !pending_visible(aging_address(c, index))) begin
            fault($sformatf("pixel (%0d, %0d) reads aging entry %0d of color %0d, never written", px, py, index, c));
          end
          gain = aging_gain(value_of(aging_address(c, index), aging[c][index], alternative), stress[c]);
          if (control[CtrlPlaneEn]) begin
            int n;
            int r;
            n = px >> 4;
            r = py >> 4;
            if (r + 1 >= MaxNodeRows) begin
              fault($sformatf("line %0d needs node row %0d, beyond the model's rows", py, r + 1));
              r = MaxNodeRows - 2;
            end
            plane = plane_gain(nodes[r][n], nodes[r][n+1], nodes[r+1][n], nodes[r+1][n+1], c, px & 15, py & 15);
            offset = plane_offset(nodes[r][n], nodes[r][n+1], nodes[r+1][n], nodes[r+1][n+1], c, px & 15, py & 15);
          end else begin
            plane = 131072;
            offset = 0;
          end
          out[12*c +: 12] = apply(level, gain, plane, offset);
          if (!alternative && !quiet) begin
            hits_output_low += (out[12*c +: 12] == 12'd0) ? 1 : 0;
            hits_output_high += (out[12*c +: 12] == 12'd4095) ? 1 : 0;
            hits_gain_low += (gain == 16'h0) ? 1 : 0;
            hits_gain_high += (gain == 16'hFFFF) ? 1 : 0;
          end
        end
        if (!alternative && !quiet && stress[c] != 16'hFFFF && updated[c] == 16'hFFFF) begin
          hits_stress_full++;
        end
      end
    endfunction

    function void decode_next_line();
      int result;
      line_decoded = 1'b0;
      if (dec_stopped || !ctrl[CtrlDecEn]) begin
        return;
      end
      result = decoder.decode(read_stream, dec_line, line_stress);
      if (result == DecodeBadHeader) begin
        status[StatusHdrError] = 1'b1;
        dec_stopped = 1'b1;
        dec_parity = decoder.header_parity;
        return;
      end
      if (result != DecodeOk) begin
        fault($sformatf("decoding line %0d of the read stream failed (%0d)", dec_line, result));
        return;
      end
      dec_parity = decoder.header_parity;
      dec_line = (dec_line + 1) % int'(frame_lines[12:0]);
      decoded_lines++;
      line_decoded = 1'b1;
    endfunction

    // One core cycle at the pixel input
    function pixel_t step(input logic valid, input logic sol, input logic sof, input logic [47:0] data);
      pixel_t pixel;
      logic [15:0] stress[4];
      logic [15:0] zero[4];
      logic [15:0] updated[4];
      logic [15:0] updated_other[4];
      logic [47:0] other;
      logic [13:0] weighted;
      logic [13:0] weighted_other;

      pixel.valid = valid;
      pixel.sol = sol;
      pixel.sof = sof;
      if (!valid) begin
        if (pending && pending_address >= RegAging && pending_address < RegAging + 16'h1000) begin
          aging_landing = 1'b1;
        end
        return pixel;
      end

      if (sof) begin
        frame_count++;
        update_frame = ctrl[CtrlUpdAll] | ctrl[CtrlUpdOnce];
        ctrl[CtrlUpdOnce] = 1'b0;
        if (update_frame) begin
          write_enabled = 1'b1;
        end
        y = 0;
        x = 0;
      end else if (sol) begin
        y++;
        x = 0;
      end
      if (sol || sof) begin
        decode_next_line();
        if (update_frame && write_enabled && dec_stopped) begin
          abandon_write();
        end
      end

      for (int c = 0; c < 4; c++) begin
        stress[c] = line_decoded ? line_stress[x][c] : 16'h0;
        zero[c] = 16'h0;
      end
      pixel.x = x;
      pixel.y = y;
      pixel.data = data;
      pixel.update = update_frame;
      pixel.forced = !line_decoded && ctrl[CtrlDecEn];
      pixel.old_stress = stress;
      compute(data, x, y, stress, 1'b0, pixel.normal, pixel.new_stress, weighted);
      compute(data, x, y, zero, 1'b0, pixel.starved, updated, weighted_other, 1'b1);
      if (pending) begin
        compute(data, x, y, stress, 1'b1, other, updated_other, weighted_other);
        if (other != pixel.normal || (update_frame && updated_other != pixel.new_stress) || weighted_other != weighted) begin
          ambiguous++;
          fault($sformatf("pixel (%0d, %0d) depends on the moment of the write to 0x%04h", x, y, pending_address));
        end
      end

      zone_sum[x / ZoneWidth] += 32'(weighted);
      if (x == LinePixels - 1) begin
        if (y % ZoneWidth == ZoneWidth - 1 || y == int'(frame_lines[12:0]) - 1) begin
          if (!fabric_held) begin
            zone_file = zone_sum;
            zone_file_row = 5'(y / ZoneWidth);
            zone_updates++;
          end
          status[StatusZoneRow] = 1'b1;
          foreach (zone_sum[i]) begin
            zone_sum[i] = '0;
          end
        end
      end
      x++;
      return pixel;
    endfunction

    // The pixel left the slice, with or without its stress
    function void retire(input pixel_t pixel, input logic starved);
      if (!pixel.valid) begin
        return;
      end
      if (starved) begin
        status[StatusUnderflow] = 1'b1;
        if (underflow_count != 16'hFFFF) begin
          underflow_count++;
        end
      end
      if (pixel.update && pixel.y < MaxLines) begin
        new_image[pixel.y][pixel.x] = starved ? pixel.old_stress : pixel.new_stress;
        if (pixel.x == LinePixels - 1 && write_enabled) begin
          encoder.encode(new_image[pixel.y], frame_count[0], pixel.y);
          foreach (encoder.words[i]) begin
            write_expected.push_back(encoder.words[i]);
          end
          encoded_lines++;
        end
      end
    endfunction

    function void overflow();
      status[StatusWrAbort] = 1'b1;
      write_enabled = 1'b0;
      write_expected.delete();
    endfunction

    // A decoder stopped in an update frame ends its write stream somewhere in the lines already queued
    function void abandon_write();
      status[StatusWrAbort] = 1'b1;
      write_enabled = 1'b0;
      write_cut = 1'b1;
    endfunction

  endclass

endpackage
