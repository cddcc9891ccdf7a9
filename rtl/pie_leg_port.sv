// ============================================================================
// pie_leg_port.sv : crossbar out leg and in leg registers
// ============================================================================

module pie_leg_port
  import pie_pkg::*;
#(
  localparam int NEAR_W = 2 + LEG_TAG_W + 2 * CHARGE_W + 3 * DIFF_FULL_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [2:0]                    tile_id,

  // Near queue
  input  logic                          near_valid,
  input  logic [NEAR_W-1:0]             near_pair,
  output logic                          near_pop,

  // Full pipeline
  output logic                          full_in_valid,
  output logic [2:0][DIFF_FULL_W-1:0]   full_in_difference,
  output logic [CHARGE_W-1:0]           full_in_qs,
  output logic [CHARGE_W-1:0]           full_in_qt,
  output logic [2:0]                    full_in_route,
  output logic [1:0]                    full_in_slot,
  output logic [LEG_TAG_W-1:0]          full_in_tag,
  input  logic                          full_out_valid,
  input  logic [PARTIAL_W-1:0]          full_out_force,
  input  logic [2:0]                    full_out_route,
  input  logic [1:0]                    full_out_slot,
  input  logic [LEG_TAG_W-1:0]          full_out_tag,

  // Near results
  output logic                          result_valid,
  output logic [1:0]                    result_slot,
  output logic [LEG_TAG_W-1:0]          result_tag,
  output logic [PARTIAL_W-1:0]          result_force,

  // Crossbar legs
  output logic                          xbar_out_valid,
  output logic [LEG_W-1:0]              xbar_out_data,
  input  logic                          xbar_in_valid,
  input  logic [LEG_W-1:0]              xbar_in_data
);

  localparam int PAIR_W = 2 * CHARGE_W + 3 * DIFF_FULL_W;

  // --------------------------------------------------------------------------
  // Out leg: responses ahead of requests
  // --------------------------------------------------------------------------
  logic             out_valid_next;
  logic [LEG_W-1:0] out_word;
  logic             clk_out;

  assign near_pop       = near_valid && !full_out_valid;
  assign out_valid_next = near_valid || full_out_valid;

  always_comb begin
    if (full_out_valid) begin
      out_word = {LEG_RESPONSE, full_out_route, full_out_slot, full_out_tag, 2'b00, full_out_force};
    end else begin
      out_word = {LEG_REQUEST, tile_id, near_pair[NEAR_W-1:PAIR_W], 20'd0, near_pair[PAIR_W-1:0]};
    end
  end

  pie_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_valid_next),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) xbar_out_valid <= 1'b0;
    else        xbar_out_valid <= out_valid_next;
  end

  always_ff @(posedge clk_out) begin
    xbar_out_data <= out_word;
  end

  // --------------------------------------------------------------------------
  // In leg register
  // --------------------------------------------------------------------------
  logic             in_valid;
  logic [LEG_W-1:0] in_word;
  logic             clk_in;

  pie_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (xbar_in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_in)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) in_valid <= 1'b0;
    else        in_valid <= xbar_in_valid;
  end

  always_ff @(posedge clk_in) begin
    in_word <= xbar_in_data;
  end

  // --------------------------------------------------------------------------
  // Requests to the full pipeline, responses to the window
  // --------------------------------------------------------------------------
  assign full_in_valid      = in_valid && in_word[LEG_KIND_BIT] == LEG_REQUEST;
  assign full_in_difference = in_word[LEG_DX_LSB +: 3 * DIFF_FULL_W];
  assign full_in_qs         = in_word[LEG_QS_LSB +: CHARGE_W];
  assign full_in_qt         = in_word[LEG_QT_LSB +: CHARGE_W];
  assign full_in_route      = in_word[LEG_ROUTE_LSB +: 3];
  assign full_in_slot       = in_word[LEG_SLOT_LSB +: 2];
  assign full_in_tag        = in_word[LEG_TAG_LSB +: LEG_TAG_W];

  assign result_valid = in_valid && in_word[LEG_KIND_BIT] == LEG_RESPONSE;
  assign result_slot  = in_word[LEG_SLOT_LSB +: 2];
  assign result_tag   = in_word[LEG_TAG_LSB +: LEG_TAG_W];
  assign result_force = in_word[LEG_FORCE_LSB +: PARTIAL_W];

endmodule
