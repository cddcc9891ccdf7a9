// ============================================================================
// pie_shift_fifo.sv : short FIFO with the head in a register
// ============================================================================

module pie_shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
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

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_W-1:0]          fill_place;

  // --------------------------------------------------------------------------
  // Fill
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign fill_place = count - COUNT_W'(pop);
  assign head_data  = entry[0];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // On a pop every held word moves one place toward the head. A new word
  // goes to the first free place after the move. The data select depends
  // on the fill alone, so the late pop only reaches the clock gates.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic [WIDTH-1:0] next_word;

    if (i + 1 < DEPTH) begin : g_inner
      assign shift     = pop && (COUNT_W'(i + 1) < count);
      assign next_word = (COUNT_W'(i + 1) < count) ? entry[i+1] : push_data;
    end else begin : g_last
      assign shift     = 1'b0;
      assign next_word = push_data;
    end

    pie_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (shift || (push && fill_place == COUNT_W'(i))),
      .data_in  (next_word),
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
