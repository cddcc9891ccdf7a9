// ============================================================================
// pie_far_issue.sv : far queue issue registers for the narrow pipelines
// ============================================================================

module pie_far_issue
  import pie_pkg::*;
#(
  parameter  int LANES = 1,
  localparam int FAR_W = 2 + LEG_TAG_W + 2 * CHARGE_W + 3 * DIFF_NARROW_W
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            head_valid,
  input  logic [LANES-1:0][FAR_W-1:0] head_data,
  output logic [LANES-1:0]            pop,
  output logic [1:0]                  pop_count,

  output logic [LANES-1:0]            issue_valid,
  output logic [LANES-1:0][FAR_W-1:0] issue_pair
);

  // --------------------------------------------------------------------------
  // Issue every queued pair at once
  // --------------------------------------------------------------------------
  // The narrow pipelines never stall, so each lane pops whenever the queue
  // holds a pair for it. Lane 0 always carries the older pair.
  assign pop = head_valid;

  always_comb begin
    pop_count = '0;
    for (int k = 0; k < LANES; k++) begin
      pop_count = pop_count + 2'(pop[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) issue_valid <= '0;
    else        issue_valid <= head_valid;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic             clk_lane;
    logic [FAR_W-1:0] stored;

    pie_clock_gate u_gate_lane (
      .clk         (clk),
      .enable      (head_valid[k]),
      .test_enable (scan_en),
      .gated_clk   (clk_lane)
    );

    always_ff @(posedge clk_lane) begin
      stored <= head_data[k];
    end

    assign issue_pair[k] = stored;
  end

endmodule
