// ============================================================================
// pie_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module pie_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_1;
  logic stage_2;

  // Asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Scan test drives the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n : stage_2;

endmodule
