// ============================================================================
// pie_pair_narrow.sv : narrow far-pair force pipeline
// ============================================================================

module pie_pair_narrow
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
  input  logic [DIFF_NARROW_W-1:0] in_ex,
  input  logic [DIFF_NARROW_W-1:0] in_ey,
  input  logic [DIFF_NARROW_W-1:0] in_ez,
  input  logic [CHARGE_W-1:0]      in_qs,
  input  logic [CHARGE_W-1:0]      in_qt,
  input  logic [$clog2(SLOTS)-1:0] in_slot,
  input  logic [LEG_TAG_W-1:0]     in_tag,
  output logic                     out_valid,
  output logic [FORCE_W-1:0]       out_fx,
  output logic [FORCE_W-1:0]       out_fy,
  output logic [FORCE_W-1:0]       out_fz,
  output logic [$clog2(SLOTS)-1:0] out_slot,
  output logic [LEG_TAG_W-1:0]     out_tag
);

  localparam int STAGES   = 9;
  localparam int ORIGIN_W = $clog2(SLOTS) + LEG_TAG_W;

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
  logic        [2:0]  b_segment;
  logic signed [15:0] table_b;
  logic signed [15:0] table_a;
  logic        [2:0]  s4_segment;

  pie_narrow_table u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_data  (table_data),
    .b_segment   (b_segment),
    .a_segment   (s4_segment),
    .b           (table_b),
    .a           (table_a)
  );

  // --------------------------------------------------------------------------
  // Stage 1: squares
  // --------------------------------------------------------------------------
  // Drive in_* from flops. They reach the stage 1 multipliers without an
  // input register, so the first edge captures products, not the inputs.
  logic signed [11:0]         in_diff [3];
  logic signed [23:0]         square [3];
  logic        [22:0]         s1_square [3];
  logic signed [11:0]         s1_diff [3];
  logic signed [11:0]         s1_qs;
  logic signed [11:0]         s1_qt;
  logic        [ORIGIN_W-1:0] s1_origin;

  assign in_diff[0] = in_ex;
  assign in_diff[1] = in_ey;
  assign in_diff[2] = in_ez;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      square[axis] = in_diff[axis] * in_diff[axis];
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    for (int axis = 0; axis < 3; axis++) begin
      s1_square[axis] <= square[axis][22:0];
    end
    s1_diff   <= in_diff;
    s1_qs     <= in_qs;
    s1_qt     <= in_qt;
    s1_origin <= {in_slot, in_tag};
  end

  // --------------------------------------------------------------------------
  // Stage 2: squared distance
  // --------------------------------------------------------------------------
  // A carry-save layer reduces the three squares to two words, so the stage
  // holds a single add.
  logic        [23:0]         save_sum;
  logic        [23:0]         save_carry;
  logic        [23:0]         s2_distance_sq;
  logic signed [11:0]         s2_diff [3];
  logic signed [11:0]         s2_qs;
  logic signed [11:0]         s2_qt;
  logic        [ORIGIN_W-1:0] s2_origin;

  assign save_sum   = {1'b0, s1_square[0] ^ s1_square[1] ^ s1_square[2]};
  assign save_carry = {(s1_square[0] & s1_square[1])
                     | (s1_square[0] & s1_square[2])
                     | (s1_square[1] & s1_square[2]), 1'b0};

  always_ff @(posedge stage_clk[2]) begin
    s2_distance_sq <= save_sum + save_carry;
    s2_diff        <= s1_diff;
    s2_qs          <= s1_qs;
    s2_qt          <= s1_qt;
    s2_origin      <= s1_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 3: scaled distance, segment and b
  // --------------------------------------------------------------------------
  logic        [23:0]         scaled;
  logic        [15:0]         position;
  logic        [11:0]         t;
  logic signed [15:0]         s3_b;
  logic        [2:0]          s3_segment;
  logic        [11:0]         s3_t;
  logic signed [11:0]         s3_diff [3];
  logic signed [11:0]         s3_qs;
  logic signed [11:0]         s3_qt;
  logic        [ORIGIN_W-1:0] s3_origin;

  assign scaled    = s2_distance_sq >> shift;
  assign position  = |scaled[23:16] ? 16'hFFFF : scaled[15:0];
  assign b_segment = position[15:13];
  assign t         = position[12:1];

  always_ff @(posedge stage_clk[3]) begin
    s3_b       <= table_b;
    s3_segment <= b_segment;
    s3_t       <= t;
    s3_diff    <= s2_diff;
    s3_qs      <= s2_qs;
    s3_qt      <= s2_qt;
    s3_origin  <= s2_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 4: b times t
  // --------------------------------------------------------------------------
  logic signed [27:0]         b_product;
  logic signed [15:0]         s4_b_term;
  logic signed [11:0]         s4_diff [3];
  logic signed [11:0]         s4_qs;
  logic signed [11:0]         s4_qt;
  logic        [ORIGIN_W-1:0] s4_origin;

  assign b_product = s3_b * $signed({1'b0, s3_t});

  always_ff @(posedge stage_clk[4]) begin
    s4_b_term  <= b_product[27:12];
    s4_segment <= s3_segment;
    s4_diff    <= s3_diff;
    s4_qs      <= s3_qs;
    s4_qt      <= s3_qt;
    s4_origin  <= s3_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 5: f and charge product
  // --------------------------------------------------------------------------
  logic signed [16:0]         f_sum;
  logic signed [23:0]         qq;
  logic signed [16:0]         s5_f;
  logic signed [23:0]         s5_qq;
  logic signed [11:0]         s5_diff [3];
  logic        [ORIGIN_W-1:0] s5_origin;

  assign f_sum = table_a + s4_b_term;
  assign qq    = s4_qs * s4_qt;

  always_ff @(posedge stage_clk[5]) begin
    s5_f      <= f_sum;
    s5_qq     <= qq;
    s5_diff   <= s4_diff;
    s5_origin <= s4_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 6: charge times f, two partial products
  // --------------------------------------------------------------------------
  // The low partial keeps only the bits above 2^9. Flooring it there first
  // leaves (qq f) >>> 16 unchanged, since the high partial is a multiple of 2^9.
  logic signed [32:0]         qf_low;
  logic signed [31:0]         qf_high;
  logic signed [23:0]         s6_qf_low;
  logic signed [31:0]         s6_qf_high;
  logic signed [11:0]         s6_diff [3];
  logic        [ORIGIN_W-1:0] s6_origin;

  assign qf_low  = s5_qq * $signed({1'b0, s5_f[8:0]});
  assign qf_high = s5_qq * $signed(s5_f[16:9]);

  always_ff @(posedge stage_clk[6]) begin
    s6_qf_low  <= qf_low[32:9];
    s6_qf_high <= qf_high;
    s6_diff    <= s5_diff;
    s6_origin  <= s5_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 7: g
  // --------------------------------------------------------------------------
  logic signed [31:0]         qf_sum;
  logic signed [24:0]         s7_g;
  logic signed [11:0]         s7_diff [3];
  logic        [ORIGIN_W-1:0] s7_origin;

  assign qf_sum = s6_qf_high + 32'(s6_qf_low);

  always_ff @(posedge stage_clk[7]) begin
    s7_g      <= qf_sum[31:7];
    s7_diff   <= s6_diff;
    s7_origin <= s6_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 8: g times e, two partial products on each axis
  // --------------------------------------------------------------------------
  // The force wraps at 32 bits after the shift, so the high partial keeps
  // only its low 22 bits.
  logic signed [23:0]         force_low [3];
  logic signed [24:0]         force_high [3];
  logic signed [23:0]         s8_force_low [3];
  logic        [21:0]         s8_force_high [3];
  logic        [ORIGIN_W-1:0] s8_origin;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      force_low[axis]  = $signed({1'b0, s7_g[11:0]}) * s7_diff[axis];
      force_high[axis] = $signed(s7_g[24:12]) * s7_diff[axis];
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    for (int axis = 0; axis < 3; axis++) begin
      s8_force_low[axis]  <= force_low[axis];
      s8_force_high[axis] <= force_high[axis][21:0];
    end
    s8_origin <= s7_origin;
  end

  // --------------------------------------------------------------------------
  // Stage 9: rounded force
  // --------------------------------------------------------------------------
  // The partial products are joined and rounded in one add. The low partial
  // alone holds the bits below the rounding point, so the round-half-even
  // increment enters as the carry.
  logic                       round_up [3];
  logic        [31:0]         force_sum [3];
  logic        [31:0]         s9_force [3];
  logic        [ORIGIN_W-1:0] s9_origin;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      round_up[axis]  = s8_force_low[axis][1] && (s8_force_low[axis][2] || s8_force_low[axis][0]);
      force_sum[axis] = {s8_force_high[axis], 10'd0}
                      + {{10{s8_force_low[axis][23]}}, s8_force_low[axis][23:2]}
                      + {31'd0, round_up[axis]};
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    s9_force  <= force_sum;
    s9_origin <= s8_origin;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign out_valid = valid[STAGES];
  assign out_fx    = s9_force[0];
  assign out_fy    = s9_force[1];
  assign out_fz    = s9_force[2];

  assign {out_slot, out_tag} = s9_origin;

endmodule
