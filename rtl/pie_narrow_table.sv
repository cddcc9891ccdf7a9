// ============================================================================
// pie_narrow_table.sv : narrow kernel coefficient table
// ============================================================================

module pie_narrow_table
  import pie_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  table_write,
  input  logic [REG_ADDR_W-1:0] table_addr,
  input  logic [REG_DATA_W-1:0] table_data,
  input  logic [2:0]            b_segment,
  input  logic [2:0]            a_segment,
  output logic signed [15:0]    b,
  output logic signed [15:0]    a
);

  localparam int SEGMENTS = 8;
  localparam logic [REG_ADDR_W-1:0] NARROW_BASE = 12'h100;

  logic [SEGMENTS-1:0][15:0] b_word;
  logic [SEGMENTS-1:0][15:0] a_word;

  // --------------------------------------------------------------------------
  // Coefficient words
  // --------------------------------------------------------------------------
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic        word_write;
    logic        word_clk;
    logic [31:0] word_held;

    assign word_write = table_write && table_addr == NARROW_BASE + REG_ADDR_W'(segment);

    pie_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_held <= table_data;
    end

    assign a_word[segment] = word_held[15:0];
    assign b_word[segment] = word_held[31:16];
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  assign b = b_word[b_segment];
  assign a = a_word[a_segment];

endmodule
