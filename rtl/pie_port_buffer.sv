// ============================================================================
// pie_port_buffer.sv : reserved output port register and queue
// ============================================================================

module pie_port_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reserve,
  output logic             available,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int CAPACITY  = DEPTH + 1;
  localparam int RESERVE_W = $clog2(CAPACITY + 1);

  logic [RESERVE_W-1:0]       reserved;
  logic                       transfer;
  logic                       output_free;
  logic                       take_queue;
  logic                       take_input;
  logic                       queue_empty;
  logic [$clog2(DEPTH+1)-1:0] queue_count;
  logic [WIDTH-1:0]           queue_head;

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------
  // A producer reserves a place in the cycle it starts a word, so words in
  // flight and words held never exceed the capacity and nothing is dropped.
  assign transfer  = out_valid && out_ready;
  assign available = (reserved < RESERVE_W'(CAPACITY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + RESERVE_W'(reserve) - RESERVE_W'(transfer);
    end
  end

  // --------------------------------------------------------------------------
  // Queue behind the port register
  // --------------------------------------------------------------------------
  assign output_free = !out_valid || out_ready;
  assign take_queue  = output_free && !queue_empty;
  assign take_input  = output_free && queue_empty && in_valid;

  pie_shift_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (in_valid && !take_input),
    .push_data (in_data),
    .pop       (take_queue),
    .head_data (queue_head),
    .count     (queue_count)
  );

  assign queue_empty = (queue_count == '0);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take_queue || take_input || !output_free;
    end
  end

  pie_gated_register #(
    .WIDTH (WIDTH)
  ) u_output (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (take_queue || take_input),
    .data_in  (queue_empty ? in_data : queue_head),
    .data_out (out_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  reserve_within_capacity : assert property (@(posedge clk) disable iff (!rst_n) reserve |-> available);

endmodule
