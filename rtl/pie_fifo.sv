// ============================================================================
// pie_fifo.sv : deep register FIFO with gated entries
// ============================================================================

module pie_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 64
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  // The pointers wrap by overflow, so DEPTH is a power of two.
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // --------------------------------------------------------------------------
  // Pointers and fill
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (pop) read_pointer <= read_pointer + 1'b1;
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head_data = entry[read_pointer];

  // --------------------------------------------------------------------------
  // Entries, one clock gate each
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    pie_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (push && write_pointer == POINTER_W'(i)),
      .data_in  (push_data),
      .data_out (entry[i])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count != COUNT_W'(DEPTH) || pop);

  no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> count != '0);

endmodule
