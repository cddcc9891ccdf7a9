// ============================================================================
// pie_pair_test.sv : cutoff and Manhattan test of one pair
// ============================================================================

module pie_pair_test
  import pie_pkg::*;
#(
  localparam int FACE_W    = COORD_W + 2,
  localparam int OUTSIDE_W = COORD_W + 1,
  localparam int DIFF_W    = COORD_W + 1,
  localparam int SUM_W     = FACE_W + 1,
  localparam int MARGIN_W  = FACE_W + 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          clk_s2,
  input  logic                          clk_s3,
  input  logic                          valid_s1,
  input  logic                          valid_s2,

  // Stage 1: streamed atom and stored slot
  input  logic [2:0][COORD_W-1:0]       atom_position,
  input  logic                          atom_padding,
  input  logic [INDEX_W-1:0]            atom_index,
  input  logic [2:0]                    atom_below,
  input  logic [2:0]                    atom_above,
  input  logic [2:0][COORD_W-1:0]       slot_position,
  input  logic                          slot_padding,
  input  logic [INDEX_W-1:0]            slot_index,
  input  logic [CHARGE_W-1:0]           slot_charge,
  input  logic [2:0][FACE_W-1:0]        slot_face_low,
  input  logic [2:0][FACE_W-1:0]        slot_face_high,

  // Stage 2: outside distances of the streamed atom
  input  logic [2:0][OUTSIDE_W-1:0]     atom_outside,

  // Stage 3: decision
  input  logic [RADIUS_SQ_W-1:0]        cutoff_sq,
  input  logic [RADIUS_SQ_W-1:0]        near_sq,
  output logic                          kept,
  output logic                          near,
  output logic [2:0][DIFF_FULL_W-1:0]   difference,
  output logic [CHARGE_W-1:0]           charge
);

  // --------------------------------------------------------------------------
  // Stage 1: differences, coarse distances, face distance of the slot
  // --------------------------------------------------------------------------
  logic [2:0][DIFF_W-1:0]   diff;
  logic [2:0]               in_range;
  logic [2:0][COARSE_W-1:0] coarse;
  logic [2:0][SUM_W-1:0]    face_term;
  logic [SUM_W-1:0]         face_sum;
  logic                     candidate;
  logic                     index_lower;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic                           negative;
    logic [DIFF_W-DIFF_FULL_W:0]    upper;
    logic [DIFF_FULL_W-2:0]         lower;

    assign diff[a]  = DIFF_W'(atom_position[a]) - DIFF_W'(slot_position[a]);
    assign negative = diff[a][DIFF_W-1];
    assign upper    = diff[a][DIFF_W-1:DIFF_FULL_W-1];
    assign lower    = diff[a][DIFF_FULL_W-2:0];

    // |d| >> 9 of a negative d is ~d >> 9, plus one when d has no bits below 9
    always_comb begin
      if (negative) begin
        in_range[a] = &upper && lower != '0;
        coarse[a]   = ~lower[COARSE_SHIFT +: COARSE_W] + COARSE_W'(lower[COARSE_SHIFT-1:0] == '0);
      end else begin
        in_range[a] = upper == '0;
        coarse[a]   = lower[COARSE_SHIFT +: COARSE_W];
      end
    end

    always_comb begin
      if (atom_below[a])      face_term[a] = SUM_W'(signed'(slot_face_low[a]));
      else if (atom_above[a]) face_term[a] = SUM_W'(signed'(slot_face_high[a]));
      else                    face_term[a] = '0;
    end
  end

  assign face_sum    = face_term[0] + face_term[1] + face_term[2];
  assign candidate   = &in_range && !atom_padding && !slot_padding;
  assign index_lower = slot_index < atom_index;

  // --------------------------------------------------------------------------
  // Stage 2 registers
  // --------------------------------------------------------------------------
  // Every stage-2 figure of a pair meets candidate_s2 before it is used, so
  // the operands load only for a candidate through a clock gate of their
  // own, and hold their value for any other pair.
  logic [2:0][COARSE_W-1:0]    coarse_s2;
  logic                        candidate_s2;
  logic [2:0][DIFF_FULL_W-1:0] diff_s2;
  logic [SUM_W-1:0]            face_sum_s2;
  logic                        index_lower_s2;
  logic [CHARGE_W-1:0]         charge_s2;
  logic                        operand_load;
  logic                        clk_operand;

  assign operand_load = valid_s1 && candidate;

  pie_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_s2) begin
    candidate_s2 <= candidate;
  end

  always_ff @(posedge clk_operand) begin
    coarse_s2      <= coarse;
    face_sum_s2    <= face_sum;
    index_lower_s2 <= index_lower;
    charge_s2      <= slot_charge;
    for (int a = 0; a < 3; a++) begin
      diff_s2[a] <= diff[a][DIFF_FULL_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: coarse squared distance and Manhattan rule
  // --------------------------------------------------------------------------
  logic [RADIUS_SQ_W-1:0] coarse_sq;
  logic [MARGIN_W-1:0]    margin;
  logic                   manhattan;

  assign coarse_sq = RADIUS_SQ_W'(coarse_s2[0] * coarse_s2[0])
                   + RADIUS_SQ_W'(coarse_s2[1] * coarse_s2[1])
                   + RADIUS_SQ_W'(coarse_s2[2] * coarse_s2[2]);

  assign margin = MARGIN_W'(signed'(face_sum_s2))
                - MARGIN_W'(atom_outside[0])
                - MARGIN_W'(atom_outside[1])
                - MARGIN_W'(atom_outside[2]);

  assign manhattan = (!margin[MARGIN_W-1] && margin != '0) || (margin == '0 && index_lower_s2);

  // The cutoff is compared here, a stage ahead of its use, so that the
  // pair's words load only for a kept pair. Cutoff and near radius change
  // only while no pass is active, so a pair in flight meets one value.
  logic take_pair;

  assign take_pair = candidate_s2 && manhattan && coarse_sq < cutoff_sq;

  // --------------------------------------------------------------------------
  // Stage 3 registers
  // --------------------------------------------------------------------------
  logic [RADIUS_SQ_W-1:0] coarse_sq_s3;
  logic                   kept_s3;
  logic                   clk_pair;

  pie_clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (valid_s2 && take_pair),
    .test_enable (scan_en),
    .gated_clk   (clk_pair)
  );

  always_ff @(posedge clk_s3) begin
    coarse_sq_s3 <= coarse_sq;
    kept_s3      <= take_pair;
  end

  // The words of a pair that is not kept are never read
  always_ff @(posedge clk_pair) begin
    difference <= diff_s2;
    charge     <= charge_s2;
  end

  // --------------------------------------------------------------------------
  // Stage 3: near split
  // --------------------------------------------------------------------------
  assign kept = kept_s3;
  assign near = kept_s3 && coarse_sq_s3 < near_sq;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A candidate in stage 2 found its operands loaded in the cycle before.
  // The reset only disables the check: a random start may hold any value.
  operands_loaded : assert property (@(posedge clk) disable iff (!rst_n)
    valid_s2 && candidate_s2 |-> $past(operand_load));

endmodule
