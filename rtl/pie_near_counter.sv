// ============================================================================
// pie_near_counter.sv : count of near pairs taken by the crossbar
// ============================================================================

module pie_near_counter
  import pie_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [TILES-1:0] request,
  output logic [31:0]      near_count
);

  logic [3:0] taken;

  // Population count of the center in-leg requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= '0;
    end else begin
      taken <= 4'($countones(request));
    end
  end

  // Running count, cleared by the start of a run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_count <= '0;
    end else if (start) begin
      near_count <= '0;
    end else begin
      near_count <= near_count + 32'(taken);
    end
  end

endmodule
