package tfu_model_pkg;
  import tfu_pkg::*;

  typedef logic [ADDR_W-1:0] pair_addr_t;
  typedef logic [REQ_W-1:0] request_t;

  // REQUEST FIELDS
  typedef struct {
    logic [7:0]         tag;
    logic [1:0]         mode;
    int                 width;
    int                 height;
    int                 hphase;
    int                 vphase;
    int                 x0;
    int                 y0;
    int                 tex;
    logic [7:0]         cov_left;
    logic [7:0]         cov_right;
    logic [7:0]         cov_top;
    logic [7:0]         cov_bottom;
  } fields_t;

  // EXPECTED RESULT
  typedef struct {
    logic [7:0]         tag;
    logic [RES_W-1:0]   data;
    logic               error;
    bit                 weight_load;
    int                 pairs;
    int                 weight_sum;
    bit                 tie_positive;
    bit                 tie_negative;
    bit                 saturate_positive;
    bit                 saturate_negative;
    bit                 weight_over_two;
  } result_t;

  function automatic request_t make_request(
    logic [7:0] tag, logic [1:0] mode, int width, int height, int hphase, int vphase,
    int x0, int y0, int tex, logic [7:0] cov_left = 8'd0, logic [7:0] cov_right = 8'd0,
    logic [7:0] cov_top = 8'd0, logic [7:0] cov_bottom = 8'd0);
    request_t request;
    logic [15:0] x0_bits;
    logic [15:0] y0_bits;
    logic [3:0] width_m1;
    logic [3:0] height_m1;
    logic [5:0] hphase_bits;
    logic [5:0] vphase_bits;
    logic [1:0] tex_bits;

    x0_bits = x0[15:0];
    y0_bits = y0[15:0];
    width_m1 = 4'(width - 1);
    height_m1 = 4'(height - 1);
    hphase_bits = hphase[5:0];
    vphase_bits = vphase[5:0];
    tex_bits = tex[1:0];
    request = '0;
    request[REQ_TAG_LSB +: 8] = tag;
    request[REQ_MODE_LSB +: 2] = mode;
    request[REQ_WIDTH_LSB +: 4] = width_m1;
    request[REQ_HEIGHT_LSB +: 4] = height_m1;
    request[REQ_HPHASE_LSB +: 6] = hphase_bits;
    request[REQ_VPHASE_LSB +: 6] = vphase_bits;
    request[REQ_X0_LSB +: 16] = x0_bits;
    request[REQ_Y0_LSB +: 16] = y0_bits;
    request[REQ_TEX_LSB +: 2] = tex_bits;
    request[REQ_COV_LEFT_LSB +: 8] = cov_left;
    request[REQ_COV_RIGHT_LSB +: 8] = cov_right;
    request[REQ_COV_TOP_LSB +: 8] = cov_top;
    request[REQ_COV_BOTTOM_LSB +: 8] = cov_bottom;
    return request;
  endfunction

  function automatic fields_t decode(request_t request);
    fields_t fields;
    logic signed [15:0] x0_bits;
    logic signed [15:0] y0_bits;

    x0_bits = request[REQ_X0_LSB +: 16];
    y0_bits = request[REQ_Y0_LSB +: 16];
    fields.tag = request[REQ_TAG_LSB +: 8];
    fields.mode = request[REQ_MODE_LSB +: 2];
    fields.width = int'(request[REQ_WIDTH_LSB +: 4]) + 1;
    fields.height = int'(request[REQ_HEIGHT_LSB +: 4]) + 1;
    fields.hphase = int'(request[REQ_HPHASE_LSB +: 6]);
    fields.vphase = int'(request[REQ_VPHASE_LSB +: 6]);
    fields.x0 = int'(x0_bits);
    fields.y0 = int'(y0_bits);
    fields.tex = int'(request[REQ_TEX_LSB +: 2]);
    fields.cov_left = request[REQ_COV_LEFT_LSB +: 8];
    fields.cov_right = request[REQ_COV_RIGHT_LSB +: 8];
    fields.cov_top = request[REQ_COV_TOP_LSB +: 8];
    fields.cov_bottom = request[REQ_COV_BOTTOM_LSB +: 8];
    return fields;
  endfunction

  // ARITHMETIC
  function automatic int coverage_value(logic [7:0] code);
    return int'(code) + int'(code[7]);
  endfunction

  function automatic int edge_coverage(int index, int size, logic [7:0] first, logic [7:0] last);
    int both;

    if (size == 1) begin
      both = coverage_value(first) + coverage_value(last) - 256;
      return (both > 0) ? both : 0;
    end
    if (index == 0) begin
      return coverage_value(first);
    end
    if (index == size - 1) begin
      return coverage_value(last);
    end
    return 256;
  endfunction

  function automatic int polyphase_weight_2d(logic signed [15:0] horizontal, logic signed [15:0] vertical);
    logic signed [31:0] product;
    logic signed [31:0] rounded;

    product = horizontal * vertical;
    rounded = (product + 32'sd8192) >>> 14;
    return int'(rounded);
  endfunction

  function automatic int box_weight_2d(int horizontal, int vertical);
    return (horizontal * vertical + 2) >> 2;
  endfunction

  // R = floor(2^48 / m), m = S << (24 - e), e = floor(log2 S)
  function automatic void reciprocal(int weight_sum, output int exponent, output longint recip);
    longint mantissa;

    exponent = 0;
    for (int bit_index = 0; bit_index < 26; bit_index++) begin
      if (weight_sum[bit_index]) begin
        exponent = bit_index;
      end
    end
    mantissa = longint'(weight_sum) <<< (24 - exponent);
    recip = (64'sd1 <<< 48) / mantissa;
  endfunction

  // P = acc * R, N = P >>> (e + 8) with the discarded bits jammed into N[0], clamped to 36 bits
  function automatic longint normalize(longint accumulator, int weight_sum);
    int exponent;
    longint recip;
    logic signed [64:0] product;
    logic signed [64:0] shifted;
    logic signed [64:0] discarded_mask;
    logic sticky;
    longint normalized;

    reciprocal(weight_sum, exponent, recip);
    product = 65'(accumulator) * 65'(recip);
    shifted = product >>> (exponent + 8);
    discarded_mask = (65'sd1 <<< (exponent + 8)) - 65'sd1;
    sticky = |(product & discarded_mask);
    if (sticky) begin
      shifted[0] = 1'b1;
    end
    if (shifted > 65'sd34359738367) begin
      normalized = 64'sd34359738367;
    end else if (shifted < -65'sd34359738368) begin
      normalized = -64'sd34359738368;
    end else begin
      normalized = longint'(shifted);
    end
    return normalized;
  endfunction

  // Round half away from zero from Q20.16 to 16 bits, then saturate
  function automatic logic [15:0] round_channel(longint normalized);
    longint rounded;

    if (normalized >= 0) begin
      rounded = (normalized + 64'sd32768) >>> 16;
    end else begin
      rounded = (normalized + 64'sd32767) >>> 16;
    end
    if (rounded > 32767) begin
      rounded = 32767;
    end else if (rounded < -32768) begin
      rounded = -32768;
    end
    return rounded[15:0];
  endfunction

  // TEXTURE MEMORY
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] hash;

    hash = value * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EB_CA77;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hC2B2_AE3D;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  function automatic logic [15:0] extreme_or_hash(logic [31:0] hash, logic [2:0] select);
    case (select)
      3'd0: return 16'h7FFF;
      3'd1: return 16'h8000;
      default: return hash[15:0];
    endcase
  endfunction

  // Pair data as a fixed function of the pair address. Region 6 holds pairs
  // whose two texels differ by one, so a two-texel average is an exact tie.
  // Region 7 alternates full-scale texels with the pair address parity.
  function automatic logic [CDATA_W-1:0] texture_pair(pair_addr_t addr);
    logic [CDATA_W-1:0] data;
    logic [31:0] hash;
    logic [31:0] select;
    logic signed [15:0] base;

    data = '0;
    case (addr[30:28])
      3'd6: begin
        for (int channel = 0; channel < 4; channel++) begin
          hash = mix({addr[30:0], 1'b0} ^ (32'h1000_0001 * (channel + 1)));
          base = $signed({{5{hash[10]}}, hash[10:0]});
          data[16*channel +: 16] = base;
          data[64 + 16*channel +: 16] = base + 16'sd1;
        end
      end
      3'd7: begin
        data[15:0] = addr[0] ? 16'h0000 : 16'h7FFF;
        data[79:64] = addr[0] ? 16'h7FFF : 16'h0000;
        data[31:16] = addr[0] ? 16'h0000 : 16'h8000;
        data[95:80] = addr[0] ? 16'h8000 : 16'h0000;
        data[47:32] = addr[0] ? 16'h8000 : 16'h7FFF;
        data[111:96] = addr[0] ? 16'h7FFF : 16'h8000;
        data[63:48] = addr[0] ? 16'h7FFF : 16'h8000;
        data[127:112] = addr[0] ? 16'h8000 : 16'h7FFF;
      end
      default: begin
        select = mix({addr[30:0], 1'b1});
        for (int half = 0; half < 4; half++) begin
          hash = mix({addr[30:0], 1'b0} + 32'h3C6E_F372 * (half + 1));
          data[32*half +: 16] = extreme_or_hash(hash, select[6*half +: 3]);
          data[32*half + 16 +: 16] = extreme_or_hash(hash >> 16, select[6*half + 3 +: 3]);
        end
      end
    endcase
    return data;
  endfunction

  class tfu_model;
    // REGISTER MIRROR
    logic [30:0] weight_base;
    logic [30:0] tex_base [4];
    logic [15:0] tex_pitch [4];

    // WEIGHT BANKS
    logic [63:0] horizontal_bank [256];
    logic [63:0] vertical_bank [256];
    bit banks_valid;

    // MEMORY CONTENTS
    pair_addr_t table_base;
    logic [CDATA_W-1:0] weight_table [256];

    function new();
      reset_registers();
      banks_valid = 0;
      table_base = 31'h5A00_0000;
      for (int word = 0; word < 256; word++) begin
        weight_table[word] = '0;
        horizontal_bank[word] = '0;
        vertical_bank[word] = '0;
      end
    endfunction

    function void reset_registers();
      weight_base = '0;
      for (int tex = 0; tex < 4; tex++) begin
        tex_base[tex] = '0;
        tex_pitch[tex] = '0;
      end
    endfunction

    function logic [31:0] register_value(logic [15:0] addr, bit error_flag, bit idle, logic [31:0] result_count);
      logic [15:0] word;

      word = {addr[15:2], 2'b00};
      if (word == REG_ID) return ID_VALUE;
      if (word == REG_STATUS) return {30'd0, idle, error_flag};
      if (word == REG_WEIGHT_BASE) return {1'b0, weight_base};
      if (word == REG_RESULT_COUNT) return result_count;
      for (int tex = 0; tex < 4; tex++) begin
        if (word == REG_TEX_BASE0 + 16'(8 * tex)) return {1'b0, tex_base[tex]};
        if (word == REG_TEX_BASE0 + 16'(8 * tex + 4)) return {16'd0, tex_pitch[tex]};
      end
      return 32'd0;
    endfunction

    function void write_register(logic [15:0] addr, logic [31:0] data);
      logic [15:0] word;

      word = {addr[15:2], 2'b00};
      if (word == REG_WEIGHT_BASE) weight_base = data[30:0];
      for (int tex = 0; tex < 4; tex++) begin
        if (word == REG_TEX_BASE0 + 16'(8 * tex)) tex_base[tex] = data[30:0];
        if (word == REG_TEX_BASE0 + 16'(8 * tex + 4)) tex_pitch[tex] = data[15:0];
      end
    endfunction

    function logic [CDATA_W-1:0] read_pair(pair_addr_t addr);
      pair_addr_t offset;

      offset = addr - table_base;
      if (offset < 256) begin
        return weight_table[offset[7:0]];
      end
      return texture_pair(addr);
    endfunction

    function void load_weights();
      logic [CDATA_W-1:0] word;

      for (int index = 0; index < 256; index++) begin
        word = read_pair(weight_base + 31'(index));
        horizontal_bank[index] = word[63:0];
        vertical_bank[index] = word[127:64];
      end
      banks_valid = 1;
    endfunction

    // WEIGHT TABLES
    function void set_tap(bit vertical, int phase, int tap, int value);
      logic [15:0] bits;
      int lsb;

      bits = value[15:0];
      lsb = (vertical ? 64 : 0) + 16 * (tap % 4);
      weight_table[phase * 4 + tap / 4][lsb +: 16] = bits;
    endfunction

    function void table_smooth();
      for (int phase = 0; phase < 64; phase++) begin
        for (int tap = 0; tap < 16; tap++) begin
          set_tap(0, phase, tap, 1024 + ((phase * 97 + tap * 31) % 1024));
          set_tap(1, phase, tap, 1024 + ((phase * 53 + tap * 71) % 1024));
        end
      end
    endfunction

    function void table_corner();
      table_smooth();
      for (int tap = 0; tap < 16; tap++) begin
        for (int vertical = 0; vertical < 2; vertical++) begin
          set_tap(vertical, 0, tap, 0);
          set_tap(vertical, 1, tap, 0);
          set_tap(vertical, 2, tap, 0);
          set_tap(vertical, 3, tap, 0);
          set_tap(vertical, 4, tap, -16384);
          set_tap(vertical, 5, tap, (tap % 2 == 0) ? -32768 : 32767);
        end
      end
      // Sharpening -0.25, 1.5, -0.25
      for (int vertical = 0; vertical < 2; vertical++) begin
        set_tap(vertical, 0, 0, -4096);
        set_tap(vertical, 0, 1, 24576);
        set_tap(vertical, 0, 2, -4096);
      end
      // Weights of 4.0 and -4.0 that sum to 2, so the normalized value leaves
      // the 36-bit range
      for (int vertical = 0; vertical < 2; vertical++) begin
        for (int tap = 0; tap < 16; tap++) begin
          set_tap(vertical, 6, tap, 0);
        end
        set_tap(vertical, 6, 0, -32768);
      end
      set_tap(0, 6, 1, 32767);
      // Two equal horizontal taps, one vertical tap
      set_tap(0, 1, 0, 8192);
      set_tap(0, 1, 1, 8192);
      set_tap(1, 1, 0, 16384);
      // Identity
      set_tap(0, 2, 0, 16384);
      set_tap(1, 2, 0, 16384);
    endfunction

    function logic signed [15:0] horizontal_tap(int phase, int tap);
      logic [63:0] word;

      word = horizontal_bank[phase * 4 + tap / 4];
      return word[16 * (tap % 4) +: 16];
    endfunction

    function logic signed [15:0] vertical_tap(int phase, int tap);
      logic [63:0] word;

      word = vertical_bank[phase * 4 + tap / 4];
      return word[16 * (tap % 4) +: 16];
    endfunction

    // Pair addresses of a footprint in walk order
    function void footprint(request_t request, ref pair_addr_t addrs[$]);
      fields_t fields;
      int first_pair;
      int pairs;
      pair_addr_t start;
      pair_addr_t row_start;

      addrs.delete();
      fields = decode(request);
      first_pair = fields.x0 >>> 1;
      pairs = ((fields.x0 + fields.width - 1) >>> 1) - first_pair + 1;
      start = tex_base[fields.tex] + 31'(longint'(fields.y0) * longint'(tex_pitch[fields.tex])) + 31'(first_pair);
      for (int row = 0; row < fields.height; row++) begin
        row_start = start + 31'(longint'(row) * longint'(tex_pitch[fields.tex]));
        for (int pair = 0; pair < pairs; pair++) begin
          addrs.push_back(row_start + 31'(pair));
        end
      end
    endfunction

    function result_t expect_result(request_t request);
      result_t result;
      fields_t fields;
      pair_addr_t addrs[$];
      logic [CDATA_W-1:0] pair_data;
      logic signed [15:0] texel_channel;
      longint accumulator [4];
      int weight_sum;
      int weight;
      int first_pair;
      int pairs;
      int column;
      int index;
      longint normalized;
      logic [15:0] rounded;

      fields = decode(request);
      result.tag = fields.tag;
      result.data = '0;
      result.error = 1'b0;
      result.weight_load = (fields.mode == MODE_WEIGHT_LOAD);
      result.pairs = 0;
      result.weight_sum = 0;
      result.tie_positive = 0;
      result.tie_negative = 0;
      result.saturate_positive = 0;
      result.saturate_negative = 0;
      result.weight_over_two = 0;
      if (fields.mode == MODE_WEIGHT_LOAD) begin
        return result;
      end
      if (fields.mode == MODE_RESERVED) begin
        result.error = 1'b1;
        return result;
      end

      // Accumulate over the walk
      footprint(request, addrs);
      result.pairs = addrs.size();
      first_pair = fields.x0 >>> 1;
      pairs = ((fields.x0 + fields.width - 1) >>> 1) - first_pair + 1;
      weight_sum = 0;
      for (int channel = 0; channel < 4; channel++) begin
        accumulator[channel] = 0;
      end
      for (int row = 0; row < fields.height; row++) begin
        for (int pair = 0; pair < pairs; pair++) begin
          pair_data = read_pair(addrs[row * pairs + pair]);
          for (int texel = 0; texel < 2; texel++) begin
            column = 2 * (first_pair + pair) + texel;
            index = column - fields.x0;
            if (index < 0 || index >= fields.width) begin
              continue;
            end
            if (fields.mode == MODE_POLYPHASE) begin
              weight = polyphase_weight_2d(horizontal_tap(fields.hphase, index), vertical_tap(fields.vphase, row));
            end else begin
              weight = box_weight_2d(edge_coverage(index, fields.width, fields.cov_left, fields.cov_right),
                                     edge_coverage(row, fields.height, fields.cov_top, fields.cov_bottom));
            end
            if (weight > 32767) begin
              result.weight_over_two = 1;
            end
            weight_sum += weight;
            for (int channel = 0; channel < 4; channel++) begin
              texel_channel = pair_data[64 * texel + 16 * channel +: 16];
              accumulator[channel] += longint'(texel_channel) * longint'(weight);
            end
          end
        end
      end
      result.weight_sum = weight_sum;

      // Normalize and round
      if (weight_sum <= 0) begin
        result.error = 1'b1;
        return result;
      end
      for (int channel = 0; channel < 4; channel++) begin
        normalized = normalize(accumulator[channel], weight_sum);
        rounded = round_channel(normalized);
        result.data[16 * channel +: 16] = rounded;
        if (normalized[15:0] == 16'h8000) begin
          if (normalized >= 0) result.tie_positive = 1;
          else result.tie_negative = 1;
        end
        if (normalized >= 64'sd2147450880) result.saturate_positive = 1;
        if (normalized <= -64'sd2147516416) result.saturate_negative = 1;
      end
      return result;
    endfunction
  endclass

endpackage
