// ============================================================================
// txu_addrgen.sv : tap coordinates, wrap, weights and line addresses
// ============================================================================

module txu_addrgen (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [79:0]  quad_s,
  input  logic [79:0]  quad_t,
  input  logic [3:0]   quad_mask,
  input  logic [3:0]   quad_wrap,
  input  logic [38:0]  quad_base,
  input  logic [3:0]   quad_width_log,
  input  logic [3:0]   quad_height_log,
  input  logic [3:0]   quad_level,
  input  logic         quad_double,
  input  logic [4:0]   quad_weight,
  input  logic [3:0]   quad_fraction,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [15:0]  beat_fetch,
  output logic [623:0] beat_line,
  output logic [47:0]  beat_word,
  output logic [15:0]  beat_half,
  output logic [127:0] beat_weight,
  output logic         beat_last,

  output logic         busy
);

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic logic [3:0] level_size(input logic [3:0] size_log, input logic [3:0] level);
    return (size_log > level) ? size_log - level : 4'd0;
  endfunction

  // Returns {border, coordinate}. Clamp and border share one path, and the
  // coordinate of a border tap outside the level is never fetched.
  function automatic logic [15:0] wrap(input logic [16:0] c, input logic [1:0] mode,
                                       input logic [14:0] size_mask, input logic [15:0] size_bit);
    logic        below;
    logic        above;
    logic        flip;
    logic [14:0] result;
    below = c[16];
    above = !below && (|(c[15:0] & ~{1'b0, size_mask}));
    flip = |(c[15:0] & size_bit);
    case (mode)
      2'd0:    result = c[14:0] & size_mask;
      2'd1:    result = (flip ? ~c[14:0] : c[14:0]) & size_mask;
      default: result = below ? 15'd0 : (above ? size_mask : c[14:0]);
    endcase
    return {(mode == 2'd3) && (below || above), result};
  endfunction

  // Mask of bits first..last of a 27-bit word
  function automatic logic [26:0] bit_range(input logic [5:0] first, input logic [5:0] last);
    logic [26:0] mask;
    for (int j = 0; j < 27; j++)
      mask[j] = (6'(j) >= first) && (6'(j) <= last);
    return mask;
  endfunction

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic       advance;
  logic       second_beat;
  logic [2:1] stage_valid;
  logic       take;

  assign advance = !beat_valid || beat_ready;
  assign take = quad_valid && advance;
  assign quad_ready = advance && !(quad_double && !second_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      stage_valid <= '0;
      beat_valid <= 1'b0;
    end else if (advance) begin
      second_beat <= take && quad_double && !second_beat;
      stage_valid <= {stage_valid[1], quad_valid};
      beat_valid <= stage_valid[2];
    end
  end

  assign busy = |{stage_valid, beat_valid};

  // Stage clocks
  logic [3:1] stage_clk;
  logic [3:1] stage_load;

  assign stage_load = {3{advance}} & {stage_valid, quad_valid};

  for (genvar k = 1; k < 4; k++) begin : stage_gate
    txu_clock_gate gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // ==========================================================================
  // Stage 1: beat level, sample points, level base offset
  // ==========================================================================

  logic [3:0]  beat_level;
  logic [4:0]  level_weight;

  assign beat_level = quad_level + {3'b0, second_beat};
  assign level_weight = second_beat ? {1'b0, quad_fraction} : quad_weight;

  // Sample point (s >>> m) - 1/2 in sixteenths of a texel, since the low
  // fraction bits reach no weight
  logic [67:0] sample_x;
  logic [67:0] sample_y;
  logic [15:0] fraction_x;
  logic [15:0] fraction_y;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic signed [19:0] scaled_s;
      logic signed [19:0] scaled_t;
      logic [20:0]        point_s;
      logic [20:0]        point_t;
      scaled_s = signed'(quad_s[20*p +: 20]) >>> beat_level;
      scaled_t = signed'(quad_t[20*p +: 20]) >>> beat_level;
      point_s = {scaled_s[19], scaled_s} - 21'd8;
      point_t = {scaled_t[19], scaled_t} - 21'd8;
      sample_x[17*p +: 17] = point_s[20:4];
      sample_y[17*p +: 17] = point_t[20:4];
      fraction_x[4*p +: 4] = point_s[3:0];
      fraction_y[4*p +: 4] = point_t[3:0];
    end
  end

  // Sum over i < m of 2^(tx(i) + ty(i)). With a and b the level-0 tile
  // logarithms, the exponents a+b, a+b-2, ... are distinct down to 1, so
  // they are placed as bit masks. Only the levels whose exponent is 0 are
  // counted and added.
  logic [3:0]  tile_width_log;
  logic [3:0]  tile_height_log;
  logic [3:0]  tile_small;
  logic [3:0]  tile_large;
  logic [3:0]  paired;
  logic [3:0]  single_end;
  logic [3:0]  unit_count;
  logic [5:0]  paired_top;
  logic [26:0] offset_mask;
  logic [27:0] base_offset;

  assign tile_width_log = (quad_width_log > 4'd2) ? quad_width_log - 4'd2 : 4'd0;
  assign tile_height_log = (quad_height_log > 4'd2) ? quad_height_log - 4'd2 : 4'd0;
  assign tile_small = (tile_width_log < tile_height_log) ? tile_width_log : tile_height_log;
  assign tile_large = (tile_width_log < tile_height_log) ? tile_height_log : tile_width_log;
  assign paired = (beat_level < tile_small) ? beat_level : tile_small;
  assign single_end = (beat_level < tile_large) ? beat_level : tile_large;
  assign unit_count = (beat_level > tile_large) ? beat_level - tile_large : 4'd0;
  assign paired_top = {2'b0, tile_width_log} + {2'b0, tile_height_log};

  always_comb begin
    logic [26:0] paired_bits;
    logic [26:0] single_bits;
    logic [26:0] parity;
    for (int j = 0; j < 27; j++)
      parity[j] = (j % 2 == 0) ^ paired_top[0];
    paired_bits = parity & bit_range(paired_top + 6'd2 - {1'b0, paired, 1'b0}, paired_top);
    single_bits = bit_range({2'b0, tile_large - single_end} + 6'd1, {2'b0, tile_large - tile_small});
    offset_mask = paired_bits | single_bits;
  end

  assign base_offset = {1'b0, offset_mask} + {24'b0, unit_count};

  logic [67:0] stage1_x;
  logic [67:0] stage1_y;
  logic [15:0] stage1_fraction_x;
  logic [15:0] stage1_fraction_y;
  logic [3:0]  stage1_size_x;
  logic [3:0]  stage1_size_y;
  logic [3:0]  stage1_tile_x;
  logic [27:0] stage1_base_offset;
  logic [38:0] stage1_base;
  logic [3:0]  stage1_wrap;
  logic [3:0]  stage1_mask;
  logic [4:0]  stage1_level_weight;
  logic        stage1_last;

  always_ff @(posedge stage_clk[1]) begin
    stage1_x <= sample_x;
    stage1_y <= sample_y;
    stage1_fraction_x <= fraction_x;
    stage1_fraction_y <= fraction_y;
    stage1_size_x <= level_size(quad_width_log, beat_level);
    stage1_size_y <= level_size(quad_height_log, beat_level);
    stage1_tile_x <= level_size(tile_width_log, beat_level);
    stage1_base_offset <= base_offset;
    stage1_base <= quad_base;
    stage1_wrap <= quad_wrap;
    stage1_mask <= quad_mask;
    stage1_level_weight <= level_weight;
    stage1_last <= !quad_double || second_beat;
  end

  // ==========================================================================
  // Stage 2: wrap, level base, horizontal weights
  // ==========================================================================

  logic [14:0] mask_x;
  logic [14:0] mask_y;
  logic [15:0] bit_x;
  logic [15:0] bit_y;

  assign mask_x = 15'((16'd1 << stage1_size_x) - 16'd1);
  assign mask_y = 15'((16'd1 << stage1_size_y) - 16'd1);
  assign bit_x = 16'd1 << stage1_size_x;
  assign bit_y = 16'd1 << stage1_size_y;

  // Tap column i of pixel p is in bits 15*(2*p+i)
  logic [119:0] wrapped_x;
  logic [119:0] wrapped_y;
  logic [7:0]   border_x;
  logic [7:0]   border_y;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 2; i++) begin
        logic [15:0] result_x;
        logic [15:0] result_y;
        result_x = wrap(stage1_x[17*p +: 17] + 17'(i), stage1_wrap[1:0], mask_x, bit_x);
        result_y = wrap(stage1_y[17*p +: 17] + 17'(i), stage1_wrap[3:2], mask_y, bit_y);
        wrapped_x[15*(2*p+i) +: 15] = result_x[14:0];
        wrapped_y[15*(2*p+i) +: 15] = result_y[14:0];
        border_x[2*p+i] = result_x[15];
        border_y[2*p+i] = result_y[15];
      end
    end
  end

  // ax1 * lw and ax0 * lw of each pixel
  logic [31:0] weight_right;
  logic [35:0] weight_left;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      weight_right[8*p +: 8] = stage1_fraction_x[4*p +: 4] * stage1_level_weight;
      weight_left[9*p +: 9] = {stage1_level_weight, 4'b0} - {1'b0, weight_right[8*p +: 8]};
    end
  end

  logic [119:0] stage2_x;
  logic [119:0] stage2_y;
  logic [7:0]   stage2_border_x;
  logic [7:0]   stage2_border_y;
  logic [38:0]  stage2_level_base;
  logic [3:0]   stage2_tile_x;
  logic [31:0]  stage2_weight_right;
  logic [35:0]  stage2_weight_left;
  logic [15:0]  stage2_fraction_y;
  logic [3:0]   stage2_mask;
  logic         stage2_last;

  always_ff @(posedge stage_clk[2]) begin
    stage2_x <= wrapped_x;
    stage2_y <= wrapped_y;
    stage2_border_x <= border_x;
    stage2_border_y <= border_y;
    stage2_level_base <= stage1_base + {11'b0, stage1_base_offset};
    stage2_tile_x <= stage1_tile_x;
    stage2_weight_right <= weight_right;
    stage2_weight_left <= weight_left;
    stage2_fraction_y <= stage1_fraction_y;
    stage2_mask <= stage1_mask;
    stage2_last <= stage1_last;
  end

  // ==========================================================================
  // Stage 3: line, word, half, weights
  // ==========================================================================

  // The offset in a level is below 2^26, so the upper 13 bits of the line
  // are the level base's or its increment.
  logic [12:0] base_high_next;

  assign base_high_next = stage2_level_base[38:26] + 13'd1;

  logic [15:0]  tap_fetch;
  logic [623:0] tap_line;
  logic [47:0]  tap_word;
  logic [15:0]  tap_half;
  logic [127:0] tap_weight;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        logic [14:0] x;
        logic [14:0] y;
        logic [25:0] offset;
        logic [26:0] low;
        logic [8:0]  across;
        logic [12:0] product;
        logic [12:0] total;
        x = stage2_x[15*(2*p+k%2) +: 15];
        y = stage2_y[15*(2*p+k/2) +: 15];
        offset = (26'(y[14:2]) << stage2_tile_x) | 26'(x[14:2]);
        low = {1'b0, stage2_level_base[25:0]} + {1'b0, offset};
        tap_line[39*(4*p+k) +: 39] = {low[26] ? base_high_next : stage2_level_base[38:26], low[25:0]};
        tap_word[3*(4*p+k) +: 3] = {y[1:0], x[1]};
        tap_half[4*p+k] = x[0];
        tap_fetch[4*p+k] = stage2_mask[p] && !stage2_border_x[2*p+k%2] && !stage2_border_y[2*p+k/2];
        across = (k % 2 == 1) ? {1'b0, stage2_weight_right[8*p +: 8]} : stage2_weight_left[9*p +: 9];
        product = 13'(across * stage2_fraction_y[4*p +: 4]);
        total = (k / 2 == 1) ? product : {across, 4'b0} - product;
        tap_weight[8*(4*p+k) +: 8] = stage2_mask[p] ? 8'(total >> 5) : 8'd0;
      end
    end
  end

  always_ff @(posedge stage_clk[3]) begin
    beat_fetch <= tap_fetch;
    beat_line <= tap_line;
    beat_word <= tap_word;
    beat_half <= tap_half;
    beat_weight <= tap_weight;
    beat_last <= stage2_last;
  end

endmodule
