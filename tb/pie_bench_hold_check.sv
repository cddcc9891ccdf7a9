// ============================================================================
// pie_bench_hold_check.sv : valid and data held until the transfer
// ============================================================================

module pie_bench_hold_check #(
  parameter string PORT  = "port",
  parameter int    WIDTH = 8
) (
  input  logic             clk,
  input  logic             armed,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               failures
);

  logic             waiting = 1'b0;
  logic [WIDTH-1:0] held    = '0;

  initial failures = 0;

  always @(posedge clk) begin
    if (armed && waiting && (valid !== 1'b1 || data !== held)) begin
      failures <= failures + 1;
      if (failures < 10)
        $display("BENCH FAIL %s: valid or data changed before the transfer (valid %b, data %h, held %h)",
                 PORT, valid, data, held);
    end

    waiting <= armed && valid === 1'b1 && ready !== 1'b1;
    held    <= data;
  end

endmodule
