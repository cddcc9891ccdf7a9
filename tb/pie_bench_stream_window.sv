// ============================================================================
// pie_bench_stream_window.sv : bench top with the run's stream window
// ============================================================================

module pie_bench_stream_window (
  input logic         clk,
  input logic         rst_n,
  input bit           armed,
  input logic         valid,
  input logic         ready,
  input logic [127:0] data,
  input int           passes
);

  import pie_bench_pkg::*;

  bit  started = 1'b0;
  bit  ended   = 1'b0;
  int  lasts   = 0;

  // The power window of a run covers its stream alone, from the edge that
  // takes its first atom to the edge that takes the last atom of its last
  // pass. Only the first run of a test is measured.
  always @(posedge clk) begin
    if (armed && rst_n && valid === 1'b1 && ready === 1'b1 && !ended) begin
      if (!started) begin
        started = 1'b1;
        $display("FIGURE stream_start_ns %0.3f", $realtime);
      end
      if (atom_last(data)) begin
        lasts++;
        if (lasts >= passes) begin
          ended = 1'b1;
          $display("FIGURE stream_end_ns %0.3f", $realtime);
        end
      end
    end
  end

endmodule

// The bench itself stands below, unchanged, and the window watches its west
// port
module pie_bench_top;

  oolong_pie_tb bench ();

  pie_bench_stream_window u_stream_window (
    .clk    (bench.clk),
    .rst_n  (bench.rst_n),
    .armed  (bench.clk_checks),
    .valid  (bench.atom_in_valid),
    .ready  (bench.atom_in_ready),
    .data   (bench.atom_in_data),
    .passes (bench.passes_allowed)
  );

endmodule
