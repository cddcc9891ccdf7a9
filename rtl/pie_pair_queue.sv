// ============================================================================
// pie_pair_queue.sv : four-lane pair queue in four banks
// ============================================================================

module pie_pair_queue #(
  parameter  int WIDTH     = 86,
  parameter  int READS     = 1,
  parameter  int ROW_W     = 2,
  localparam int LANES     = 4,
  localparam int ROWS      = 1 << ROW_W,
  localparam int DEPTH     = LANES * ROWS,
  localparam int POINTER_W = ROW_W + 2,
  localparam int COUNT_W   = POINTER_W + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            push,
  input  logic [LANES-1:0][WIDTH-1:0] push_data,

  input  logic [READS-1:0]            pop,
  output logic [READS-1:0]            head_valid,
  output logic [READS-1:0][WIDTH-1:0] head_data
);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // Entry e lives in bank e mod 4, row e / 4. The pushes of one cycle go to
  // consecutive entries, so each bank takes at most one of them.
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [2:0]           push_count;
  logic [1:0]           pop_count;

  always_comb begin
    push_count = '0;
    for (int i = 0; i < LANES; i++) begin
      push_count = push_count + 3'(push[i]);
    end
    pop_count = '0;
    for (int k = 0; k < READS; k++) begin
      pop_count = pop_count + 2'(pop[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push_count);
      read_pointer  <= read_pointer + POINTER_W'(pop_count);
      count         <= count + COUNT_W'(push_count) - COUNT_W'(pop_count);
    end
  end

  // --------------------------------------------------------------------------
  // Lane to bank steering
  // --------------------------------------------------------------------------
  logic [LANES-1:0][POINTER_W-1:0] lane_entry;

  always_comb begin
    logic [POINTER_W-1:0] position;
    position = write_pointer;
    for (int i = 0; i < LANES; i++) begin
      lane_entry[i] = position;
      position      = position + POINTER_W'(push[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [LANES-1:0][ROWS-1:0][WIDTH-1:0] entry;

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic             bank_write;
    logic [WIDTH-1:0] bank_data;
    logic [ROW_W-1:0] bank_row;

    always_comb begin
      bank_write = 1'b0;
      bank_data  = '0;
      bank_row   = '0;
      for (int i = 0; i < LANES; i++) begin
        if (push[i] && lane_entry[i][1:0] == 2'(b)) begin
          bank_write = 1'b1;
          bank_data  = bank_data | push_data[i];
          bank_row   = bank_row | lane_entry[i][POINTER_W-1:2];
        end
      end
    end

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic             clk_entry;
      logic [WIDTH-1:0] stored;

      pie_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (bank_write && bank_row == ROW_W'(r)),
        .test_enable (scan_en),
        .gated_clk   (clk_entry)
      );

      always_ff @(posedge clk_entry) begin
        stored <= bank_data;
      end

      assign entry[b][r] = stored;
    end
  end

  // --------------------------------------------------------------------------
  // Heads
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < READS; k++) begin : g_head
    logic [POINTER_W-1:0] position;

    assign position      = read_pointer + POINTER_W'(k);
    assign head_valid[k] = count > COUNT_W'(k);
    assign head_data[k]  = entry[position[1:0]][position[POINTER_W-1:2]];
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  queue_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    COUNT_W'(push_count) <= COUNT_W'(DEPTH) - count + COUNT_W'(pop_count));

  queue_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    COUNT_W'(pop_count) <= count);

  queue_pops_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    (pop & ~head_valid) == '0 && pop == READS'((1 << pop_count) - 1));

endmodule
