// ============================================================================
// txu_tb_ref.sv : reference model of the texture arithmetic
// ============================================================================

`timescale 1ns/1ps

package txu_tb_ref;

  typedef struct packed {
    logic [38:0] base;
    logic [3:0]  wl;
    logic [3:0]  hl;
    logic [3:0]  last;
  } desc_t;

  // One or two beats, each {filter_last, filter_data}
  typedef struct packed {
    logic [1:0]   count;
    logic [640:0] beat1;
    logic [640:0] beat0;
  } beats_t;

  typedef struct packed {
    logic [1:0] count;
    logic [4:0] level0;
    logic [4:0] weight0;
    logic [4:0] level1;
    logic [4:0] weight1;
  } levels_t;

  localparam longint FIX_MIN = -(64'sd1 <<< 23);
  localparam longint FIX_MAX = (64'sd1 <<< 23) - 1;
  localparam longint LINE_MASK = (64'sd1 <<< 39) - 1;

  // The arithmetic lives in a class so that every caller shares one copy of
  // each function instead of an inlined one.
  class txu_tb_model;

    // ==========================================================================
    // Random numbers
    // ==========================================================================

    static function automatic logic [31:0] next_random(inout logic [63:0] state);
      logic [63:0] x;
      x = (state == 64'd0) ? 64'h9E37_79B9_7F4A_7C15 : state;
      x = x ^ (x << 13);
      x = x ^ (x >> 7);
      x = x ^ (x << 17);
      state = x;
      return x[63:32] ^ x[31:0];
    endfunction

    static function automatic logic [63:0] seed_state(int seed, int stream);
      logic [63:0] state;
      state = 64'h2545_F491_4F6C_DD1D ^ {32'(stream) * 32'h9E37_79B9, 32'(seed)};
      void'(next_random(state));
      void'(next_random(state));
      return state;
    endfunction

    // ==========================================================================
    // Memory image
    // ==========================================================================

    // Software rewrites texture memory by changing the key
    static logic [31:0] texel_key = '0;

    static function automatic logic [31:0] texel_of(logic [38:0] line, int word, int half);
      return {line[27:0], 3'(word), 1'(half)} ^ texel_key;
    endfunction

    static function automatic logic [511:0] line_image(logic [38:0] line);
      logic [511:0] data;
      for (int w = 0; w < 8; w++)
        data[64*w +: 64] = {texel_of(line, w, 1), texel_of(line, w, 0)};
      return data;
    endfunction

    // ==========================================================================
    // FP32 to 16.8 fixed point
    // ==========================================================================

    static function automatic longint fp32_to_fixed(logic [31:0] value, int log2_size);
      logic        sign;
      int          exponent;
      longint      mantissa;
      int          shift;
      longint      whole;
      bit          inexact;
      longint      result;
      sign     = value[31];
      exponent = int'(value[30:23]);
      mantissa = longint'({1'b1, value[22:0]});
      if (exponent == 0) return 0;
      if (exponent == 255) return sign ? FIX_MIN : FIX_MAX;

      // value * 2^log2_size * 2^8 = mantissa * 2^shift
      shift = exponent - 142 + log2_size;
      if (shift >= 0) begin
        whole   = (shift > 24) ? (64'sd1 <<< 48) : (mantissa <<< shift);
        inexact = 1'b0;
      end else if (shift <= -40) begin
        whole   = 0;
        inexact = 1'b1;
      end else begin
        whole   = mantissa >>> (-shift);
        inexact = (mantissa & ((64'sd1 <<< (-shift)) - 1)) != 0;
      end

      result = sign ? -(whole + longint'(inexact)) : whole;
      if (result < FIX_MIN) result = FIX_MIN;
      if (result > FIX_MAX) result = FIX_MAX;
      return result;
    endfunction

    // Exact FP32 of number * 2^exponent, for |number| below 2^24
    static function automatic logic [31:0] fp32_of(longint number, int exponent);
      logic   sign;
      longint magnitude;
      int     msb;
      int     biased;
      if (number == 0) return 32'd0;
      sign      = number < 0;
      magnitude = sign ? -number : number;
      msb = $clog2(magnitude + 1) - 1;
      while (msb > 23) begin
        magnitude = magnitude >>> 1;
        msb--;
        exponent++;
      end
      biased = msb + exponent + 127;
      if (biased <= 0) return {sign, 31'd0};
      if (biased >= 255) return {sign, 8'hFF, 23'd0};
      magnitude = magnitude <<< (23 - msb);
      return {sign, 8'(biased), magnitude[22:0]};
    endfunction

    // ==========================================================================
    // Descriptor geometry
    // ==========================================================================

    static function automatic int level_log(int size_log, int level);
      return (size_log > level) ? size_log - level : 0;
    endfunction

    static function automatic int tile_log(int size_log, int level);
      return (size_log > level + 2) ? size_log - level - 2 : 0;
    endfunction

    static function automatic longint level_base(desc_t desc, int level);
      longint base;
      base = longint'(desc.base);
      for (int i = 0; i < level; i++)
        base = base + (64'sd1 <<< (tile_log(desc.wl, i) + tile_log(desc.hl, i)));
      return base & LINE_MASK;
    endfunction

    // ==========================================================================
    // Level of detail and collapse
    // ==========================================================================

    static function automatic longint magnitude(longint value);
      return (value < 0) ? -value : value;
    endfunction

    static function automatic longint larger(longint a, longint b);
      return (a > b) ? a : b;
    endfunction

    static function automatic longint smaller(longint a, longint b);
      return (a < b) ? a : b;
    endfunction

    static function automatic int lod_raw_of(longint rho);
      int position;
      int mantissa;
      if (rho == 0) return -512;
      position = $clog2(rho + 1) - 1;
      if (position >= 4) mantissa = int'((rho >>> (position - 4)) & 15);
      else               mantissa = int'((rho <<< (4 - position)) & 15);
      return 16 * (position - 8) + mantissa;
    endfunction

    static function automatic void quad_coordinates(logic [287:0] quad, desc_t desc,
                                             output longint s[4], output longint t[4]);
      for (int p = 0; p < 4; p++) begin
        s[p] = fp32_to_fixed(quad[64*p +: 32], desc.wl);
        t[p] = fp32_to_fixed(quad[64*p+32 +: 32], desc.hl);
      end
    endfunction

    static function automatic void quad_lengths(logic [287:0] quad, desc_t desc,
                                                output longint len_x, output longint len_y);
      longint s[4], t[4];
      quad_coordinates(quad, desc, s, t);
      len_x = larger(magnitude(s[1] - s[0]), magnitude(t[1] - t[0]));
      len_y = larger(magnitude(s[2] - s[0]), magnitude(t[2] - t[0]));
    endfunction

    static function automatic int quad_lod(logic [287:0] quad, desc_t desc);
      longint len_x, len_y, rho;
      int     raw, bias, min_lod, max_lod, l1, l2, lod;
      quad_lengths(quad, desc, len_x, len_y);
      rho   = larger(len_x, len_y);
      raw   = lod_raw_of(rho);

      bias    = int'($signed(quad[271:264]));
      min_lod = int'(quad[277:272]);
      max_lod = int'(quad[283:278]);
      l1  = raw + bias;
      l2  = int'(smaller(larger(l1, 4 * min_lod), 4 * max_lod));
      lod = int'(smaller(larger(l2, 0), 16 * int'(desc.last)));
      return lod;
    endfunction

    // Revision B (+revision=b) carries the collapse guard of ECO 1
    static function automatic bit revision_b();
      string revision;
      return $value$plusargs("revision=%s", revision) && revision.tolower() == "b";
    endfunction

    static function automatic bit collapse_guard(logic [287:0] quad, desc_t desc);
      longint len_x, len_y;
      if (!revision_b()) return 1'b1;
      quad_lengths(quad, desc, len_x, len_y);
      return larger(len_x, len_y) <= 2 * smaller(len_x, len_y);
    endfunction

    static function automatic levels_t quad_levels(logic [287:0] quad, desc_t desc, int collapse);
      levels_t result;
      int lod, whole, fraction;
      bit guard;
      lod      = quad_lod(quad, desc);
      whole    = lod >> 4;
      fraction = lod & 15;
      guard    = collapse_guard(quad, desc);
      result   = '0;
      if (fraction == 0 || (guard && fraction <= collapse)) begin
        result.count   = 1;
        result.level0  = 5'(whole);
        result.weight0 = 5'd16;
      end else if (guard && fraction >= 16 - collapse) begin
        result.count   = 1;
        result.level0  = 5'(whole + 1);
        result.weight0 = 5'd16;
      end else begin
        result.count   = 2;
        result.level0  = 5'(whole);
        result.weight0 = 5'(16 - fraction);
        result.level1  = 5'(whole + 1);
        result.weight1 = 5'(fraction);
      end
      return result;
    endfunction

    // ==========================================================================
    // Taps, wrap, weights and addresses
    // ==========================================================================

    static function automatic longint wrap(longint c, int mode, int size_log, output bit border);
      longint size;
      longint r;
      size   = 64'sd1 <<< size_log;
      border = 1'b0;
      case (mode)
        0: return c & (size - 1);
        1: begin
          r = c & (2 * size - 1);
          return (r < size) ? r : 2 * size - 1 - r;
        end
        2: return (c < 0) ? 0 : (c > size - 1) ? size - 1 : c;
        default: begin
          border = (c < 0) || (c > size - 1);
          return c;
        end
      endcase
    endfunction

    static function automatic logic [639:0] level_beat(logic [287:0] quad, desc_t desc,
                                                int level, int level_weight);
      logic [639:0] beat;
      longint s[4], t[4];
      longint sm, tm, x0, y0, x, y, line;
      int     fx, fy, ax[2], ay[2], weight, word, half;
      int     wl_m, hl_m, tx_m;
      bit     border_x, border_y;
      logic [3:0] mask;

      quad_coordinates(quad, desc, s, t);
      mask = quad[263:260];
      wl_m = level_log(desc.wl, level);
      hl_m = level_log(desc.hl, level);
      tx_m = tile_log(desc.wl, level);
      beat = '0;

      for (int p = 0; p < 4; p++) begin
        sm = (s[p] >>> level) - 128;
        tm = (t[p] >>> level) - 128;
        x0 = sm >>> 8;
        y0 = tm >>> 8;
        fx = int'(sm & 255);
        fy = int'(tm & 255);
        ax[0] = 16 - (fx >> 4);
        ax[1] = fx >> 4;
        ay[0] = 16 - (fy >> 4);
        ay[1] = fy >> 4;

        for (int k = 0; k < 4; k++) begin
          if (mask[p]) begin
            x = wrap(x0 + (k & 1), int'(quad[285:284]), wl_m, border_x);
            y = wrap(y0 + (k >> 1), int'(quad[287:286]), hl_m, border_y);
            weight = (ax[k & 1] * ay[k >> 1] * level_weight) >> 5;
            beat[40*(4*p+k)+32 +: 8] = 8'(weight);
            if (!border_x && !border_y) begin
              line = (level_base(desc, level) + ((y >>> 2) <<< tx_m) + (x >>> 2)) & LINE_MASK;
              word = int'({y[1:0], x[1]});
              half = int'(x[0]);
              beat[40*(4*p+k) +: 32] = texel_of(39'(line), word, half);
            end
          end
        end
      end
      return beat;
    endfunction

    static function automatic beats_t quad_beats(logic [287:0] quad, desc_t desc, int collapse);
      beats_t  result;
      levels_t levels;
      levels = quad_levels(quad, desc, collapse);
      result = '0;
      result.count = levels.count;
      result.beat0 = {levels.count == 1,
                      level_beat(quad, desc, int'(levels.level0), int'(levels.weight0))};
      if (levels.count == 2)
        result.beat1 = {1'b1, level_beat(quad, desc, int'(levels.level1), int'(levels.weight1))};
      return result;
    endfunction

    // ==========================================================================
    // Quad fields
    // ==========================================================================

    static function automatic logic [287:0] make_quad(logic [31:0] u[4], logic [31:0] v[4],
                                               int desc_index, logic [3:0] mask,
                                               logic [7:0] bias, int min_lod, int max_lod,
                                               int wrap_u, int wrap_v);
      logic [287:0] quad;
      for (int p = 0; p < 4; p++)
        quad[64*p +: 64] = {v[p], u[p]};
      quad[259:256] = 4'(desc_index);
      quad[263:260] = mask;
      quad[271:264] = bias;
      quad[277:272] = 6'(min_lod);
      quad[283:278] = 6'(max_lod);
      quad[285:284] = 2'(wrap_u);
      quad[287:286] = 2'(wrap_v);
      return quad;
    endfunction

    // Pixel positions in level-0 texels times 256
    static function automatic logic [287:0] quad_at(desc_t desc, int desc_index,
                                             longint x[4], longint y[4],
                                             logic [3:0] mask, int min_lod, int max_lod,
                                             int wrap_u, int wrap_v);
      logic [31:0] u[4], v[4];
      for (int p = 0; p < 4; p++) begin
        u[p] = fp32_of(x[p], -(int'(desc.wl) + 8));
        v[p] = fp32_of(y[p], -(int'(desc.hl) + 8));
      end
      return make_quad(u, v, desc_index, mask, 8'd0, min_lod, max_lod, wrap_u, wrap_v);
    endfunction

  endclass

  // ==========================================================================
  // Entry points
  // ==========================================================================

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    return txu_tb_model::next_random(state);
  endfunction

  function automatic logic [63:0] seed_state(int seed, int stream);
    return txu_tb_model::seed_state(seed, stream);
  endfunction

  function automatic logic [511:0] line_image(logic [38:0] line);
    return txu_tb_model::line_image(line);
  endfunction

  function automatic logic [31:0] fp32_of(longint number, int exponent);
    return txu_tb_model::fp32_of(number, exponent);
  endfunction

  function automatic int tile_log(int size_log, int level);
    return txu_tb_model::tile_log(size_log, level);
  endfunction

  function automatic beats_t quad_beats(logic [287:0] quad, desc_t desc, int collapse);
    return txu_tb_model::quad_beats(quad, desc, collapse);
  endfunction

  function automatic bit revision_b();
    return txu_tb_model::revision_b();
  endfunction

  function automatic string golden_beats_file();
    return revision_b() ? "tests/cases/golden_beats_b.hex" : "tests/cases/golden_beats.hex";
  endfunction

  function automatic logic [287:0] make_quad(logic [31:0] u[4], logic [31:0] v[4],
                                             int desc_index, logic [3:0] mask,
                                             logic [7:0] bias, int min_lod, int max_lod,
                                             int wrap_u, int wrap_v);
    return txu_tb_model::make_quad(u, v, desc_index, mask, bias, min_lod, max_lod, wrap_u, wrap_v);
  endfunction

  function automatic logic [287:0] quad_at(desc_t desc, int desc_index,
                                           longint x[4], longint y[4],
                                           logic [3:0] mask, int min_lod, int max_lod,
                                           int wrap_u, int wrap_v);
    return txu_tb_model::quad_at(desc, desc_index, x, y, mask, min_lod, max_lod, wrap_u, wrap_v);
  endfunction

  // ==========================================================================
  // Cache set model
  // ==========================================================================

  class txu_tb_cache_set;
    logic [38:0] line[4];
    logic [3:0]  valid;
    logic [3:0]  pending;
    logic [2:0]  plru;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (line[w]) line[w] = '0;
      valid   = '0;
      pending = '0;
      plru    = '0;
    endfunction

    function void use_way(int way);
      plru[0] = ~way[1];
      if (way[1]) plru[2] = ~way[0];
      else        plru[1] = ~way[0];
    endfunction

    function int find(logic [38:0] address);
      for (int w = 0; w < 4; w++)
        if (valid[w] && line[w] == address) return w;
      return -1;
    endfunction

    function int find_pending(logic [38:0] address);
      for (int w = 0; w < 4; w++)
        if (pending[w] && line[w] == address) return w;
      return -1;
    endfunction

    // Way to reserve for a new line, -1 when every way is pending
    function int victim();
      logic [3:0] free;
      logic       pair;
      logic       half;
      free = ~pending;
      for (int w = 0; w < 4; w++)
        if (!valid[w] && free[w]) return w;
      if (free == 4'd0) return -1;
      pair = plru[0];
      if (!free[{pair, 1'b0}] && !free[{pair, 1'b1}]) pair = ~pair;
      half = pair ? plru[2] : plru[1];
      if (!free[{pair, half}]) half = ~half;
      return int'({pair, half});
    endfunction

    function void reserve(int way, logic [38:0] address);
      line[way]    = address;
      valid[way]   = 1'b0;
      pending[way] = 1'b1;
    endfunction

    function void fill(int way);
      valid[way]   = 1'b1;
      pending[way] = 1'b0;
      use_way(way);
    endfunction

    // CTRL.INVALIDATE clears the valid bits and keeps the pseudo-LRU bits
    function void invalidate();
      valid = '0;
    endfunction
  endclass

  // ==========================================================================
  // Register model
  // ==========================================================================

  class txu_tb_registers;
    desc_t       desc[16];
    logic [3:0]  collapse;
    logic [31:0] shadow_lo;
    logic [31:0] shadow_hi;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (desc[n]) desc[n] = '0;
      collapse  = '0;
      shadow_lo = '0;
      shadow_hi = '0;
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] keep;
      keep = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
      return (data & keep) | (old & ~keep);
    endfunction

    static function bit is_desc(logic [11:0] address);
      return address >= 12'h100 && address < 12'h200 && address[3:2] != 2'd3;
    endfunction

    function logic [31:0] value(logic [11:0] address);
      desc_t entry;
      if (address == 12'h000) return {27'd0, 1'b0, collapse};
      if (!is_desc(address)) return 32'd0;
      entry = desc[address[7:4]];
      case (address[3:2])
        2'd0:    return entry.base[31:0];
        2'd1:    return {25'd0, entry.base[38:32]};
        default: return {20'd0, entry.last, entry.hl, entry.wl};
      endcase
    endfunction

    function void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] size;
      if (address == 12'h000) begin
        collapse = 4'(merge({28'd0, collapse}, data, strobes));
      end else if (is_desc(address)) begin
        case (address[3:2])
          2'd0: shadow_lo = merge(shadow_lo, data, strobes);
          2'd1: shadow_hi = merge(shadow_hi, data, strobes);
          default: begin
            size = merge(value(address), data, strobes);
            desc[address[7:4]] = '{base: {shadow_hi[6:0], shadow_lo},
                                   wl: size[3:0], hl: size[7:4], last: size[11:8]};
          end
        endcase
      end
    endfunction
  endclass

endpackage
