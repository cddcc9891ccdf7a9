// ============================================================================
// pie_reduction.sv : partial FIFOs, adder tree and east port
// ============================================================================

module pie_reduction
  import pie_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Tile partial ports
  input  logic [TILES-1:0]                partial_valid,
  input  logic [TILES-1:0]                partial_kind,
  input  logic [TILES-1:0][PARTIAL_W-1:0] partial_data,
  output logic [TILES-1:0]                partial_credit,

  // Index FIFO
  input  logic                            index_push,
  input  logic [INDEX_W-1:0]              index_data,
  output logic                            index_full,

  // Stored-atom sums
  output logic [TILES-1:0]                sum_valid,
  output logic [TILES-1:0][PARTIAL_W-1:0] sum_data,
  input  logic [TILES-1:0]                sum_pop,

  // East port
  output logic                            force_out_valid,
  output logic [RESULT_W-1:0]             force_out_data,
  input  logic                            force_out_ready
);

  localparam int PARTIAL_DEPTH = 4;
  localparam int INDEX_DEPTH   = 64;
  localparam int PAIRS         = TILES / 2;
  localparam int QUADS         = TILES / 4;

  logic [TILES-1:0]                  head_present;
  logic [TILES-1:0]                  head_kind;
  logic [TILES-1:0][PARTIAL_W-1:0]   head_data;
  logic [TILES-1:0]                  pop;
  logic                              join_pop;
  logic                              east_available;

  logic [$clog2(INDEX_DEPTH+1)-1:0]  index_count;
  logic [INDEX_W-1:0]                index_head;

  logic                              level_1_valid;
  logic [PAIRS-1:0][PARTIAL_W-1:0]   level_1_sum;
  logic [INDEX_W-1:0]                level_1_index;
  logic                              level_2_valid;
  logic [QUADS-1:0][PARTIAL_W-1:0]   level_2_sum;
  logic [INDEX_W-1:0]                level_2_index;
  logic [RESULT_W-1:0]               result;

  // Three 32-bit lanes that wrap on their own
  function automatic logic [PARTIAL_W-1:0] add_force(
    input logic [PARTIAL_W-1:0] a,
    input logic [PARTIAL_W-1:0] b
  );
    logic [PARTIAL_W-1:0] sum;
    for (int lane = 0; lane < 3; lane++) begin
      sum[lane*FORCE_W +: FORCE_W] = a[lane*FORCE_W +: FORCE_W] + b[lane*FORCE_W +: FORCE_W];
    end
    return sum;
  endfunction

  // --------------------------------------------------------------------------
  // Partial FIFOs and credits
  // --------------------------------------------------------------------------
  // The kinds also move through a short shift register, so that the joins
  // and the sum pops are decided from registers.
  for (genvar t = 0; t < TILES; t++) begin : g_partial
    logic [$clog2(PARTIAL_DEPTH+1)-1:0] count;
    logic [$clog2(PARTIAL_DEPTH+1)-1:0] fill_place;
    logic [PARTIAL_DEPTH-1:0]           kinds;

    pie_fifo #(
      .WIDTH (PARTIAL_W),
      .DEPTH (PARTIAL_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (partial_valid[t]),
      .push_data (partial_data[t]),
      .pop       (pop[t]),
      .head_data (head_data[t]),
      .count     (count)
    );

    assign fill_place = count - $bits(count)'(pop[t]);

    always_ff @(posedge clk) begin
      for (int i = 0; i < PARTIAL_DEPTH - 1; i++) begin
        if (pop[t] && $bits(count)'(i + 1) < count) begin
          kinds[i] <= kinds[i+1];
        end else if (partial_valid[t] && fill_place == $bits(count)'(i)) begin
          kinds[i] <= partial_kind[t];
        end
      end
      if (partial_valid[t] && fill_place == $bits(count)'(PARTIAL_DEPTH - 1)) begin
        kinds[PARTIAL_DEPTH-1] <= partial_kind[t];
      end
    end

    assign head_present[t] = (count != '0);
    assign head_kind[t]    = kinds[0];
  end

  assign sum_valid = head_present & head_kind;
  assign sum_data  = head_data;
  assign pop       = sum_pop | {TILES{join_pop}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_credit <= '0;
    end else begin
      partial_credit <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Index FIFO
  // --------------------------------------------------------------------------
  pie_fifo #(
    .WIDTH (INDEX_W),
    .DEPTH (INDEX_DEPTH)
  ) u_index (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (index_push),
    .push_data (index_data),
    .pop       (join_pop),
    .head_data (index_head),
    .count     (index_count)
  );

  assign index_full = (index_count == $bits(index_count)'(INDEX_DEPTH));

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------
  // The eight streamed-atom partials of one atom leave their FIFOs together,
  // and only when the east port has a place reserved for the result.
  assign join_pop = (&(head_present & ~head_kind)) && (index_count != '0) && east_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_1_valid <= 1'b0;
      level_2_valid <= 1'b0;
    end else begin
      level_1_valid <= join_pop;
      level_2_valid <= level_1_valid;
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_level_1
    pie_gated_register #(
      .WIDTH (PARTIAL_W)
    ) u_sum (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (join_pop),
      .data_in  (add_force(head_data[2*p], head_data[2*p+1])),
      .data_out (level_1_sum[p])
    );
  end

  pie_gated_register #(
    .WIDTH (INDEX_W)
  ) u_level_1_index (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (join_pop),
    .data_in  (index_head),
    .data_out (level_1_index)
  );

  for (genvar q = 0; q < QUADS; q++) begin : g_level_2
    pie_gated_register #(
      .WIDTH (PARTIAL_W)
    ) u_sum (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (level_1_valid),
      .data_in  (add_force(level_1_sum[2*q], level_1_sum[2*q+1])),
      .data_out (level_2_sum[q])
    );
  end

  pie_gated_register #(
    .WIDTH (INDEX_W)
  ) u_level_2_index (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (level_1_valid),
    .data_in  (level_1_index),
    .data_out (level_2_index)
  );

  assign result = {level_2_index, add_force(level_2_sum[0], level_2_sum[1])};

  // --------------------------------------------------------------------------
  // East port
  // --------------------------------------------------------------------------
  pie_port_buffer #(
    .WIDTH (RESULT_W),
    .DEPTH (3)
  ) u_east (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .reserve   (join_pop),
    .available (east_available),
    .in_valid  (level_2_valid),
    .in_data   (result),
    .out_valid (force_out_valid),
    .out_data  (force_out_data),
    .out_ready (force_out_ready)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  sum_pop_is_sum : assert property (@(posedge clk) disable iff (!rst_n)
    (sum_pop & ~sum_valid) == '0);

endmodule
