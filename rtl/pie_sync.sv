// ============================================================================
// pie_sync.sv : two-flop synchronizer
// ============================================================================

module pie_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_1;

  always_ff @(posedge clk) begin
    stage_1  <= data_in;
    data_out <= stage_1;
  end

endmodule
