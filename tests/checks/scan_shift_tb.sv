// ============================================================================
// scan_shift_tb.sv : every scan chain of a cut netlist shifted through
// ============================================================================

module scan_shift_tb #(
  parameter int CHAINS  = 8,
  parameter int LIMIT   = 4096,
  parameter int PATTERN = 2048
);

  localparam int CYCLES = LIMIT + PATTERN;

  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SHIFT_TOP
  // Both clocks pulse together, as a tester shifts them
  oolong_pie dut (
    .clk             (clk),
    .cfg_clk         (clk),
    .rst_n           (1'b1),
    .cfg_rst_n       (1'b1),
    .atom_in_data    ('0),
    .atom_in_valid   (1'b0),
    .atom_in_ready   (),
    .force_out_data  (),
    .force_out_valid (),
    .force_out_ready (1'b0),
    .load_data       ('0),
    .load_valid      (1'b0),
    .load_ready      (),
    .unload_data     (),
    .unload_valid    (),
    .unload_ready    (1'b0),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        ('0),
    .reg_wdata       ('0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  pie_tile dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .tile_id         (3'd0),
    .broadcast_valid (1'b0),
    .broadcast_kind  (1'b0),
    .broadcast_data  ('0),
    .broadcast_stop  (),
    .partial_valid   (),
    .partial_kind    (),
    .partial_data    (),
    .partial_credit  (1'b0),
    .xbar_out_valid  (),
    .xbar_out_data   (),
    .xbar_in_valid   (1'b0),
    .xbar_in_data    ('0),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  logic [CHAINS-1:0] pattern [PATTERN];
  logic [CHAINS-1:0] seen    [CYCLES];
  logic [CHAINS-1:0] idle;

  // One shift at 100 MHz. scan_out is read before the rising edge, so a
  // chain of n flops shows an input bit n shifts later.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] out);
    scan_in = bits;
    #4 out = scan_out;
    #1 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    // Pattern, its first bit a one on every chain to mark the length
    pattern[0] = '1;
    for (int position = 1; position < PATTERN; position++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[position][chain] = 1'($urandom);
      end
    end

    // Flush with zeros, which leaves each chain's output at its polarity.
    // The last read follows LIMIT edges, so a chain of LIMIT flops is empty.
    for (int cycle = 0; cycle <= LIMIT; cycle++) begin
      shift('0, idle);
    end

    // Pattern, then zeros until the longest measurable chain has emptied
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      shift(cycle < PATTERN ? pattern[cycle] : '0, seen[cycle]);
    end

    // Length, polarity and mismatches of each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      length = -1;
      wrong  = 0;
      for (int cycle = 0; cycle < CYCLES && length < 0; cycle++) begin
        if (seen[cycle][chain] != idle[chain]) length = cycle;
      end
      if (length < 0) begin
        $display("chain %0d length none mismatches none inverted %0d", chain, idle[chain]);
      end else begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          int   source;
          logic expected;
          source   = cycle - length;
          expected = (source >= 0 && source < PATTERN) ? pattern[source][chain] : 1'b0;
          if (seen[cycle][chain] != (expected ^ idle[chain])) wrong++;
        end
        $display("chain %0d length %0d mismatches %0d inverted %0d", chain, length, wrong, idle[chain]);
      end
    end
    $display("shifts %0d", LIMIT + 1 + CYCLES);
    $finish;
  end

endmodule
