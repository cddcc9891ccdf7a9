// ============================================================================
// pie_sum_unit.sv : force-sum update, clear and unload
// ============================================================================

module pie_sum_unit
  import pie_pkg::*;
#(
  localparam int BANKS = TILES / 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Commands
  input  logic                            start,
  input  logic [4:0]                      run_first,
  input  logic                            clear_start,
  input  logic                            unload_start,
  output logic                            clear_active,
  output logic                            unload_active,
  output logic [7:0]                      pass_done,

  // Stored-atom sums from the reduction
  input  logic [TILES-1:0]                sum_valid,
  input  logic [TILES-1:0][PARTIAL_W-1:0] sum_data,
  output logic [TILES-1:0]                sum_pop,

  // Force-sum SRAMs
  output logic [BANKS-1:0]                sram_enable,
  output logic [BANKS-1:0]                sram_write_enable,
  output logic [BANKS-1:0][7:0]           sram_address,
  output logic [BANKS-1:0][ATOM_W-1:0]    sram_write_data,
  input  logic [BANKS-1:0][ATOM_W-1:0]    sram_read_data,

  // North unload port
  output logic                            unload_valid,
  output logic [ATOM_W-1:0]               unload_data,
  input  logic                            unload_ready
);

  logic                         read_phase;
  logic [4:0]                   block [TILES];
  logic [1:0]                   slot [TILES];
  logic [1:0]                   ahead [TILES];
  logic [1:0]                   ahead_plus [TILES];
  logic [TILES-1:0]             pass_written;
  logic                         pass_complete;

  logic [7:0]                   clear_address;

  logic                         unload_read;
  logic                         unload_reads_done;
  logic [9:0]                   unload_read_index;
  logic [9:0]                   unload_take_index;
  logic                         unload_taken_all;
  logic [2:0]                   unload_pending;
  logic [2:0]                   unload_landed;
  logic                         unload_take;
  logic                         unload_transfer;
  logic                         unload_valid_1;
  logic                         unload_valid_2;
  logic [BANKS-1:0][ATOM_W-1:0] read_word;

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
  // Read and write phases
  // --------------------------------------------------------------------------
  // A bank reads in read-phase cycles and writes in the others, so an update
  // takes two macro cycles and a read never meets a write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 1'b1;
    end else begin
      read_phase <= !read_phase;
    end
  end

  // --------------------------------------------------------------------------
  // Block and slot of the next sum of each tile
  // --------------------------------------------------------------------------
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (start) begin
        block[t] <= run_first;
        slot[t]  <= '0;
      end else if (sum_pop[t]) begin
        slot[t] <= slot[t] + 1'b1;
        if (slot[t] == 2'd3) block[t] <= block[t] + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Update pipeline, one for each bank
  // --------------------------------------------------------------------------
  for (genvar m = 0; m < BANKS; m++) begin : g_bank
    localparam int FIRST  = m;
    localparam int SECOND = m + BANKS;

    logic                 take_first;
    logic                 take_second;
    logic                 update_read;
    logic                 update_write;
    logic [7:0]           read_address;
    logic                 unload_here;
    logic                 read_done;

    logic                 fetch_valid;
    logic [9:0]           fetch_tag;
    logic [PARTIAL_W-1:0] addend;
    logic                 add;
    logic                 write_valid;
    logic [9:0]           write_tag;

    // Stage 1: pop a sum and read its word
    assign take_first   = read_phase && sum_valid[FIRST];
    assign take_second  = read_phase && !sum_valid[FIRST] && sum_valid[SECOND];
    assign update_read  = take_first || take_second;
    assign read_address = take_first ? {block[FIRST], slot[FIRST], 1'b0}
                                     : {block[SECOND], slot[SECOND], 1'b1};

    assign sum_pop[FIRST]  = take_first;
    assign sum_pop[SECOND] = take_second;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fetch_valid <= 1'b0;
        write_valid <= 1'b0;
      end else if (read_phase) begin
        fetch_valid <= update_read;
        write_valid <= fetch_valid;
      end
    end

    // The tag holds the word address, the second tile of the bank and the
    // last slot of a pass.
    pie_gated_register #(
      .WIDTH (10 + PARTIAL_W)
    ) u_fetch (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (update_read),
      .data_in  ({read_address, take_second,
                  take_first ? slot[FIRST] == 2'd3 : slot[SECOND] == 2'd3,
                  take_first ? sum_data[FIRST] : sum_data[SECOND]}),
      .data_out ({fetch_tag, addend})
    );

    // Stage 2: macro output register. Stage 3: the sum replaces the word in
    // the same register, which then drives the write. A read lands at the end
    // of a write-phase cycle and a sum at the end of a read-phase cycle, so
    // the two never meet.
    always_ff @(posedge clk) begin
      read_done <= sram_enable[m] && !sram_write_enable[m];
    end

    assign add = read_phase && fetch_valid;

    pie_gated_register #(
      .WIDTH (ATOM_W)
    ) u_word (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (read_done || add),
      .data_in  (add ? {{(ATOM_W - PARTIAL_W){1'b0}}, add_force(read_word[m][PARTIAL_W-1:0], addend)}
                     : sram_read_data[m]),
      .data_out (read_word[m])
    );

    pie_gated_register #(
      .WIDTH (10)
    ) u_write_tag (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (add),
      .data_in  (fetch_tag),
      .data_out (write_tag)
    );

    assign update_write = !read_phase && write_valid;

    assign pass_written[FIRST]  = update_write && !write_tag[1] && write_tag[0];
    assign pass_written[SECOND] = update_write && write_tag[1] && write_tag[0];

    // Macro port
    assign unload_here = unload_read && unload_read_index[1:0] == 2'(m);

    assign sram_enable[m]       = clear_active || unload_here || update_read || update_write;
    assign sram_write_enable[m] = clear_active || update_write;
    assign sram_write_data[m]   = {{(ATOM_W - PARTIAL_W){1'b0}}, clear_active ? '0 : read_word[m][PARTIAL_W-1:0]};

    always_comb begin
      if (clear_active) begin
        sram_address[m] = clear_address;
      end else if (unload_active) begin
        sram_address[m] = unload_read_index[9:2];
      end else if (update_write) begin
        sram_address[m] = write_tag[9:2];
      end else begin
        sram_address[m] = read_address;
      end
    end

    one_access : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({clear_active, unload_here, update_read, update_write}));
  end

  // --------------------------------------------------------------------------
  // Passes written
  // --------------------------------------------------------------------------
  // Tiles may be a pass apart, so each counts the passes it has written
  // ahead of the slowest, and a pass is done once all eight have written it.
  always_comb begin
    pass_complete = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      ahead_plus[t] = ahead[t] + 2'(pass_written[t]);
      if (ahead_plus[t] == 2'd0) pass_complete = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      pass_done <= '0;
      for (int t = 0; t < TILES; t++) ahead[t] <= '0;
    end else begin
      pass_done <= pass_done + 8'(pass_complete);
      for (int t = 0; t < TILES; t++) ahead[t] <= ahead_plus[t] - 2'(pass_complete);
    end
  end

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
    end else if (clear_address == 8'hFF) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_address <= '0;
    end else if (clear_active) begin
      clear_address <= clear_address + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Unload
  // --------------------------------------------------------------------------
  // Word i is read from bank i mod 4 into that bank's read register, which
  // holds it until the port register takes it. At most four words are read
  // and not yet taken, so a read never lands on a word still waiting.
  assign unload_read     = unload_active && !unload_reads_done && unload_pending != 3'd4;
  assign unload_take     = (unload_landed != 3'd0 || unload_valid_2) && (!unload_valid || unload_ready);
  assign unload_transfer = unload_valid && unload_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_active     <= 1'b0;
      unload_reads_done <= 1'b0;
      unload_taken_all  <= 1'b0;
      unload_pending    <= '0;
      unload_landed     <= '0;
      unload_valid_1    <= 1'b0;
      unload_valid_2    <= 1'b0;
      unload_valid      <= 1'b0;
    end else begin
      if (unload_start) begin
        unload_active <= 1'b1;
      end else if (unload_transfer && unload_taken_all) begin
        unload_active <= 1'b0;
      end

      if (unload_start) begin
        unload_reads_done <= 1'b0;
        unload_taken_all  <= 1'b0;
      end else begin
        if (unload_read && unload_read_index == 10'h3FF) unload_reads_done <= 1'b1;
        if (unload_take && unload_take_index == 10'h3FF) unload_taken_all <= 1'b1;
      end

      unload_pending <= unload_pending + 3'(unload_read) - 3'(unload_take);
      unload_landed  <= unload_landed + 3'(unload_valid_2) - 3'(unload_take);
      unload_valid_1 <= unload_read;
      unload_valid_2 <= unload_valid_1;
      unload_valid   <= unload_take || (unload_valid && !unload_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (unload_start) begin
      unload_read_index <= '0;
      unload_take_index <= '0;
    end else begin
      if (unload_read) unload_read_index <= unload_read_index + 1'b1;
      if (unload_take) unload_take_index <= unload_take_index + 1'b1;
    end
  end

  pie_gated_register #(
    .WIDTH (ATOM_W)
  ) u_north (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (unload_take),
    .data_in  (read_word[unload_take_index[1:0]]),
    .data_out (unload_data)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  one_mode : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({clear_active, unload_active}));

  for (genvar t = 0; t < TILES; t++) begin : g_check
    lead_in_range : assert property (@(posedge clk) disable iff (!rst_n)
      pass_written[t] |-> ahead[t] != 2'd3);
  end

endmodule
