package osc_ref_arith_pkg;

  // GEOMETRY

  localparam int LinePixels = 1920;
  localparam int NodesPerRow = 121;
  localparam int ZoneWidth = 240;
  localparam int ZoneColumns = 8;
  localparam int ZoneRows = 18;
  localparam int Latency = 12;
  localparam int IncDepth = 8;             // top parameter default
  localparam int IncBits = 3;              // log2(IncDepth)
  localparam int IncShift = 12 - IncBits;

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic [11:0] subpixel(input logic [47:0] pixel, input int color);
    return pixel[12*color +: 12];
  endfunction

  // AGING GAIN

  function automatic logic [15:0] aging_gain(input logic [31:0] entry, input logic [15:0] stress);
    longint value;
    longint slope;
    longint fraction;
    value = longint'(entry[15:0]);
    slope = longint'($signed(entry[31:16]));
    fraction = longint'(stress[7:0]);
    return 16'(clamp(value + ((slope * fraction + 128) >>> 8), 0, 65535));
  endfunction

  // UNIFORMITY PLANES

  function automatic logic [9:0] node_gain(input logic [63:0] node, input int color);
    return node[16*color +: 10];
  endfunction

  function automatic longint node_offset(input logic [63:0] node, input int color);
    return longint'($signed(node[16*color+10 +: 6]));
  endfunction

  function automatic longint plane_gain(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c,
                                        input logic [63:0] d, input int color, input int fx, input int fy);
    longint top;
    longint bottom;
    top = (16 - fx) * longint'(node_gain(a, color)) + fx * longint'(node_gain(b, color));
    bottom = (16 - fx) * longint'(node_gain(c, color)) + fx * longint'(node_gain(d, color));
    return top * (16 - fy) + bottom * fy;
  endfunction

  function automatic longint plane_offset(input logic [63:0] a, input logic [63:0] b, input logic [63:0] c,
                                          input logic [63:0] d, input int color, input int fx, input int fy);
    longint top;
    longint bottom;
    top = (16 - fx) * node_offset(a, color) + fx * node_offset(b, color);
    bottom = (16 - fx) * node_offset(c, color) + fx * node_offset(d, color);
    return top * (16 - fy) + bottom * fy;
  endfunction

  // APPLY

  function automatic logic [11:0] apply(input logic [11:0] level, input logic [15:0] gain,
                                        input longint plane, input longint offset);
    longint total;
    total = longint'(level) * longint'(gain) * plane + (offset <<< 24);
    return 12'(clamp((total + (64'sd1 <<< 31)) >>> 32, 0, 4095));
  endfunction

  // STRESS UPDATE

  function automatic logic [9:0] inc_value(input logic [31:0] entry);
    return entry[9:0];
  endfunction

  function automatic longint inc_slope(input logic [31:0] entry);
    return longint'($signed(entry[26:16]));
  endfunction

  function automatic int increment(input logic [31:0] entry, input logic [11:0] level, input logic [7:0] weight);
    longint fraction;
    longint base;
    fraction = longint'(level) & ((64'sd1 <<< IncShift) - 1);
    base = clamp(longint'(inc_value(entry)) + ((inc_slope(entry) * fraction) >>> IncShift), 0, 1023);
    return int'((base * longint'(weight)) >>> 8);
  endfunction

  function automatic int inc_index(input logic [11:0] level);
    return int'(level >> IncShift);
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] stress, input int inc);
    return 16'(clamp(longint'(stress) + longint'(inc), 0, 65535));
  endfunction

  // ZONE STATISTICS

  function automatic logic [13:0] luma(input logic [47:0] pixel, input logic [31:0] weights);
    longint sum;
    sum = 0;
    for (int color = 0; color < 4; color++) begin
      sum += longint'(weights[8*color +: 8]) * longint'(subpixel(pixel, color));
    end
    return 14'(sum >>> 8);
  endfunction

endpackage
