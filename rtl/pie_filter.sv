// ============================================================================
// pie_filter.sv : broadcast word decode and four-pair filter
// ============================================================================

module pie_filter
  import pie_pkg::*;
#(
  parameter  int FAR_READS   = 1,
  parameter  int NEAR_DEPTH  = 16,
  parameter  int FAR_DEPTH   = 16,
  localparam int FACE_W      = COORD_W + 2,
  localparam int OUTSIDE_W   = COORD_W + 1,
  localparam int NEAR_W      = 2 + LEG_TAG_W + 2 * CHARGE_W + 3 * DIFF_FULL_W,
  localparam int FAR_W       = 2 + LEG_TAG_W + 2 * CHARGE_W + 3 * DIFF_NARROW_W
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [2:0]                           tile_id,

  // Input FIFO head
  input  logic                                 head_valid,
  input  logic                                 head_kind,
  input  logic [127:0]                         head_data,
  output logic                                 pop,

  // Control words
  output logic                                 load_valid,
  output logic [1:0]                           load_slot,
  output logic [ATOM_LAST_BIT-1:0]             load_record,
  output logic                                 write_valid,
  output logic [REG_ADDR_W-1:0]                write_addr,
  output logic [REG_DATA_W-1:0]                write_data,

  // Tile registers and stored slots
  input  logic [RADIUS_SQ_W-1:0]               cutoff_sq,
  input  logic [RADIUS_SQ_W-1:0]               near_sq,
  input  logic [2:0][COORD_W-1:0]              box_lo,
  input  logic [2:0][COORD_W-1:0]              box_hi,
  input  logic [SLOTS-1:0][2:0][COORD_W-1:0]   slot_position,
  input  logic [SLOTS-1:0][CHARGE_W-1:0]       slot_charge,
  input  logic [SLOTS-1:0]                     slot_padding,
  input  logic [SLOTS-1:0][INDEX_W-1:0]        slot_index,
  input  logic [SLOTS-1:0][2:0][FACE_W-1:0]    slot_face_low,
  input  logic [SLOTS-1:0][2:0][FACE_W-1:0]    slot_face_high,

  // Pair queues
  output logic [SLOTS-1:0]                     near_push,
  output logic [SLOTS-1:0][NEAR_W-1:0]         near_pair,
  output logic [SLOTS-1:0]                     far_push,
  output logic [SLOTS-1:0][FAR_W-1:0]          far_pair,
  input  logic                                 near_pop,
  input  logic [1:0]                           far_pops,

  // Window
  output logic                                 alloc_valid,
  output logic [LEG_TAG_W-1:0]                 alloc_tag,
  output logic [2:0]                           alloc_far_count,
  output logic [2:0]                           alloc_near_count,
  output logic                                 alloc_bank,
  output logic                                 alloc_last,
  input  logic                                 retire,
  input  logic                                 bank_sent,
  input  logic                                 bank_sent_bank
);

  localparam int QUEUE_COUNT_W  = 6;
  localparam int WINDOW_COUNT_W = 6;

  // --------------------------------------------------------------------------
  // Word decode
  // --------------------------------------------------------------------------
  logic [1:0] command;
  logic       atom_allowed;
  logic       take_atom;
  logic       take_control;

  logic [QUEUE_COUNT_W-1:0]  near_free;
  logic [QUEUE_COUNT_W-1:0]  far_free;
  logic [WINDOW_COUNT_W-1:0] window_free;
  logic                      first_of_pass;
  logic                      parity;
  logic [1:0]                bank_busy;

  assign command      = head_data[BCAST_CMD_MSB:BCAST_CMD_LSB];
  assign atom_allowed = near_free >= QUEUE_COUNT_W'(SLOTS)
                     && far_free >= QUEUE_COUNT_W'(SLOTS)
                     && window_free != '0
                     && !(first_of_pass && bank_busy[parity]);
  assign take_control = head_valid && head_kind;
  assign take_atom    = head_valid && !head_kind && atom_allowed;
  assign pop          = take_control || take_atom;

  assign load_valid  = take_control && command == BCAST_CMD_LOAD
                    && head_data[BCAST_TILE_LSB +: 3] == tile_id;
  assign load_slot   = head_data[BCAST_SLOT_LSB +: 2];
  assign load_record = head_data[ATOM_LAST_BIT-1:0];
  assign write_valid = take_control && command == BCAST_CMD_WRITE;
  assign write_addr  = head_data[BCAST_ADDR_LSB +: REG_ADDR_W];
  assign write_data  = head_data[REG_DATA_W-1:0];

  // --------------------------------------------------------------------------
  // Pass parity and sum banks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_of_pass <= 1'b1;
      parity        <= 1'b0;
      bank_busy     <= '0;
    end else begin
      if (take_atom) begin
        first_of_pass <= head_data[ATOM_LAST_BIT];
        parity        <= parity ^ head_data[ATOM_LAST_BIT];
      end
      for (int b = 0; b < 2; b++) begin
        if (take_atom && first_of_pass && parity == 1'(b)) begin
          bank_busy[b] <= 1'b1;
        end else if (bank_sent && bank_sent_bank == 1'(b)) begin
          bank_busy[b] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 registers: streamed atom and its box region
  // --------------------------------------------------------------------------
  // The region flags are held once for each pair test and once for the
  // outside distances, because a single copy would drive over a hundred
  // selects ahead of the face distance sums.
  logic [2:0][COORD_W-1:0] head_position;
  logic [2:0]              head_below;
  logic [2:0]              head_above;

  for (genvar a = 0; a < 3; a++) begin : g_region
    assign head_position[a] = head_data[ATOM_X_LSB + a * COORD_W +: COORD_W];
    assign head_below[a]    = head_position[a] < box_lo[a];
    assign head_above[a]    = head_position[a] >= box_hi[a];
  end

  logic                    clk_s1;
  logic                    valid_s1;
  logic [2:0][COORD_W-1:0] position_s1;
  logic [CHARGE_W-1:0]     charge_s1;
  logic                    padding_s1;
  logic [INDEX_W-1:0]      index_s1;
  logic                    last_s1;
  logic                    bank_s1;
  logic [SLOTS:0][2:0]     below_s1;
  logic [SLOTS:0][2:0]     above_s1;

  pie_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (take_atom),
    .test_enable (scan_en),
    .gated_clk   (clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    position_s1 <= head_position;
    charge_s1   <= head_data[ATOM_CHARGE_LSB +: CHARGE_W];
    padding_s1  <= head_data[ATOM_TYPE_LSB +: TYPE_W] == '0;
    index_s1    <= head_data[ATOM_INDEX_LSB +: INDEX_W];
    last_s1     <= head_data[ATOM_LAST_BIT];
    bank_s1     <= parity;
    below_s1    <= {(SLOTS + 1){head_below}};
    above_s1    <= {(SLOTS + 1){head_above & ~head_below}};
  end

  // --------------------------------------------------------------------------
  // Stage 1: outside distances of the streamed atom
  // --------------------------------------------------------------------------
  logic [2:0][OUTSIDE_W-1:0] outside;

  for (genvar a = 0; a < 3; a++) begin : g_outside
    always_comb begin
      if (below_s1[SLOTS][a])      outside[a] = OUTSIDE_W'(box_lo[a]) - OUTSIDE_W'(position_s1[a]);
      else if (above_s1[SLOTS][a]) outside[a] = OUTSIDE_W'(position_s1[a]) - OUTSIDE_W'(box_hi[a]) + 1'b1;
      else                         outside[a] = '0;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2 and 3 registers
  // --------------------------------------------------------------------------
  logic                      clk_s2;
  logic                      clk_s3;
  logic                      valid_s2;
  logic                      valid_s3;
  logic [2:0][OUTSIDE_W-1:0] outside_s2;
  logic [CHARGE_W-1:0]       charge_s2;
  logic [CHARGE_W-1:0]       charge_s3;
  logic                      last_s2;
  logic                      last_s3;
  logic                      bank_s2;
  logic                      bank_s3;

  pie_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (valid_s1),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  pie_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (valid_s2),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= take_atom;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk_s2) begin
    outside_s2 <= outside;
    charge_s2  <= charge_s1;
    last_s2    <= last_s1;
    bank_s2    <= bank_s1;
  end

  always_ff @(posedge clk_s3) begin
    charge_s3 <= charge_s2;
    last_s3   <= last_s2;
    bank_s3   <= bank_s2;
  end

  // --------------------------------------------------------------------------
  // Pair tests
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]                        kept;
  logic [SLOTS-1:0]                        near;
  logic [SLOTS-1:0]                        far;
  logic [SLOTS-1:0][2:0][DIFF_FULL_W-1:0]  difference;
  logic [SLOTS-1:0][CHARGE_W-1:0]          slot_charge_s3;

  for (genvar s = 0; s < SLOTS; s++) begin : g_pair
    pie_pair_test u_pair_test (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .clk_s2         (clk_s2),
      .clk_s3         (clk_s3),
      .valid_s1       (valid_s1),
      .valid_s2       (valid_s2),
      .atom_position  (position_s1),
      .atom_padding   (padding_s1),
      .atom_index     (index_s1),
      .atom_below     (below_s1[s]),
      .atom_above     (above_s1[s]),
      .slot_position  (slot_position[s]),
      .slot_padding   (slot_padding[s]),
      .slot_index     (slot_index[s]),
      .slot_charge    (slot_charge[s]),
      .slot_face_low  (slot_face_low[s]),
      .slot_face_high (slot_face_high[s]),
      .atom_outside   (outside_s2),
      .cutoff_sq      (cutoff_sq),
      .near_sq        (near_sq),
      .kept           (kept[s]),
      .near           (near[s]),
      .difference     (difference[s]),
      .charge         (slot_charge_s3[s])
    );

    assign far[s] = kept[s] && !near[s];
  end

  // --------------------------------------------------------------------------
  // Stage 3: queue words and window entry
  // --------------------------------------------------------------------------
  logic [LEG_TAG_W-1:0] tag;
  logic [2:0]           near_count;
  logic [2:0]           far_count;

  always_comb begin
    near_count = '0;
    far_count  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      near_count = near_count + 3'(near[s]);
      far_count  = far_count + 3'(far[s]);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_word
    logic [2:0][DIFF_NARROW_W-1:0] narrow;

    for (genvar a = 0; a < 3; a++) begin : g_axis
      assign narrow[a] = difference[s][a][DIFF_FULL_W-1:NARROW_SHIFT];
    end

    assign near_push[s] = valid_s3 && near[s];
    assign near_pair[s] = {2'(s), tag, slot_charge_s3[s], charge_s3, difference[s]};
    assign far_push[s]  = valid_s3 && far[s];
    assign far_pair[s]  = {2'(s), tag, slot_charge_s3[s], charge_s3, narrow};
  end

  assign alloc_valid      = valid_s3;
  assign alloc_tag        = tag;
  assign alloc_far_count  = far_count;
  assign alloc_near_count = near_count;
  assign alloc_bank       = bank_s3;
  assign alloc_last       = last_s3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (valid_s3) begin
      tag <= (tag == LEG_TAG_W'(WINDOW_DEPTH - 1)) ? '0 : tag + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Free entries net of atoms in flight
  // --------------------------------------------------------------------------
  // Each atom reserves four entries in both queues and one window entry when
  // it is taken. Stage 3 hands back the queue entries that its pairs left
  // unused.
  logic [QUEUE_COUNT_W-1:0] reserve;
  logic [QUEUE_COUNT_W-1:0] near_release;
  logic [QUEUE_COUNT_W-1:0] far_release;

  assign reserve      = take_atom ? QUEUE_COUNT_W'(SLOTS) : '0;
  assign near_release = valid_s3 ? QUEUE_COUNT_W'(SLOTS) - QUEUE_COUNT_W'(near_count) : '0;
  assign far_release  = valid_s3 ? QUEUE_COUNT_W'(SLOTS) - QUEUE_COUNT_W'(far_count) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_free   <= QUEUE_COUNT_W'(NEAR_DEPTH);
      far_free    <= QUEUE_COUNT_W'(FAR_DEPTH);
      window_free <= WINDOW_COUNT_W'(WINDOW_DEPTH);
    end else begin
      near_free   <= near_free - reserve + near_release + QUEUE_COUNT_W'(near_pop);
      far_free    <= far_free - reserve + far_release + QUEUE_COUNT_W'(far_pops);
      window_free <= window_free - WINDOW_COUNT_W'(take_atom) + WINDOW_COUNT_W'(retire);
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  near_free_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    near_free <= QUEUE_COUNT_W'(NEAR_DEPTH));

  far_free_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    far_free <= QUEUE_COUNT_W'(FAR_DEPTH));

  window_free_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    window_free <= WINDOW_COUNT_W'(WINDOW_DEPTH));

  far_pops_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    far_pops <= 2'(FAR_READS));

  bank_sent_was_busy: assert property (@(posedge clk) disable iff (!rst_n)
    bank_sent |-> bank_busy[bank_sent_bank]);

endmodule
