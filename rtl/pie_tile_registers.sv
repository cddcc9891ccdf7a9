// ============================================================================
// pie_tile_registers.sv : tile copies of radii, scales, box and tables
// ============================================================================

module pie_tile_registers
  import pie_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        write_valid,
  input  logic [REG_ADDR_W-1:0]       write_addr,
  input  logic [REG_DATA_W-1:0]       write_data,

  output logic [RADIUS_SQ_W-1:0]      cutoff_sq,
  output logic [RADIUS_SQ_W-1:0]      near_sq,
  output logic [4:0]                  near_shift,
  output logic [4:0]                  narrow_shift,
  output logic [2:0][COORD_W-1:0]     box_lo,
  output logic [2:0][COORD_W-1:0]     box_hi,

  output logic                        table_write,
  output logic [REG_ADDR_W-1:0]       table_addr,
  output logic [REG_DATA_W-1:0]       table_data
);

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [REG_ADDR_W-1:0] ADDR_CUTOFF_SQ    = 12'h004;
  localparam logic [REG_ADDR_W-1:0] ADDR_NEAR_SQ      = 12'h005;
  localparam logic [REG_ADDR_W-1:0] ADDR_NEAR_SHIFT   = 12'h006;
  localparam logic [REG_ADDR_W-1:0] ADDR_NARROW_SHIFT = 12'h007;
  localparam logic [REG_ADDR_W-1:0] ADDR_BOX_LO_X     = 12'h008;
  localparam logic [REG_ADDR_W-1:0] ADDR_BOX_HI_X     = 12'h00C;

  // --------------------------------------------------------------------------
  // Radii
  // --------------------------------------------------------------------------
  logic clk_cutoff;
  logic clk_near;

  pie_clock_gate u_gate_cutoff (
    .clk         (clk),
    .enable      (write_valid && write_addr == ADDR_CUTOFF_SQ),
    .test_enable (scan_en),
    .gated_clk   (clk_cutoff)
  );

  pie_clock_gate u_gate_near (
    .clk         (clk),
    .enable      (write_valid && write_addr == ADDR_NEAR_SQ),
    .test_enable (scan_en),
    .gated_clk   (clk_near)
  );

  always_ff @(posedge clk_cutoff) begin
    cutoff_sq <= write_data[RADIUS_SQ_W-1:0];
  end

  always_ff @(posedge clk_near) begin
    near_sq <= write_data[RADIUS_SQ_W-1:0];
  end

  // --------------------------------------------------------------------------
  // Kernel scales
  // --------------------------------------------------------------------------
  logic clk_near_shift;
  logic clk_narrow_shift;

  pie_clock_gate u_gate_near_shift (
    .clk         (clk),
    .enable      (write_valid && write_addr == ADDR_NEAR_SHIFT),
    .test_enable (scan_en),
    .gated_clk   (clk_near_shift)
  );

  pie_clock_gate u_gate_narrow_shift (
    .clk         (clk),
    .enable      (write_valid && write_addr == ADDR_NARROW_SHIFT),
    .test_enable (scan_en),
    .gated_clk   (clk_narrow_shift)
  );

  always_ff @(posedge clk_near_shift) begin
    near_shift <= write_data[4:0];
  end

  always_ff @(posedge clk_narrow_shift) begin
    narrow_shift <= write_data[4:0];
  end

  // --------------------------------------------------------------------------
  // Home box
  // --------------------------------------------------------------------------
  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic               clk_lo;
    logic               clk_hi;
    logic [COORD_W-1:0] lo;
    logic [COORD_W-1:0] hi;

    pie_clock_gate u_gate_lo (
      .clk         (clk),
      .enable      (write_valid && write_addr == ADDR_BOX_LO_X + REG_ADDR_W'(a)),
      .test_enable (scan_en),
      .gated_clk   (clk_lo)
    );

    pie_clock_gate u_gate_hi (
      .clk         (clk),
      .enable      (write_valid && write_addr == ADDR_BOX_HI_X + REG_ADDR_W'(a)),
      .test_enable (scan_en),
      .gated_clk   (clk_hi)
    );

    always_ff @(posedge clk_lo) begin
      lo <= write_data[COORD_W-1:0];
    end

    always_ff @(posedge clk_hi) begin
      hi <= write_data[COORD_W-1:0];
    end

    assign box_lo[a] = lo;
    assign box_hi[a] = hi;
  end

  // --------------------------------------------------------------------------
  // Table write to the pipelines
  // --------------------------------------------------------------------------
  logic clk_table;

  pie_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) table_write <= 1'b0;
    else        table_write <= write_valid;
  end

  always_ff @(posedge clk_table) begin
    table_addr <= write_addr;
    table_data <= write_data;
  end

endmodule
