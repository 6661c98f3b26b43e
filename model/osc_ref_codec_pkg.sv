package osc_ref_codec_pkg;

  import osc_ref_arith_pkg::LinePixels;

  localparam int Samples = 960;
  localparam int ChunkSamples = 32;
  localparam int Chunks = 30;
  localparam int Substreams = 8;
  localparam int MaxWords = 128;           // a raw substream needs 122
  localparam int Steps = 4 * LinePixels;   // samples of a line in stream order
  localparam logic [15:0] Marker = 16'h5AC3;

  typedef logic [15:0] stress_line_t[LinePixels][4];
  typedef logic [127:0] word_t;

  // Decoder outcomes
  localparam int DecodeOk = 0;
  localparam int DecodeBadHeader = 1;
  localparam int DecodeShort = 2;
  localparam int DecodeOverrun = 3;

  function automatic word_t header_word(input logic parity, input int line);
    word_t word;
    word = '0;
    word[15:0] = Marker;
    word[16] = parity;
    word[29:17] = 13'(line);
    return word;
  endfunction

  function automatic logic [15:0] zigzag(input logic [15:0] residual);
    return {residual[14:0], 1'b0} ^ {16{residual[15]}};
  endfunction

  function automatic logic [15:0] unzigzag(input logic [15:0] mapped);
    return (mapped >> 1) ^ {16{mapped[0]}};
  endfunction

  function automatic int next_k(input int k, input int quotient);
    if (quotient == 0) begin
      return (k > 0) ? k - 1 : 0;
    end
    if (quotient == 1) begin
      return k;
    end
    if (quotient < 16) begin
      return (k < 15) ? k + 1 : 15;
    end
    return (k < 14) ? k + 2 : 15;
  endfunction

  // Quotient of a mapped residual, 16 for an escape
  function automatic int quotient_of(input logic [15:0] mapped, input int k);
    int quotient;
    quotient = int'(mapped >> k);
    return (quotient >= 16) ? 16 : quotient;
  endfunction

  function automatic int code_length(input int quotient, input int k);
    return (quotient >= 16) ? 32 : quotient + 1 + k;
  endfunction

  function automatic int substream_of(input int x, input int color);
    return 4 * (x & 1) + color;
  endfunction

  // ENCODER

  class osc_line_encoder;

    word_t bits[Substreams][MaxWords];
    int length[Substreams];
    int cost[Substreams][Samples];
    int sample_end[Substreams][Samples];
    logic chunk_raw[Substreams][Chunks];

    // The line in stream order, with the step (4 x + color) of each word's request and completion
    word_t words[$];
    int word_substream[$];
    int word_index[$];
    int word_request[$];
    int word_complete[$];

    function void put_bits(input int q, input logic [31:0] value, input int count);
      for (int i = 0; i < count; i++) begin
        bits[q][(length[q] + i) >> 7][(length[q] + i) & 127] = value[i];
      end
      length[q] += count;
    endfunction

    function void put_code(input int q, input logic [15:0] sample, input logic [15:0] mapped, input int k);
      int quotient;
      quotient = quotient_of(mapped, k);
      if (quotient >= 16) begin
        put_bits(q, 32'hFFFF, 16);
        put_bits(q, 32'(sample), 16);
      end else begin
        put_bits(q, (32'h1 << quotient) - 1, quotient + 1);
        put_bits(q, 32'(mapped), k);
      end
    endfunction

    function void encode_substream(input int q, input logic [15:0] samples[Samples]);
      int k;
      k = 0;
      for (int chunk = 0; chunk < Chunks; chunk++) begin
        int start_k;
        int total;
        int walk_k;
        start_k = k;
        walk_k = k;
        total = 0;
        for (int i = 0; i < ChunkSamples; i++) begin
          int n;
          int quotient;
          logic [15:0] predicted;
          n = ChunkSamples * chunk + i;
          predicted = (n == 0) ? 16'h0 : samples[n-1];
          quotient = quotient_of(zigzag(samples[n] - predicted), walk_k);
          total += code_length(quotient, walk_k);
          walk_k = next_k(walk_k, quotient);
        end
        chunk_raw[q][chunk] = (total >= 512);
        put_bits(q, {31'h0, chunk_raw[q][chunk]}, 1);
        for (int i = 0; i < ChunkSamples; i++) begin
          int n;
          int start_bit;
          logic [15:0] predicted;
          logic [15:0] mapped;
          n = ChunkSamples * chunk + i;
          start_bit = length[q] - ((i == 0) ? 1 : 0);
          predicted = (n == 0) ? 16'h0 : samples[n-1];
          mapped = zigzag(samples[n] - predicted);
          if (chunk_raw[q][chunk]) begin
            put_bits(q, 32'(samples[n]), 16);
          end else begin
            put_code(q, samples[n], mapped, k);
            k = next_k(k, quotient_of(mapped, k));
          end
          cost[q][n] = length[q] - start_bit;
          sample_end[q][n] = length[q];
        end
        if (chunk_raw[q][chunk]) begin
          k = start_k;
        end
      end
    endfunction

    function void encode(input stress_line_t line, input logic parity, input int line_index);
      int loaded[Substreams];
      int used[Substreams];
      int next_word[Substreams];

      for (int q = 0; q < Substreams; q++) begin
        logic [15:0] samples[Samples];
        for (int w = 0; w < MaxWords; w++) begin
          bits[q][w] = '0;
        end
        length[q] = 0;
        for (int n = 0; n < Samples; n++) begin
          samples[n] = line[2*n + q/4][q%4];
        end
        encode_substream(q, samples);
      end

      words.delete();
      word_substream.delete();
      word_index.delete();
      word_request.delete();
      word_complete.delete();
      push_word(header_word(parity, line_index), -1, 0, -1);

      for (int q = 0; q < Substreams; q++) begin
        loaded[q] = 128;
        used[q] = 0;
        next_word[q] = 1;
        push_word(bits[q][0], q, 0, -1);
      end

      for (int x = 0; x < LinePixels; x++) begin
        for (int color = 0; color < 4; color++) begin
          int q;
          q = substream_of(x, color);
          used[q] += cost[q][x/2];
          if (loaded[q] - used[q] < 128) begin
            push_word(bits[q][next_word[q]], q, next_word[q], 4*x + color);
            next_word[q]++;
            loaded[q] += 128;
          end
        end
      end
    endfunction

    function void push_word(input word_t word, input int q, input int index, input int request);
      words.push_back(word);
      word_substream.push_back(q);
      word_index.push_back(index);
      word_request.push_back(request);
      word_complete.push_back(complete_step(q, index));
    endfunction

    // Step at which the emitter writes the last bit of a word, the line end for the trailing words
    function int complete_step(input int q, input int index);
      if (q < 0) begin
        return -1;
      end
      for (int n = 0; n < Samples; n++) begin
        if (sample_end[q][n] >= 128 * (index + 1)) begin
          return 4 * (2*n + q/4) + q%4;
        end
      end
      return Steps;
    endfunction

  endclass

  // DECODER

  class osc_line_decoder;

    word_t bits[Substreams][MaxWords];
    int loaded[Substreams];
    int pointer[Substreams];
    int taken;
    logic header_parity;
    int header_line;

    function logic take_bit(input int q, ref int status);
      logic value;
      if (pointer[q] >= loaded[q]) begin
        status = DecodeOverrun;
        return 1'b0;
      end
      value = bits[q][pointer[q] >> 7][pointer[q] & 127];
      pointer[q]++;
      return value;
    endfunction

    function logic [15:0] take_field(input int q, input int count, ref int status);
      logic [15:0] value;
      value = '0;
      for (int i = 0; i < count; i++) begin
        value[i] = take_bit(q, status);
      end
      return value;
    endfunction

    function logic take_word(input int q, ref word_t stream[$], ref int status);
      if (stream.size() == 0) begin
        status = DecodeShort;
        return 1'b0;
      end
      bits[q][loaded[q] >> 7] = stream.pop_front();
      loaded[q] += 128;
      taken++;
      return 1'b1;
    endfunction

    // Takes one line from the front of stream
    function int decode(ref word_t stream[$], input int expected_line, output stress_line_t line);
      int status;
      int k[Substreams];
      int chunk_start_k[Substreams];
      logic raw[Substreams];
      logic [15:0] predicted[Substreams];
      word_t header;

      status = DecodeOk;
      taken = 0;
      for (int x = 0; x < LinePixels; x++) begin
        for (int color = 0; color < 4; color++) begin
          line[x][color] = '0;
        end
      end
      if (stream.size() == 0) begin
        return DecodeShort;
      end
      header = stream[0];
      header_parity = header[16];
      header_line = int'(header[29:17]);
      if (header[15:0] != Marker || header[29:17] != 13'(expected_line)) begin
        return DecodeBadHeader;
      end
      void'(stream.pop_front());
      taken = 1;

      for (int q = 0; q < Substreams; q++) begin
        loaded[q] = 0;
        pointer[q] = 0;
        k[q] = 0;
        chunk_start_k[q] = 0;
        raw[q] = 1'b0;
        predicted[q] = '0;
        void'(take_word(q, stream, status));
      end

      for (int x = 0; x < LinePixels && status == DecodeOk; x++) begin
        for (int color = 0; color < 4; color++) begin
          int q;
          int n;
          logic [15:0] sample;
          q = substream_of(x, color);
          n = x / 2;
          if (n % ChunkSamples == 0) begin
            raw[q] = take_bit(q, status);
            chunk_start_k[q] = k[q];
          end
          if (raw[q]) begin
            sample = take_field(q, 16, status);
          end else begin
            int quotient;
            quotient = 0;
            while (quotient < 16 && take_bit(q, status)) begin
              quotient++;
            end
            if (quotient >= 16) begin
              sample = take_field(q, 16, status);
            end else begin
              logic [15:0] mapped;
              mapped = (16'(quotient) << k[q]) | take_field(q, k[q], status);
              sample = predicted[q] + unzigzag(mapped);
            end
            k[q] = next_k(k[q], quotient);
          end
          if (raw[q] && n % ChunkSamples == ChunkSamples - 1) begin
            k[q] = chunk_start_k[q];
          end
          predicted[q] = sample;
          line[x][color] = sample;
          if (loaded[q] - pointer[q] < 128) begin
            void'(take_word(q, stream, status));
          end
        end
      end
      return status;
    endfunction

  endclass

endpackage
