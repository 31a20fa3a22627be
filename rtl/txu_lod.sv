// ============================================================================
// txu_lod.sv : level of detail and trilinear collapse
// ============================================================================

module txu_lod (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [287:0] quad_data,

  input  logic         hold,
  output logic         idle,
  output logic         busy,
  input  logic [815:0] descriptors,
  input  logic [3:0]   collapse,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [79:0]  out_s,
  output logic [79:0]  out_t,
  output logic [3:0]   out_mask,
  output logic [3:0]   out_wrap,
  output logic [38:0]  out_base,
  output logic [3:0]   out_width_log,
  output logic [3:0]   out_height_log,
  output logic [3:0]   out_level,
  output logic         out_double,
  output logic [4:0]   out_weight,
  output logic [3:0]   out_fraction
);

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  // Descriptor n is {last, hl, wl, base} in bits 51*n+50:51*n
  function automatic logic [38:0] base_of(input logic [815:0] table_bits, input logic [3:0] index);
    return table_bits[51*index +: 39];
  endfunction

  function automatic logic [7:0] shape_of(input logic [815:0] table_bits, input logic [3:0] index);
    return table_bits[51*index+39 +: 8];
  endfunction

  function automatic logic [3:0] last_of(input logic [815:0] table_bits, input logic [3:0] index);
    return table_bits[51*index+47 +: 4];
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  // FP32 times 2^scale to s16.8, rounded towards minus infinity
  function automatic logic [23:0] to_fixed(input logic [31:0] value, input logic [3:0] scale);
    logic               sign;
    logic [7:0]         exponent;
    logic [8:0]         biased;
    logic [8:0]         right_shift;
    logic [4:0]         shift;
    logic signed [24:0] magnitude;
    logic signed [24:0] signed_value;
    logic [23:0]        shifted;
    sign = value[31];
    exponent = value[30:23];
    biased = {1'b0, exponent} + {5'b0, scale};
    right_shift = 9'd142 - biased;
    shift = (right_shift > 9'd24) ? 5'd24 : right_shift[4:0];
    magnitude = {2'b01, value[22:0]};
    signed_value = sign ? -magnitude : magnitude;
    shifted = 24'(signed_value >>> shift);
    if (exponent == 8'd0)
      return 24'd0;
    else if (exponent == 8'hff || biased >= 9'd142)
      return sign ? 24'h800000 : 24'h7fffff;
    else
      return shifted;
  endfunction

  // Both differences are formed so that the absolute value is a select
  function automatic logic [23:0] distance(input logic [23:0] a, input logic [23:0] b);
    logic [24:0] forward;
    logic [23:0] backward;
    forward = {a[23], a} - {b[23], b};
    backward = b - a;
    return forward[24] ? backward : forward[23:0];
  endfunction

  function automatic logic [23:0] maximum(input logic [23:0] a, input logic [23:0] b);
    return (a >= b) ? a : b;
  endfunction

  // ==========================================================================
  // Pipeline control
  // ==========================================================================

  logic       advance;
  logic [5:0] stage_valid;
  logic       skid_valid;
  logic       stage0_open;
  logic       skid_keep;
  logic       skid_fill;
  logic       stage0_fill;
  logic       skid_next;

  assign advance = !stage_valid[5] || out_ready;
  assign stage0_open = advance || !stage_valid[0];
  assign skid_keep = skid_valid && !stage0_open;
  assign skid_fill = quad_ready && !stage0_open;
  assign stage0_fill = quad_ready && stage0_open;

  // quad_ready comes from a flop, so a quad that arrives while stage 0 is
  // blocked waits in the skid register and quad_ready drops for a cycle.
  // quad_valid enters each term last to keep the port two gates from a flop.
  assign skid_next = skid_keep || (quad_valid && skid_fill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= 1'b0;
      skid_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      quad_ready <= !(skid_keep || hold || (quad_valid && skid_fill));
      skid_valid <= skid_next;
      stage_valid[0] <= (stage0_open ? skid_valid : stage_valid[0]) || (quad_valid && stage0_fill);
      if (advance)
        stage_valid[5:1] <= stage_valid[4:0];
    end
  end

  assign busy = skid_valid || (|stage_valid);
  assign idle = !quad_ready && !busy;
  assign out_valid = stage_valid[5];

  // Stage clocks
  logic [5:0] stage_clk;
  logic [5:0] stage_load;
  logic       skid_clk;

  assign stage_load[0] = (stage0_open && skid_valid) || (quad_valid && stage0_open);
  assign stage_load[5:1] = {5{advance}} & stage_valid[4:0];

  txu_clock_gate skid_gate (
    .clk         (clk),
    .enable      (quad_valid && skid_fill),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  for (genvar k = 0; k < 6; k++) begin : stage_gate
    txu_clock_gate gate (
      .clk         (clk),
      .enable      (stage_load[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // ==========================================================================
  // Stage 0: quad register
  // ==========================================================================

  logic [287:0] skid_quad;
  logic [287:0] stage0_quad;

  always_ff @(posedge skid_clk)
    skid_quad <= quad_data;

  always_ff @(posedge stage_clk[0])
    stage0_quad <= skid_valid ? skid_quad : quad_data;

  // ==========================================================================
  // Stage 1: fixed-point coordinates
  // ==========================================================================

  logic [7:0]   stage0_shape;
  logic [95:0]  convert_s;
  logic [95:0]  convert_t;

  assign stage0_shape = shape_of(descriptors, stage0_quad[259:256]);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      convert_s[24*p +: 24] = to_fixed(stage0_quad[64*p +: 32], stage0_shape[3:0]);
      convert_t[24*p +: 24] = to_fixed(stage0_quad[64*p+32 +: 32], stage0_shape[7:4]);
    end
  end

  logic [95:0]  stage1_s;
  logic [95:0]  stage1_t;
  logic [3:0]   stage1_index;
  logic [3:0]   stage1_mask;
  logic [7:0]   stage1_bias;
  logic [5:0]   stage1_min_lod;
  logic [5:0]   stage1_max_lod;
  logic [3:0]   stage1_wrap;
  logic [3:0]   stage1_width_log;
  logic [3:0]   stage1_height_log;

  always_ff @(posedge stage_clk[1]) begin
    stage1_s <= convert_s;
    stage1_t <= convert_t;
    stage1_index <= stage0_quad[259:256];
    stage1_mask <= stage0_quad[263:260];
    stage1_bias <= stage0_quad[271:264];
    stage1_min_lod <= stage0_quad[277:272];
    stage1_max_lod <= stage0_quad[283:278];
    stage1_wrap <= stage0_quad[287:284];
    stage1_width_log <= stage0_shape[3:0];
    stage1_height_log <= stage0_shape[7:4];
  end

  // ==========================================================================
  // Stage 2: derivative lengths
  // ==========================================================================

  logic [23:0] length_x;
  logic [23:0] length_y;

  assign length_x = maximum(distance(stage1_s[47:24], stage1_s[23:0]),
                            distance(stage1_t[47:24], stage1_t[23:0]));
  assign length_y = maximum(distance(stage1_s[71:48], stage1_s[23:0]),
                            distance(stage1_t[71:48], stage1_t[23:0]));

  logic [79:0] stage2_s;
  logic [79:0] stage2_t;
  logic [3:0]  stage2_index;
  logic [3:0]  stage2_mask;
  logic [7:0]  stage2_bias;
  logic [5:0]  stage2_min_lod;
  logic [5:0]  stage2_max_lod;
  logic [3:0]  stage2_wrap;
  logic [3:0]  stage2_width_log;
  logic [3:0]  stage2_height_log;
  logic [23:0] stage2_length_x;
  logic [23:0] stage2_length_y;

  // Address generation needs the coordinates only to a sixteenth of a texel
  always_ff @(posedge stage_clk[2]) begin
    for (int p = 0; p < 4; p++) begin
      stage2_s[20*p +: 20] <= stage1_s[24*p+4 +: 20];
      stage2_t[20*p +: 20] <= stage1_t[24*p+4 +: 20];
    end
    stage2_index <= stage1_index;
    stage2_mask <= stage1_mask;
    stage2_bias <= stage1_bias;
    stage2_min_lod <= stage1_min_lod;
    stage2_max_lod <= stage1_max_lod;
    stage2_wrap <= stage1_wrap;
    stage2_width_log <= stage1_width_log;
    stage2_height_log <= stage1_height_log;
    stage2_length_x <= length_x;
    stage2_length_y <= length_y;
  end

  // ==========================================================================
  // Stage 3: raw level of detail
  // ==========================================================================

  logic [23:0] rho;
  logic [4:0]  lead;
  logic [3:0]  mantissa;
  logic [5:0]  octave;
  logic [10:0] lod_raw;

  assign rho = maximum(stage2_length_x, stage2_length_y);

  always_comb begin
    lead = 5'd0;
    for (int i = 1; i < 24; i++)
      if (rho[i])
        lead = 5'(i);
  end

  assign mantissa = 4'({rho, 4'b0} >> lead);
  assign octave = {1'b0, lead} - 6'd8;
  assign lod_raw = (rho == 24'd0) ? -11'sd512 : {octave[5], octave, mantissa};

  logic [79:0] stage3_s;
  logic [79:0] stage3_t;
  logic [3:0]  stage3_index;
  logic [3:0]  stage3_mask;
  logic [7:0]  stage3_bias;
  logic [5:0]  stage3_min_lod;
  logic [5:0]  stage3_max_lod;
  logic [3:0]  stage3_wrap;
  logic [3:0]  stage3_width_log;
  logic [3:0]  stage3_height_log;
  logic [23:0] stage3_length_x;
  logic [23:0] stage3_length_y;
  logic [10:0] stage3_lod_raw;

  always_ff @(posedge stage_clk[3]) begin
    stage3_s <= stage2_s;
    stage3_t <= stage2_t;
    stage3_index <= stage2_index;
    stage3_mask <= stage2_mask;
    stage3_bias <= stage2_bias;
    stage3_min_lod <= stage2_min_lod;
    stage3_max_lod <= stage2_max_lod;
    stage3_wrap <= stage2_wrap;
    stage3_width_log <= stage2_width_log;
    stage3_height_log <= stage2_height_log;
    stage3_length_x <= stage2_length_x;
    stage3_length_y <= stage2_length_y;
    stage3_lod_raw <= lod_raw;
  end

  // ==========================================================================
  // Stage 4: bias and clamps
  // ==========================================================================

  // The three candidate values of the quad clamp are compared in parallel
  // and held to the descriptor's levels before one final select.
  logic signed [11:0] biased_lod;
  logic signed [11:0] lower;
  logic signed [11:0] upper;
  logic signed [11:0] top;
  logic [7:0]         lod;

  assign biased_lod = 12'(signed'(stage3_lod_raw)) + 12'(signed'(stage3_bias));
  assign lower = {4'b0, stage3_min_lod, 2'b0};
  assign upper = {4'b0, stage3_max_lod, 2'b0};
  assign top = {4'b0, last_of(descriptors, stage3_index), 4'b0};

  always_comb begin
    logic [7:0] lower_held;
    logic [7:0] upper_held;
    logic [7:0] biased_held;
    lower_held = (lower < top) ? lower[7:0] : top[7:0];
    upper_held = (upper < top) ? upper[7:0] : top[7:0];
    if (biased_lod < 0)
      biased_held = 8'd0;
    else if (biased_lod < top)
      biased_held = biased_lod[7:0];
    else
      biased_held = top[7:0];
    if (lower > upper)
      lod = upper_held;
    else if (biased_lod <= lower)
      lod = lower_held;
    else if (biased_lod >= upper)
      lod = upper_held;
    else
      lod = biased_held;
  end

  logic [79:0] stage4_s;
  logic [79:0] stage4_t;
  logic [3:0]  stage4_index;
  logic [3:0]  stage4_mask;
  logic [3:0]  stage4_wrap;
  logic [3:0]  stage4_width_log;
  logic [3:0]  stage4_height_log;
  logic [7:0]  stage4_lod;

  // Kept for the collapse guard, which will compare them beside the
  // collapse decision. Synthesis must not remove them.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [23:0] stage4_length_x;
  (* keep *) logic [23:0] stage4_length_y;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge stage_clk[4]) begin
    stage4_s <= stage3_s;
    stage4_t <= stage3_t;
    stage4_index <= stage3_index;
    stage4_mask <= stage3_mask;
    stage4_wrap <= stage3_wrap;
    stage4_width_log <= stage3_width_log;
    stage4_height_log <= stage3_height_log;
    stage4_length_x <= stage3_length_x;
    stage4_length_y <= stage3_length_y;
    stage4_lod <= lod;
  end

  // ==========================================================================
  // Stage 5: collapse decision and output register
  // ==========================================================================

  logic [3:0]  level;
  logic [3:0]  fraction;
  logic        keep_fine;
  logic        keep_coarse;
  logic        two_levels;

  assign level = stage4_lod[7:4];
  assign fraction = stage4_lod[3:0];

  // Collapse decision. The f = 0 term stands apart from the two collapse
  // terms, which the collapse guard on stage4_length_x and stage4_length_y
  // will qualify.
  always_comb begin
    keep_fine = (fraction == 4'd0) || (fraction <= collapse);
    keep_coarse = !keep_fine && ({1'b0, fraction} + {1'b0, collapse} >= 5'd16);
    two_levels = !keep_fine && !keep_coarse;
  end

  always_ff @(posedge stage_clk[5]) begin
    out_s <= stage4_s;
    out_t <= stage4_t;
    out_mask <= stage4_mask;
    out_wrap <= stage4_wrap;
    out_base <= base_of(descriptors, stage4_index);
    out_width_log <= stage4_width_log;
    out_height_log <= stage4_height_log;
    out_level <= keep_coarse ? level + 4'd1 : level;
    out_double <= two_levels;
    out_weight <= two_levels ? 5'd16 - {1'b0, fraction} : 5'd16;
    out_fraction <= fraction;
  end

endmodule
