// ============================================================================
// pie_input_fifo.sv : tile broadcast input FIFO and stop flag
// ============================================================================

module pie_input_fifo
  import pie_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         broadcast_valid,
  input  logic         broadcast_kind,
  input  logic [127:0] broadcast_data,
  output logic         broadcast_stop,

  output logic         head_valid,
  output logic         head_kind,
  output logic [127:0] head_data,
  input  logic         pop
);

  // --------------------------------------------------------------------------
  // Stored word and stop level
  // --------------------------------------------------------------------------
  // A word keeps its kind, bits 127:121 and bits 108:0. The reserved atom
  // bits 120:109 are dropped and read back as zero.
  localparam int DEPTH      = INPUT_FIFO_DEPTH;
  localparam int STORED_W   = 1 + 7 + 109;
  localparam int POINTER_W  = 4;
  localparam int COUNT_W    = 5;

  // The flag rises the cycle after 5 words are held in the FIFO and the
  // capture register. One more word can arrive while it is set, and the top
  // sends at most 6 after it rises, its words in flight included, so the fill
  // stays within 5 + 1 + 6 = 12.
  localparam int STOP_LEVEL = DEPTH - 6 - 1;

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------
  logic                capture_valid;
  logic [STORED_W-1:0] capture_word;
  logic                clk_capture;

  pie_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (broadcast_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) capture_valid <= 1'b0;
    else        capture_valid <= broadcast_valid;
  end

  always_ff @(posedge clk_capture) begin
    capture_word <= {broadcast_kind, broadcast_data[127:121], broadcast_data[108:0]};
  end

  // --------------------------------------------------------------------------
  // Pointers and fill level
  // --------------------------------------------------------------------------
  logic                 push;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   fill;

  assign push = capture_valid;
  assign fill = count + COUNT_W'(capture_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      count          <= '0;
      broadcast_stop <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count          <= count + COUNT_W'(push) - COUNT_W'(pop);
      broadcast_stop <= fill >= COUNT_W'(STOP_LEVEL);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  logic [STORED_W-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                clk_entry;
    logic [STORED_W-1:0] stored;

    pie_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_W'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= capture_word;
    end

    assign entry[i] = stored;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------
  logic [STORED_W-1:0] head_word;

  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) head_word = head_word | entry[i];
    end
  end

  assign head_valid = count != '0;
  assign head_kind  = head_word[STORED_W-1];
  assign head_data  = {head_word[115:109], 12'd0, head_word[108:0]};

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && count == COUNT_W'(DEPTH)));

  fifo_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && count == '0));

endmodule
