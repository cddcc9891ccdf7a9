// ============================================================================
// pie_pair_full.sv : full-precision near-pair force pipeline
// ============================================================================

module pie_pair_full
  import pie_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     table_write,
  input  logic [REG_ADDR_W-1:0]    table_addr,
  input  logic [REG_DATA_W-1:0]    table_data,
  input  logic [4:0]               shift,
  input  logic                     in_valid,
  input  logic [DIFF_FULL_W-1:0]   in_dx,
  input  logic [DIFF_FULL_W-1:0]   in_dy,
  input  logic [DIFF_FULL_W-1:0]   in_dz,
  input  logic [CHARGE_W-1:0]      in_qs,
  input  logic [CHARGE_W-1:0]      in_qt,
  input  logic [$clog2(TILES)-1:0] in_route,
  input  logic [$clog2(SLOTS)-1:0] in_slot,
  input  logic [LEG_TAG_W-1:0]     in_tag,
  output logic                     out_valid,
  output logic [FORCE_W-1:0]       out_fx,
  output logic [FORCE_W-1:0]       out_fy,
  output logic [FORCE_W-1:0]       out_fz,
  output logic [$clog2(TILES)-1:0] out_route,
  output logic [$clog2(SLOTS)-1:0] out_slot,
  output logic [LEG_TAG_W-1:0]     out_tag
);

  localparam int STAGES   = 12;
  localparam int ORIGIN_W = $clog2(TILES) + $clog2(SLOTS) + LEG_TAG_W;

  // --------------------------------------------------------------------------
  // Stage valids and clock gates
  // --------------------------------------------------------------------------
  logic [STAGES:1] valid;
  logic [STAGES:1] stage_enable;
  logic [STAGES:1] stage_clk;

  assign stage_enable = {valid[STAGES-1:1], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= stage_enable;
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage_gate
    pie_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // --------------------------------------------------------------------------
  // Kernel table
  // --------------------------------------------------------------------------
  logic        [3:0]  c_segment;
  logic signed [15:0] table_c;
  logic signed [15:0] table_b;
  logic signed [23:0] table_a;
  logic        [3:0]  s5_segment;
  logic        [3:0]  s7_segment;

  pie_near_table u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_data  (table_data),
    .c_segment   (c_segment),
    .b_segment   (s5_segment),
    .a_segment   (s7_segment),
    .c           (table_c),
    .b           (table_b),
    .a           (table_a)
  );

  // --------------------------------------------------------------------------
  // Stage 1: partial squares
  // --------------------------------------------------------------------------
  // Drive in_* from flops. They reach the stage 1 multipliers without an
  // input register, so the first edge captures products, not the inputs.
  logic signed [17:0]         in_diff [3];
  logic signed [8:0]          diff_high [3];
  logic signed [9:0]          diff_low [3];
  logic signed [17:0]         high_square [3];
  logic signed [17:0]         cross_term [3];
  logic signed [18:0]         low_square [3];
  logic        [16:0]         s1_high_square [3];
  logic signed [17:0]         s1_cross_term [3];
  logic        [17:0]         s1_low_square [3];
  logic signed [17:0]         s1_diff [3];
  logic signed [11:0]         s1_qs;
  logic signed [11:0]         s1_qt;
  logic        [ORIGIN_W-1:0] s1_origin;

  assign in_diff[0] = in_dx;
  assign in_diff[1] = in_dy;
  assign in_diff[2] = in_dz;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      diff_high[axis]   = in_diff[axis][17:9];
      diff_low[axis]    = {1'b0, in_diff[axis][8:0]};
      high_square[axis] = diff_high[axis] * diff_high[axis];
      cross_term[axis]  = diff_high[axis] * diff_low[axis];
      low_square[axis]  = diff_low[axis] * diff_low[axis];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int axis = 0; axis < 3; axis++) begin
      s1_high_square[axis] <= high_square[axis][16:0];
      s1_cross_term[axis]  <= cross_term[axis];
      s1_low_square[axis]  <= low_square[axis][17:0];
    end
    s1_diff   <= in_diff;
    s1_qs     <= in_qs;
    s1_qt     <= in_qt;
    s1_origin <= {in_route, in_slot, in_tag};
  end

  // --------------------------------------------------------------------------
  // Stage 2: squares
  // --------------------------------------------------------------------------
  // With d = 512 h + l, the squares of h and l fill separate bit ranges, so
  // d^2 is their concatenation plus 2^10 h l in a single add.
  logic        [34:0]         square [3];
  logic        [34:0]         s2_square [3];
  logic signed [17:0]         s2_diff [3];
  logic signed [11:0]         s2_qs;
  logic signed [11:0]         s2_qt;
  logic        [ORIGIN_W-1:0] s2_origin;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      square[axis] = {s1_high_square[axis], s1_low_square[axis]}
                   + {{7{s1_cross_term[axis][17]}}, s1_cross_term[axis], 10'd0};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    s2_square <= square;
    s2_diff   <= s1_diff;
    s2_qs     <= s1_qs;
    s2_qt     <= s1_qt;
    s2_origin <= s1_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 3: squared distance
  // --------------------------------------------------------------------------
  // A carry-save layer reduces the three squares to two words, so the stage
  // holds a single add.
  logic        [35:0]         save_sum;
  logic        [35:0]         save_carry;
  logic        [35:0]         s3_distance_sq;
  logic signed [17:0]         s3_diff [3];
  logic signed [11:0]         s3_qs;
  logic signed [11:0]         s3_qt;
  logic        [ORIGIN_W-1:0] s3_origin;

  assign save_sum   = {1'b0, s2_square[0] ^ s2_square[1] ^ s2_square[2]};
  assign save_carry = {(s2_square[0] & s2_square[1])
                     | (s2_square[0] & s2_square[2])
                     | (s2_square[1] & s2_square[2]), 1'b0};

  always_ff @(posedge stage_clk[3]) begin
    s3_distance_sq <= save_sum + save_carry;
    s3_diff        <= s2_diff;
    s3_qs          <= s2_qs;
    s3_qt          <= s2_qt;
    s3_origin      <= s2_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 4: scaled distance, segment and c
  // --------------------------------------------------------------------------
  logic        [35:0]         scaled;
  logic        [15:0]         position;
  logic        [11:0]         t;
  logic signed [15:0]         s4_c;
  logic        [3:0]          s4_segment;
  logic        [11:0]         s4_t;
  logic signed [17:0]         s4_diff [3];
  logic signed [11:0]         s4_qs;
  logic signed [11:0]         s4_qt;
  logic        [ORIGIN_W-1:0] s4_origin;

  assign scaled    = s3_distance_sq >> shift;
  assign position  = |scaled[35:16] ? 16'hFFFF : scaled[15:0];
  assign c_segment = position[15:12];
  assign t         = position[11:0];

  always_ff @(posedge stage_clk[4]) begin
    s4_c       <= table_c;
    s4_segment <= c_segment;
    s4_t       <= t;
    s4_diff    <= s3_diff;
    s4_qs      <= s3_qs;
    s4_qt      <= s3_qt;
    s4_origin  <= s3_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 5: c times t
  // --------------------------------------------------------------------------
  logic signed [27:0]         c_product;
  logic signed [15:0]         s5_c_term;
  logic        [11:0]         s5_t;
  logic signed [17:0]         s5_diff [3];
  logic signed [11:0]         s5_qs;
  logic signed [11:0]         s5_qt;
  logic        [ORIGIN_W-1:0] s5_origin;

  assign c_product = s4_c * $signed({1'b0, s4_t});

  always_ff @(posedge stage_clk[5]) begin
    s5_c_term  <= c_product[27:12];
    s5_segment <= s4_segment;
    s5_t       <= s4_t;
    s5_diff    <= s4_diff;
    s5_qs      <= s4_qs;
    s5_qt      <= s4_qt;
    s5_origin  <= s4_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 6: h
  // --------------------------------------------------------------------------
  logic signed [16:0]         h_sum;
  logic signed [16:0]         s6_h;
  logic        [3:0]          s6_segment;
  logic        [11:0]         s6_t;
  logic signed [17:0]         s6_diff [3];
  logic signed [11:0]         s6_qs;
  logic signed [11:0]         s6_qt;
  logic        [ORIGIN_W-1:0] s6_origin;

  assign h_sum = table_b + s5_c_term;

  always_ff @(posedge stage_clk[6]) begin
    s6_h       <= h_sum;
    s6_segment <= s5_segment;
    s6_t       <= s5_t;
    s6_diff    <= s5_diff;
    s6_qs      <= s5_qs;
    s6_qt      <= s5_qt;
    s6_origin  <= s5_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 7: h times t
  // --------------------------------------------------------------------------
  logic signed [28:0]         h_product;
  logic signed [16:0]         s7_h_term;
  logic signed [17:0]         s7_diff [3];
  logic signed [11:0]         s7_qs;
  logic signed [11:0]         s7_qt;
  logic        [ORIGIN_W-1:0] s7_origin;

  assign h_product = s6_h * $signed({1'b0, s6_t});

  always_ff @(posedge stage_clk[7]) begin
    s7_h_term  <= h_product[28:12];
    s7_segment <= s6_segment;
    s7_diff    <= s6_diff;
    s7_qs      <= s6_qs;
    s7_qt      <= s6_qt;
    s7_origin  <= s6_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 8: f and charge product
  // --------------------------------------------------------------------------
  logic signed [24:0]         f_sum;
  logic signed [23:0]         qq;
  logic signed [24:0]         s8_f;
  logic signed [23:0]         s8_qq;
  logic signed [17:0]         s8_diff [3];
  logic        [ORIGIN_W-1:0] s8_origin;

  assign f_sum = table_a + 25'(s7_h_term);
  assign qq    = s7_qs * s7_qt;

  always_ff @(posedge stage_clk[8]) begin
    s8_f      <= f_sum;
    s8_qq     <= qq;
    s8_diff   <= s7_diff;
    s8_origin <= s7_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 9: charge times f, two partial products
  // --------------------------------------------------------------------------
  // The low partial keeps only the bits above 2^12. Flooring it there first
  // leaves (qq f) >>> 24 unchanged, since the high partial is a multiple of 2^12.
  logic signed [35:0]         qf_low;
  logic signed [36:0]         qf_high;
  logic signed [23:0]         s9_qf_low;
  logic signed [36:0]         s9_qf_high;
  logic signed [17:0]         s9_diff [3];
  logic        [ORIGIN_W-1:0] s9_origin;

  assign qf_low  = s8_qq * $signed({1'b0, s8_f[11:0]});
  assign qf_high = s8_qq * $signed(s8_f[24:12]);

  always_ff @(posedge stage_clk[9]) begin
    s9_qf_low  <= qf_low[35:12];
    s9_qf_high <= qf_high;
    s9_diff    <= s8_diff;
    s9_origin  <= s8_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 10: g
  // --------------------------------------------------------------------------
  logic signed [36:0]         qf_sum;
  logic signed [24:0]         s10_g;
  logic signed [17:0]         s10_diff [3];
  logic        [ORIGIN_W-1:0] s10_origin;

  assign qf_sum = s9_qf_high + 37'(s9_qf_low);

  always_ff @(posedge stage_clk[10]) begin
    s10_g      <= qf_sum[36:12];
    s10_diff   <= s9_diff;
    s10_origin <= s9_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 11: g times d, two partial products on each axis
  // --------------------------------------------------------------------------
  // The force wraps at 32 bits after the shift, so the high partial keeps
  // only its low 28 bits.
  logic signed [29:0]         force_low [3];
  logic signed [30:0]         force_high [3];
  logic signed [29:0]         s11_force_low [3];
  logic        [27:0]         s11_force_high [3];
  logic        [ORIGIN_W-1:0] s11_origin;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      force_low[axis]  = $signed({1'b0, s10_g[11:0]}) * s10_diff[axis];
      force_high[axis] = $signed(s10_g[24:12]) * s10_diff[axis];
    end
  end

  always_ff @(posedge stage_clk[11]) begin
    for (int axis = 0; axis < 3; axis++) begin
      s11_force_low[axis]  <= force_low[axis];
      s11_force_high[axis] <= force_high[axis][27:0];
    end
    s11_origin <= s10_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 12: rounded force
  // --------------------------------------------------------------------------
  // The partial products are joined and rounded in one add. The low partial
  // alone holds the bits below the rounding point, so the round-half-even
  // increment enters as the carry.
  logic                       round_up [3];
  logic        [31:0]         force_sum [3];
  logic        [31:0]         s12_force [3];
  logic        [ORIGIN_W-1:0] s12_origin;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      round_up[axis]  = s11_force_low[axis][7] && (s11_force_low[axis][8] || |s11_force_low[axis][6:0]);
      force_sum[axis] = {s11_force_high[axis], 4'd0}
                      + {{10{s11_force_low[axis][29]}}, s11_force_low[axis][29:8]}
                      + {31'd0, round_up[axis]};
    end
  end

  always_ff @(posedge stage_clk[12]) begin
    s12_force  <= force_sum;
    s12_origin <= s11_origin;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign out_valid = valid[STAGES];
  assign out_fx    = s12_force[0];
  assign out_fy    = s12_force[1];
  assign out_fz    = s12_force[2];

  assign {out_route, out_slot, out_tag} = s12_origin;

endmodule
