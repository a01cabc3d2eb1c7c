// Shared definitions and reference functions of the prefetcher testbench.
package tpf_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_CNT_QUADS      = 12'h010;
  localparam logic [11:0] REG_CNT_CANDIDATES = 12'h014;
  localparam logic [11:0] REG_CNT_DROPPED    = 12'h018;
  localparam logic [11:0] REG_CNT_ALLOCS     = 12'h01C;
  localparam logic [11:0] REG_CNT_ISSUES     = 12'h020;
  localparam logic [11:0] REG_CNT_FILLS      = 12'h024;
  localparam logic [11:0] REG_CNT_HITS       = 12'h028;
  localparam logic [11:0] REG_CNT_MISSES     = 12'h02C;
  localparam logic [11:0] REG_CNT_CANCELS    = 12'h030;
  localparam logic [11:0] REG_CNT_REDIRECTS  = 12'h034;

  localparam logic [31:0] DESC_CFG_MASK = 32'h8000_0FFF;

  function automatic logic [11:0] desc_base_register(int index);
    return 12'h100 + 12'(8 * index);
  endfunction

  function automatic logic [11:0] desc_cfg_register(int index);
    return 12'h104 + 12'(8 * index);
  endfunction

  function automatic logic [31:0] desc_cfg_word(int w_log2, int h_log2, int max_lod, bit valid);
    return {valid, 19'b0, 4'(max_lod), 4'(h_log2), 4'(w_log2)};
  endfunction

  // ERROR COUNT
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH ERROR %0t: %s", $time, message);
    end
  endfunction

  // RANDOM NUMBERS
  // A local generator keeps runs repeatable whatever the simulator seeds.
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % 32'(limit));
  endfunction

  // BLOCK CONTENTS
  function automatic logic [511:0] block_data(logic [31:0] address, int generation);
    logic [511:0] data;
    logic [31:0]  word;
    for (int i = 0; i < 16; i++) begin
      word = address ^ (32'h9E37_79B9 * 32'(i + 1)) ^ (32'h85EB_CA6B * 32'(generation + 1));
      word = word ^ (word >> 16);
      word = word * 32'h7FEB_352D;
      word = word ^ (word >> 15);
      word = word * 32'h846C_A68B;
      word = word ^ (word >> 16);
      data[32*i +: 32] = word;
    end
    return data;
  endfunction

  // QUADS
  typedef struct {
    int key;          // stream key, 12 bits
    int serial;
    int desc;
    int lod;
    int block_x;
    int block_y;
    int dudx;         // signed 10.8
    int dvdx;
    int dudy;
    int dvdy;
  } quad_t;

  // Texel position is put in the middle of the block at the quad's level.
  function automatic logic [159:0] pack_quad(quad_t quad);
    logic [159:0] word;
    logic [19:0]  texel_u;
    logic [19:0]  texel_v;
    texel_u = 20'(((quad.block_x << 2) + 1) << quad.lod);
    texel_v = 20'(((quad.block_y << 2) + 2) << quad.lod);
    word = '0;
    word[19:0]    = {12'(quad.key), 8'(quad.serial)};
    word[47:20]   = {texel_u, 8'h40};
    word[75:48]   = {texel_v, 8'h80};
    word[93:76]   = 18'(quad.dudx);
    word[111:94]  = 18'(quad.dvdx);
    word[129:112] = 18'(quad.dudy);
    word[147:130] = 18'(quad.dvdy);
    word[155:148] = {4'(quad.lod), 4'h5};
    word[159:156] = 4'(quad.desc);
    return word;
  endfunction

  // A class method is kept as one function by the simulator, where a plain function would be
  // copied into every loop of the directed cases.
  class quad_builder;
    static function logic [159:0] build(int key, int serial, int desc, int lod, int x, int y, int dudx,
                                        int dvdx, int dudy, int dvdy);
      quad_t quad;
      quad.key = key;
      quad.serial = serial;
      quad.desc = desc;
      quad.lod = lod;
      quad.block_x = x;
      quad.block_y = y;
      quad.dudx = dudx;
      quad.dvdx = dvdx;
      quad.dudy = dudy;
      quad.dvdy = dvdy;
      return pack_quad(quad);
    endfunction
  endclass

  // Derivatives in 10.8 for a footprint direction
  localparam int ONE = 256;

  function automatic void footprint(input int direction, output int dudx, output int dvdx,
                                    output int dudy, output int dvdy);
    case (direction)
      0: begin dudx = 4 * ONE;  dvdx = 0;        dudy = 0;        dvdy = ONE;     end  // +x
      1: begin dudx = -4 * ONE; dvdx = 0;        dudy = 0;        dvdy = ONE;     end  // -x
      2: begin dudx = ONE;      dvdx = 0;        dudy = 0;        dvdy = 4 * ONE; end  // +y
      3: begin dudx = ONE;      dvdx = 0;        dudy = 0;        dvdy = -4 * ONE; end // -y
      4: begin dudx = 3 * ONE;  dvdx = 3 * ONE;  dudy = -ONE / 2; dvdy = ONE / 2; end  // diagonal
      5: begin dudx = 0;        dvdx = -4 * ONE; dudy = ONE;      dvdy = 0;       end  // major x, step (0,-1)
      6: begin dudx = 0;        dvdx = 4 * ONE;  dudy = ONE;      dvdy = 0;       end  // major x, step (0,+1)
      default: begin dudx = ONE; dvdx = 0;       dudy = 0;        dvdy = ONE;     end  // isotropic, 7 and 8
    endcase
  endfunction

  function automatic int stream_index(int key, int desc);
    return (key & 7'h7F) ^ (((desc & 15) << 3) | (((key >> 7) & 1) << 2));
  endfunction

  // DESCRIPTORS AND TILED ADDRESSES
  typedef struct {
    logic [31:0] base;
    int          w_log2;
    int          h_log2;
    int          max_lod;
    bit          valid;
  } descriptor_t;

  function automatic descriptor_t descriptor_from_words(logic [31:0] base, logic [31:0] cfg);
    descriptor_t descriptor;
    descriptor.base    = base;
    descriptor.w_log2  = int'(cfg[3:0]);
    descriptor.h_log2  = int'(cfg[7:4]);
    descriptor.max_lod = int'(cfg[11:8]);
    descriptor.valid   = cfg[31];
    return descriptor;
  endfunction

  function automatic int level_log2(int size_log2, int level);
    return (size_log2 > level) ? size_log2 - level : 0;
  endfunction

  function automatic bit block_address(descriptor_t descriptor, int level, longint block_x,
                                       longint block_y, output logic [31:0] address);
    longint offset;
    longint tile;
    longint width;
    longint height;
    logic [5:0] morton;
    logic [2:0] low_x;
    logic [2:0] low_y;
    address = '0;
    if (!descriptor.valid || level > descriptor.max_lod) begin
      return 0;
    end
    width  = longint'(8) << level_log2(descriptor.w_log2, level);
    height = longint'(8) << level_log2(descriptor.h_log2, level);
    if (block_x < 0 || block_y < 0 || block_x >= width || block_y >= height) begin
      return 0;
    end
    offset = 0;
    for (int k = 0; k < level; k++) begin
      offset += longint'(1) << (level_log2(descriptor.w_log2, k) + level_log2(descriptor.h_log2, k));
    end
    tile = ((block_y >> 3) << level_log2(descriptor.w_log2, level)) + (block_x >> 3);
    low_x = 3'(block_x);
    low_y = 3'(block_y);
    morton = {low_y[2], low_x[2], low_y[1], low_x[1], low_y[0], low_x[0]};
    address = 32'(longint'(descriptor.base) + ((offset + tile) << 6) + longint'(morton));
    return 1;
  endfunction

  // STREAM PREDICTOR MODEL
  typedef struct {
    int     epoch;
    longint cycle;
  } prediction_t;

  function automatic int highest_bit(longint value);
    int position = 0;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        position = i;
      end
    end
    return position;
  endfunction

  function automatic int sign_of(int value);
    return (value > 0) ? 1 : (value < 0) ? -1 : 0;
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int issue_distance(int confidence);
    if (confidence < 4) return 0;
    if (confidence < 8) return 2;
    if (confidence < 12) return 4;
    return 8;
  endfunction

  class stream_model;
    int lanes = 2;

    // CONFIGURATION
    bit          pf_en;
    descriptor_t descriptors[16];

    // STREAM TABLE
    bit  entry_valid[128];
    int  last_x[128];
    int  last_y[128];
    int  trend_x[128];
    int  trend_y[128];
    int  confidence[128];
    int  entry_desc[128];
    int  entry_lod[128];
    int  entry_tag[128];
    int  epoch[128];
    longint redirect_cycle[128];

    // PREDICTIONS
    prediction_t predicted[longint];
    bit          predicted_block[logic [31:0]];
    int          quads;
    int          candidates;
    int          redirects;

    // LAST QUAD
    int          out_sidx;
    int          out_confidence;
    bit          out_redirect;
    int          out_count;
    longint      out_x[3];
    longint      out_y[3];
    bit          out_in_bounds[3];
    logic [31:0] out_address[3];

    function new();
      clear();
    endfunction

    function void clear();
      pf_en = 0;
      for (int i = 0; i < 16; i++) begin
        descriptors[i] = descriptor_from_words(32'h0, 32'h0);
      end
      for (int i = 0; i < 128; i++) begin
        entry_valid[i] = 0;
        confidence[i] = 0;
        epoch[i] = 0;
        redirect_cycle[i] = -1000;
      end
      predicted.delete();
      predicted_block.delete();
      quads = 0;
      candidates = 0;
      redirects = 0;
    endfunction

    function longint prediction_key(logic [31:0] address, int sidx, int desc);
      return {21'b0, 4'(desc), 7'(sidx), address};
    endfunction

    function void accept(logic [159:0] word, longint cycle);
      int  key;
      int  desc;
      int  level;
      int  sidx;
      int  tag;
      int  block_x;
      int  block_y;
      int  dudx;
      int  dvdx;
      int  dudy;
      int  dvdy;
      longint length_x;
      longint length_y;
      longint major;
      longint minor;
      bit  major_x;
      int  aniso;
      int  major_u;
      int  major_v;
      int  step_x;
      int  step_y;
      bit  match;
      int  distance;
      longint base_x;
      longint base_y;
      logic [31:0] address;
      prediction_t record;

      key     = int'(word[19:8]);
      desc    = int'(word[159:156]);
      level   = int'(word[155:152]);
      sidx    = stream_index(key, desc);
      tag     = key >> 8;
      block_x = int'((word[47:28] >> level) >> 2);
      block_y = int'((word[75:56] >> level) >> 2);
      dudx    = int'($signed(word[93:76]));
      dvdx    = int'($signed(word[111:94]));
      dudy    = int'($signed(word[129:112]));
      dvdy    = int'($signed(word[147:130]));
      quads++;

      // footprint
      length_x = longint'(dudx) * dudx + longint'(dvdx) * dvdx;
      length_y = longint'(dudy) * dudy + longint'(dvdy) * dvdy;
      major_x  = length_x >= length_y;
      major    = major_x ? length_x : length_y;
      minor    = major_x ? length_y : length_x;
      aniso    = (highest_bit(major) - highest_bit(minor)) >> 1;
      if (aniso > 15) aniso = 15;
      major_u  = major_x ? dudx : dudy;
      major_v  = major_x ? dvdx : dvdy;
      step_x   = (2 * magnitude(major_u) >= magnitude(major_v)) ? sign_of(major_u) : 0;
      step_y   = (2 * magnitude(major_v) >= magnitude(major_u)) ? sign_of(major_v) : 0;
      if (aniso == 0) begin
        step_x = 0;
        step_y = 0;
      end

      // match and update
      match = entry_valid[sidx] && entry_tag[sidx] == tag && entry_desc[sidx] == desc &&
              entry_lod[sidx] == level &&
              magnitude(block_x - (last_x[sidx] + trend_x[sidx])) <= 1 &&
              magnitude(block_y - (last_y[sidx] + trend_y[sidx])) <= 1;
      out_redirect = 0;
      if (match) begin
        confidence[sidx] = (confidence[sidx] < 15) ? confidence[sidx] + 1 : 15;
        trend_x[sidx] = block_x - last_x[sidx];
        trend_y[sidx] = block_y - last_y[sidx];
        if (trend_x[sidx] > 7) trend_x[sidx] = 7;
        if (trend_x[sidx] < -8) trend_x[sidx] = -8;
        if (trend_y[sidx] > 7) trend_y[sidx] = 7;
        if (trend_y[sidx] < -8) trend_y[sidx] = -8;
      end else begin
        if (entry_valid[sidx] && confidence[sidx] >= 4) begin
          out_redirect = 1;
          epoch[sidx]++;
          redirect_cycle[sidx] = cycle;
          redirects++;
        end
        confidence[sidx] = 0;
        trend_x[sidx] = 0;
        trend_y[sidx] = 0;
      end
      entry_valid[sidx] = 1;
      last_x[sidx] = block_x;
      last_y[sidx] = block_y;
      entry_desc[sidx] = desc;
      entry_lod[sidx] = level;
      entry_tag[sidx] = tag;

      // candidates
      out_sidx = sidx;
      out_confidence = confidence[sidx];
      out_count = 0;
      distance = issue_distance(confidence[sidx]);
      if (!pf_en || distance == 0) begin
        return;
      end
      base_x = longint'(block_x) + distance * trend_x[sidx];
      base_y = longint'(block_y) + distance * trend_y[sidx];
      for (int lane = 0; lane < lanes; lane++) begin
        if (lane > 0 && step_x == 0 && step_y == 0) begin
          break;
        end
        out_x[out_count] = base_x + lane * step_x;
        out_y[out_count] = base_y + lane * step_y;
        out_in_bounds[out_count] = block_address(descriptors[desc], level, out_x[out_count],
                                                 out_y[out_count], address);
        out_address[out_count] = address;
        if (out_in_bounds[out_count]) begin
          candidates++;
          record.epoch = epoch[sidx];
          record.cycle = cycle;
          predicted[prediction_key(address, sidx, desc)] = record;
          predicted_block[address] = 1;
        end
        out_count++;
      end
    endfunction
  endclass

endpackage
