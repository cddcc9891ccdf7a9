// ============================================================================
// pie_near_table.sv : near kernel coefficient table
// ============================================================================

module pie_near_table
  import pie_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  table_write,
  input  logic [REG_ADDR_W-1:0] table_addr,
  input  logic [REG_DATA_W-1:0] table_data,
  input  logic [3:0]            c_segment,
  input  logic [3:0]            b_segment,
  input  logic [3:0]            a_segment,
  output logic signed [15:0]    c,
  output logic signed [15:0]    b,
  output logic signed [23:0]    a
);

  localparam int SEGMENTS = 16;
  localparam logic [REG_ADDR_W-1:0] NEAR_BASE = 12'h200;

  logic [SEGMENTS-1:0][15:0] c_word;
  logic [SEGMENTS-1:0][15:0] b_word;
  logic [SEGMENTS-1:0][23:0] a_word;

  // --------------------------------------------------------------------------
  // Coefficient words
  // --------------------------------------------------------------------------
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    logic            a_write;
    logic            bc_write;
    logic            a_clk;
    logic            bc_clk;
    logic [23:0]     a_held;
    logic [31:0]     bc_held;

    assign a_write  = table_write && table_addr == NEAR_BASE + REG_ADDR_W'(2 * segment);
    assign bc_write = table_write && table_addr == NEAR_BASE + REG_ADDR_W'(2 * segment + 1);

    pie_clock_gate u_gate_a (
      .clk         (clk),
      .enable      (a_write),
      .test_enable (scan_en),
      .gated_clk   (a_clk)
    );

    pie_clock_gate u_gate_bc (
      .clk         (clk),
      .enable      (bc_write),
      .test_enable (scan_en),
      .gated_clk   (bc_clk)
    );

    always_ff @(posedge a_clk) begin
      a_held <= table_data[23:0];
    end

    always_ff @(posedge bc_clk) begin
      bc_held <= table_data;
    end

    assign a_word[segment] = a_held;
    assign b_word[segment] = bc_held[15:0];
    assign c_word[segment] = bc_held[31:16];
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  assign c = c_word[c_segment];
  assign b = b_word[b_segment];
  assign a = a_word[a_segment];

endmodule
