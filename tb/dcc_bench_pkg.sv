// Reference encoder, block builders and ring packet fields for the top-level testbench.
package dcc_bench_pkg;

  localparam int PIXELS = 8;
  localparam int SAMPLES = 4;
  localparam int CHANNELS = 4;
  localparam int SECTOR_BITS = 256;
  localparam int PACK_LIMIT = 768;
  localparam int COMPRESS_LATENCY = 19;
  localparam int BYPASS_LATENCY = 3;
  localparam int STABLE_CYCLES = 64;
  localparam int TILE_RESET_CYCLES = 8;

  typedef logic [1023:0] block_t;

  typedef struct packed {
    logic          valid;
    logic [2:0]    count;
    logic [3:0]    sector_en;
    logic [1023:0] data;
  } result_t;

  // RING PACKET
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ_RESPONSE = 2'd2;
  localparam logic [1:0] OP_WRITE_ACK = 2'd3;
  localparam logic [1:0] REGISTER_MODE = 2'd0;
  localparam logic [1:0] REGISTER_STATUS = 2'd1;

  function automatic logic [15:0] make_packet(logic [3:0] hops, logic [1:0] op, logic [1:0] register, logic [7:0] data);
    return {hops, op, register, data};
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run repeatable from +seed, whatever the simulator seeds.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
    for (int i = 0; i < 8; i++) begin
      void'(random_word());
    end
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic block_t random_bits();
    block_t bits;
    for (int i = 0; i < 32; i++) begin
      bits[32*i +: 32] = random_word();
    end
    return bits;
  endfunction

  // CODING PRIMITIVES
  function automatic int signed_width(logic [7:0] value);
    int number;
    number = int'($signed(value));
    if (number == 0) begin
      return 0;
    end
    for (int w = 1; w < 8; w++) begin
      if (number >= -(1 << (w - 1)) && number <= (1 << (w - 1)) - 1) begin
        return w;
      end
    end
    return 8;
  endfunction

  function automatic logic [7:0] median_edge(logic [7:0] left, logic [7:0] upper, logic [7:0] upper_left);
    logic [7:0] high;
    logic [7:0] low;
    high = left > upper ? left : upper;
    low = left > upper ? upper : left;
    if (upper_left >= high) begin
      return low;
    end
    if (upper_left <= low) begin
      return high;
    end
    return left + upper - upper_left;
  endfunction

  function automatic logic [1151:0] place_bits(logic [1151:0] bits, int position, int width, logic [31:0] value);
    for (int b = 0; b < width; b++) begin
      bits[position + b] = value[b];
    end
    return bits;
  endfunction

  function automatic logic [3:0] enables_of(logic [2:0] count);
    return {count >= 3'd4, count >= 3'd3, count >= 3'd2, count >= 3'd1};
  endfunction

  // ENCODER
  typedef struct packed {
    logic [PIXELS-1:0][SAMPLES-1:0][31:0] fragments;
    logic [PIXELS-1:0][2:0]               fragment_count;
    logic [PIXELS-1:0][SAMPLES-1:0][1:0]  pointers;
    logic [PIXELS-1:0][31:0]              residuals;
    logic [CHANNELS-1:0][3:0]             widths;
    logic [10:0]                          length;
  } analysis_t;

  function automatic analysis_t analyze_block(block_t block);
    analysis_t   analysis;
    logic [31:0] color;
    logic [7:0]  prediction;
    logic [7:0]  value;
    int          match;
    int          count;
    int          fragment_bits;

    // DEDUP
    analysis = '0;
    for (int p = 0; p < PIXELS; p++) begin
      analysis.fragments[p][0] = block[128*p +: 32];
      count = 1;
      for (int s = 1; s < SAMPLES; s++) begin
        color = block[128*p + 32*s +: 32];
        match = -1;
        for (int j = 0; j < SAMPLES; j++) begin
          if (match < 0 && j < count && analysis.fragments[p][j] == color) begin
            match = j;
          end
        end
        if (match < 0) begin
          match = count;
          analysis.fragments[p][count] = color;
          count++;
        end
        analysis.pointers[p][s] = 2'(match);
      end
      analysis.fragment_count[p] = 3'(count);
    end

    // PREDICTION
    for (int p = 1; p < PIXELS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (p < 4) begin
          prediction = analysis.fragments[p-1][0][8*c +: 8];
        end else if (p == 4) begin
          prediction = analysis.fragments[0][0][8*c +: 8];
        end else begin
          prediction = median_edge(analysis.fragments[p-1][0][8*c +: 8], analysis.fragments[p-4][0][8*c +: 8],
                                   analysis.fragments[p-5][0][8*c +: 8]);
        end
        analysis.residuals[p][8*c +: 8] = analysis.fragments[p][0][8*c +: 8] - prediction;
      end
    end

    // WIDTH SELECT
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 1; p < PIXELS; p++) begin
        if (signed_width(analysis.residuals[p][8*c +: 8]) > int'(analysis.widths[c])) begin
          analysis.widths[c] = 4'(signed_width(analysis.residuals[p][8*c +: 8]));
        end
      end
      for (int p = 0; p < PIXELS; p++) begin
        for (int j = 1; j < SAMPLES; j++) begin
          if (j < int'(analysis.fragment_count[p])) begin
            value = analysis.fragments[p][j][8*c +: 8] - analysis.fragments[p][0][8*c +: 8];
            if (signed_width(value) > int'(analysis.widths[c])) begin
              analysis.widths[c] = 4'(signed_width(value));
            end
          end
        end
      end
    end

    // LENGTH
    fragment_bits = analysis.widths[0] + analysis.widths[1] + analysis.widths[2] + analysis.widths[3];
    count = 48;
    for (int p = 0; p < PIXELS; p++) begin
      count += 6 + (analysis.fragment_count[p] - 1) * fragment_bits + (p >= 1 ? fragment_bits : 0);
    end
    analysis.length = 11'(count);
    return analysis;
  endfunction

  function automatic result_t encode_block(block_t block);
    analysis_t     analysis;
    logic [7:0]    value;
    int            position;
    logic [1151:0] bits;
    result_t       result;

    // RAW FALLBACK
    analysis = analyze_block(block);
    result.valid = 1'b1;
    if (analysis.length > PACK_LIMIT) begin
      result.count = 3'd4;
      result.sector_en = 4'b1111;
      result.data = block;
      return result;
    end

    // HEADER AND ANCHOR
    bits = '0;
    position = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      bits = place_bits(bits, position, 4, 32'(analysis.widths[c]));
      position += 4;
    end
    bits = place_bits(bits, position, 32, analysis.fragments[0][0]);
    position += 32;

    // PIXELS
    for (int p = 0; p < PIXELS; p++) begin
      for (int s = 1; s < SAMPLES; s++) begin
        bits = place_bits(bits, position, 2, 32'(analysis.pointers[p][s]));
        position += 2;
      end
      if (p >= 1) begin
        for (int c = 0; c < CHANNELS; c++) begin
          bits = place_bits(bits, position, int'(analysis.widths[c]), 32'(analysis.residuals[p][8*c +: 8]));
          position += int'(analysis.widths[c]);
        end
      end
      for (int j = 1; j < SAMPLES; j++) begin
        if (j < int'(analysis.fragment_count[p])) begin
          for (int c = 0; c < CHANNELS; c++) begin
            value = analysis.fragments[p][j][8*c +: 8] - analysis.fragments[p][0][8*c +: 8];
            bits = place_bits(bits, position, int'(analysis.widths[c]), 32'(value));
            position += int'(analysis.widths[c]);
          end
        end
      end
    end

    result.count = 3'((position + SECTOR_BITS - 1) / SECTOR_BITS);
    result.sector_en = enables_of(result.count);
    result.data = bits[1023:0];
    return result;
  endfunction

  function automatic result_t bypass_result(block_t block);
    result_t result;
    result.valid = 1'b1;
    result.count = 3'd4;
    result.sector_en = 4'b1111;
    result.data = block;
    return result;
  endfunction

  function automatic result_t lost_result();
    result_t result;
    result = '0;
    result.valid = 1'b1;
    return result;
  endfunction

  // BLOCK BUILDERS
  function automatic logic [31:0] color_add(logic [31:0] color, int delta_r, int delta_g, int delta_b, int delta_a);
    logic [31:0] sum;
    sum[7:0] = color[7:0] + 8'(delta_r);
    sum[15:8] = color[15:8] + 8'(delta_g);
    sum[23:16] = color[23:16] + 8'(delta_b);
    sum[31:24] = color[31:24] + 8'(delta_a);
    return sum;
  endfunction

  // Sample 0 takes fragment 0 and new fragments appear in sample order, so dedup finds the list again.
  function automatic logic [127:0] spread_fragments(logic [31:0] fragments [SAMPLES], int count);
    logic [127:0] pixel;
    int next_new;
    int remaining;
    pixel[31:0] = fragments[0];
    next_new = 1;
    for (int s = 1; s < SAMPLES; s++) begin
      remaining = SAMPLES - s;
      if (next_new < count && (remaining == count - next_new || random_below(2) == 0)) begin
        pixel[32*s +: 32] = fragments[next_new];
        next_new++;
      end else begin
        pixel[32*s +: 32] = fragments[random_below(next_new)];
      end
    end
    return pixel;
  endfunction

  function automatic block_t flat_block(logic [31:0] color);
    block_t block;
    for (int i = 0; i < PIXELS * SAMPLES; i++) begin
      block[32*i +: 32] = color;
    end
    return block;
  endfunction

  function automatic block_t unique_block();
    block_t block;
    logic [31:0] color;
    logic unique_color;
    for (int p = 0; p < PIXELS; p++) begin
      for (int s = 0; s < SAMPLES; s++) begin
        do begin
          color = random_word();
          unique_color = 1'b1;
          for (int t = 0; t < s; t++) begin
            if (block[128*p + 32*t +: 32] == color) begin
              unique_color = 1'b0;
            end
          end
        end while (!unique_color);
        block[128*p + 32*s +: 32] = color;
      end
    end
    return block;
  endfunction

  function automatic block_t worst_block();
    block_t block;
    logic [31:0] first;
    for (int p = 0; p < PIXELS; p++) begin
      first = p % 2 == 1 ? 32'h8080_8080 : 32'h0000_0000;
      block[128*p +: 32] = first;
      block[128*p + 32 +: 32] = first ^ 32'h8080_8080;
      block[128*p + 64 +: 32] = first ^ 32'h0101_0101;
      block[128*p + 96 +: 32] = first ^ 32'h8181_8181;
    end
    return block;
  endfunction

  // A flat block with a few channel values moved, so that a single field sets a channel width.
  function automatic block_t sparse_block();
    block_t block;
    int position;
    int width;
    int changes;
    block = flat_block(random_word());
    changes = 1 + random_below(3);
    for (int k = 0; k < changes; k++) begin
      position = 8 * random_below(PIXELS * SAMPLES * CHANNELS);
      width = 1 + random_below(8);
      block[position +: 8] = block[position +: 8] + 8'(random_below(1 << width) - (1 << (width - 1)));
    end
    return block;
  endfunction

  function automatic logic [31:0] near_color(logic [31:0] color, int spread);
    return color_add(color, random_below(2*spread + 1) - spread, random_below(2*spread + 1) - spread,
                     random_below(2*spread + 1) - spread, random_below(2*spread + 1) - spread);
  endfunction

  function automatic block_t smooth_block(int spread, int fixed_count);
    block_t block;
    logic [31:0] base;
    logic [31:0] fragments [SAMPLES];
    logic [31:0] candidate;
    logic fresh;
    int count;
    base = random_word();
    for (int p = 0; p < PIXELS; p++) begin
      count = fixed_count > 0 ? fixed_count : 1 + random_below(SAMPLES);
      fragments[0] = near_color(base, spread);
      for (int j = 1; j < count; j++) begin
        do begin
          candidate = near_color(fragments[0], spread);
          fresh = 1'b1;
          for (int k = 0; k < j; k++) begin
            if (fragments[k] == candidate) begin
              fresh = 1'b0;
            end
          end
        end while (!fresh);
        fragments[j] = candidate;
      end
      for (int j = count; j < SAMPLES; j++) begin
        fragments[j] = fragments[0];
      end
      block[128*p +: 128] = spread_fragments(fragments, count);
    end
    return block;
  endfunction

  // Pixel 1 carries the only nonzero residual, the most negative value of each channel width, and the
  // difference fragments stay within the widths, so the packed length is 96 + W * (7 + extra).
  function automatic block_t width_block(int width_r, int width_g, int width_b, int width_a, int extra);
    block_t block;
    int widths [CHANNELS];
    int field;
    int shift;
    int values [3][CHANNELS];
    int per_pixel;
    logic [31:0] base;
    logic [31:0] second;
    logic [31:0] fragments [SAMPLES];
    widths = '{width_r, width_g, width_b, width_a};
    for (int index = 1; index <= 3; index++) begin
      shift = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        field = (index >> shift) & ((1 << widths[c]) - 1);
        values[index-1][c] = widths[c] > 0 && field >= (1 << (widths[c] - 1)) ? field - (1 << widths[c]) : field;
        shift += widths[c];
      end
    end
    base = random_word();
    second = base;
    for (int c = 0; c < CHANNELS; c++) begin
      if (widths[c] > 0) begin
        second[8*c +: 8] = base[8*c +: 8] - 8'(1 << (widths[c] - 1));
      end
    end
    for (int p = 0; p < PIXELS; p++) begin
      fragments[0] = p % 4 == 0 ? base : second;
      per_pixel = extra / PIXELS + (p < extra % PIXELS ? 1 : 0);
      for (int j = 1; j < SAMPLES; j++) begin
        fragments[j] = j <= per_pixel ? color_add(fragments[0], values[j-1][0], values[j-1][1], values[j-1][2], values[j-1][3])
                                      : fragments[0];
      end
      block[128*p +: 128] = spread_fragments(fragments, 1 + per_pixel);
    end
    return block;
  endfunction

endpackage
