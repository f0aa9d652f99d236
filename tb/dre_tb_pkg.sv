// Shared descriptor generator, header fields and prior map words for the testbench

package dre_tb_pkg;

  localparam logic [31:0] HASH_MULTIPLIER_A = 32'h7FEB352D;
  localparam logic [31:0] HASH_MULTIPLIER_B = 32'h846CA68B;
  localparam logic [31:0] PATTERN_STEP = 32'h9E3779B9;
  localparam logic [31:0] PATTERN_MASK = 32'h44524548;
  localparam logic [63:0] MAP_FLAG = 64'h8000;
  localparam logic [7:0] NO_LIMIT = 8'h3C;
  localparam int LARGEST_LIMIT = 32;
  localparam logic [11:0] WEAK_CODE = 12'hFF1;

  // generator
  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * HASH_MULTIPLIER_A;
    x = x ^ (x >> 15);
    x = x * HASH_MULTIPLIER_B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] seed, input int kind, input int level,
                                      input int y, input int n);
    logic [31:0] key;
    key = (32'(kind) << 24) | (32'(level) << 22) | (32'(y) << 11) | 32'(n);
    return hash32(hash32(key) ^ seed);
  endfunction

  function automatic int ramp_disparity(input logic [31:0] ramp, input int level, input int x, input int y);
    int dbase;
    int dx;
    int dy;
    int full;
    dbase = int'(ramp[7:0]);
    dx = int'($signed(ramp[15:8]));
    dy = int'($signed(ramp[23:16]));
    full = (16 * dbase + dx * (x << (2 - level)) + dy * (y << (2 - level))) >>> 4;
    if (full < 0)
      full = 0;
    if (full > 255)
      full = 255;
    return full >> (2 - level);
  endfunction

  function automatic logic [31:0] pattern2_right(input logic [31:0] seed, input int level, input int y, input int n);
    int count;
    count = int'(mix(seed, 5, level, y, n) % 33);
    if (count == 32)
      return 32'hFFFF_FFFF;
    return (32'd1 << count) - 32'd1;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // header pattern and fields
  function automatic logic [31:0] pattern_word(input int i);
    logic [31:0] product;
    product = PATTERN_STEP * 32'(i + 1);
    return product ^ PATTERN_MASK;
  endfunction

  function automatic logic [31:0] header_word(input logic [511:0] header, input int i);
    return header[32 * i +: 32];
  endfunction

  function automatic int header_width(input logic [511:0] header);
    return int'(header[32 +: 11]);
  endfunction

  function automatic int header_height(input logic [511:0] header);
    return int'(header[48 +: 11]);
  endfunction

  function automatic int header_prior_w(input logic [511:0] header);
    return int'(header[64 +: 11]);
  endfunction

  function automatic int header_prior_h(input logic [511:0] header);
    return int'(header[80 +: 11]);
  endfunction

  function automatic bit header_prior_en(input logic [511:0] header);
    return header[95];
  endfunction

  function automatic logic [7:0] header_map_tag(input logic [511:0] header);
    return header[104 +: 8];
  endfunction

  function automatic logic [7:0] header_prior_tag(input logic [511:0] header);
    return header[112 +: 8];
  endfunction

  function automatic logic [7:0] header_cost_limit(input logic [511:0] header);
    return header[120 +: 8];
  endfunction

  function automatic logic [511:0] with_cost_limit(input logic [511:0] header, input logic [7:0] cost_limit);
    logic [511:0] beat;
    beat = header;
    beat[120 +: 8] = cost_limit;
    return beat;
  endfunction

  function automatic logic [511:0] with_prior_en(input logic [511:0] header, input bit prior_en);
    logic [511:0] beat;
    beat = header;
    beat[95] = prior_en;
    return beat;
  endfunction

  function automatic bit header_limited(input logic [511:0] header);
    return header_cost_limit(header) != NO_LIMIT;
  endfunction

  function automatic bit legal_size(input int width, input int height);
    return width % 32 == 0 && width >= 64 && width <= 1920 && height % 4 == 0 && height >= 16 && height <= 1200;
  endfunction

  function automatic bit legal_limit(input logic [7:0] cost_limit);
    return int'(cost_limit) <= LARGEST_LIMIT || cost_limit == NO_LIMIT;
  endfunction

  function automatic logic [511:0] header_fields();
    logic [511:0] fields;
    fields = '0;
    fields[32 +: 11] = '1;
    fields[48 +: 11] = '1;
    fields[64 +: 11] = '1;
    fields[80 +: 11] = '1;
    fields[95] = 1'b1;
    fields[96 +: 32] = '1;
    for (int w = 4; w < 10; w++)
      fields[32 * w +: 24] = '1;
    fields[320 +: 32] = '1;
    return fields;
  endfunction

  function automatic bit header_valid(input logic [511:0] beat);
    logic [511:0] pattern;
    for (int i = 0; i < 16; i++)
      pattern[32 * i +: 32] = pattern_word(i);
    if (((beat ^ pattern) & ~header_fields()) != '0)
      return 1'b0;
    if (!legal_size(header_width(beat), header_height(beat)))
      return 1'b0;
    if (header_prior_en(beat) && !legal_size(header_prior_w(beat), header_prior_h(beat)))
      return 1'b0;
    if (!legal_limit(header_cost_limit(beat)))
      return 1'b0;
    return 1'b1;
  endfunction

  // The frame-start beat is all ones above bit 0, which tells whether the
  // prior map seeded the frame. No result beat matches, as each field is a
  // result of at most 0xFF0 or the marking code 0xFF1.
  function automatic bit frame_start_beat(input logic [95:0] beat);
    return (&beat[95:1]) === 1'b1;
  endfunction

  function automatic int weak_marks(input logic [95:0] beat);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      if (beat[12 * i +: 12] == WEAK_CODE)
        count++;
    return count;
  endfunction

  // prior and coarse map words
  function automatic logic [63:0] map_flag_word(input logic [7:0] tag);
    return MAP_FLAG | (64'(tag[7:4]) << 28) | (64'(tag[3:0]) << 44);
  endfunction

  function automatic bit map_word_flagged(input logic [63:0] word);
    return word[15];
  endfunction

  function automatic logic [7:0] map_word_tag(input logic [63:0] word);
    return {word[31:28], word[47:44]};
  endfunction

endpackage
