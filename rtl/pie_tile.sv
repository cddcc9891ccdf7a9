// ============================================================================
// pie_tile.sv : pair-force tile with four stored atoms
// ============================================================================

module pie_tile
  import pie_pkg::*;
#(
  parameter int NARROW_COUNT = NARROW_PIPELINES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [2:0]           tile_id,
  input  logic                 broadcast_valid,
  input  logic                 broadcast_kind,
  input  logic [127:0]         broadcast_data,
  output logic                 broadcast_stop,
  output logic                 partial_valid,
  output logic                 partial_kind,
  output logic [95:0]          partial_data,
  input  logic                 partial_credit,
  output logic                 xbar_out_valid,
  output logic [109:0]         xbar_out_data,
  input  logic                 xbar_in_valid,
  input  logic [109:0]         xbar_in_data,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int FACE_W     = COORD_W + 2;
  localparam int NEAR_W     = 2 + LEG_TAG_W + 2 * CHARGE_W + 3 * DIFF_FULL_W;
  localparam int FAR_W      = 2 + LEG_TAG_W + 2 * CHARGE_W + 3 * DIFF_NARROW_W;

  // Each atom reserves four entries of both pair queues from the cycle it is
  // taken until stage 3, so three atoms in the filter hold twelve. Queues of
  // 32 pairs (four banks of eight rows) leave room for bursts beyond that.
  localparam int NEAR_ROW_W = 3;
  localparam int FAR_ROW_W  = 3;

  // --------------------------------------------------------------------------
  // Scan chains are stitched in layout
  // --------------------------------------------------------------------------
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Tile number
  // --------------------------------------------------------------------------
  logic [2:0] tile_number;

  always_ff @(posedge clk) begin
    tile_number <= tile_id;
  end

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------
  logic         head_valid;
  logic         head_kind;
  logic [127:0] head_data;
  logic         head_pop;

  pie_input_fifo u_input_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .broadcast_valid (broadcast_valid),
    .broadcast_kind  (broadcast_kind),
    .broadcast_data  (broadcast_data),
    .broadcast_stop  (broadcast_stop),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_data       (head_data),
    .pop             (head_pop)
  );

  // --------------------------------------------------------------------------
  // Registers and stored slots
  // --------------------------------------------------------------------------
  logic                               load_valid;
  logic [1:0]                         load_slot;
  logic [ATOM_LAST_BIT-1:0]           load_record;
  logic                               write_valid;
  logic [REG_ADDR_W-1:0]              write_addr;
  logic [REG_DATA_W-1:0]              write_data;
  logic [RADIUS_SQ_W-1:0]             cutoff_sq;
  logic [RADIUS_SQ_W-1:0]             near_sq;
  logic [4:0]                         near_shift;
  logic [4:0]                         narrow_shift;
  logic [2:0][COORD_W-1:0]            box_lo;
  logic [2:0][COORD_W-1:0]            box_hi;
  logic                               table_write;
  logic [REG_ADDR_W-1:0]              table_addr;
  logic [REG_DATA_W-1:0]              table_data;
  logic [SLOTS-1:0][2:0][COORD_W-1:0] slot_position;
  logic [SLOTS-1:0][CHARGE_W-1:0]     slot_charge;
  logic [SLOTS-1:0]                   slot_padding;
  logic [SLOTS-1:0][INDEX_W-1:0]      slot_index;
  logic [SLOTS-1:0][2:0][FACE_W-1:0]  slot_face_low;
  logic [SLOTS-1:0][2:0][FACE_W-1:0]  slot_face_high;

  pie_tile_registers u_registers (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .cutoff_sq    (cutoff_sq),
    .near_sq      (near_sq),
    .near_shift   (near_shift),
    .narrow_shift (narrow_shift),
    .box_lo       (box_lo),
    .box_hi       (box_hi),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_data   (table_data)
  );

  pie_slots u_slots (
    .clk            (clk),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_record    (load_record),
    .box_lo         (box_lo),
    .box_hi         (box_hi),
    .slot_position  (slot_position),
    .slot_charge    (slot_charge),
    .slot_padding   (slot_padding),
    .slot_index     (slot_index),
    .slot_face_low  (slot_face_low),
    .slot_face_high (slot_face_high)
  );

  // --------------------------------------------------------------------------
  // Filter
  // --------------------------------------------------------------------------
  logic [SLOTS-1:0]             near_push;
  logic [SLOTS-1:0][NEAR_W-1:0] near_push_pair;
  logic [SLOTS-1:0]             far_push;
  logic [SLOTS-1:0][FAR_W-1:0]  far_push_pair;
  logic                         near_pop;
  logic [NARROW_COUNT-1:0]      far_pop;
  logic [1:0]                   far_pop_count;
  logic                         alloc_valid;
  logic [LEG_TAG_W-1:0]         alloc_tag;
  logic [2:0]                   alloc_far_count;
  logic [2:0]                   alloc_near_count;
  logic                         alloc_bank;
  logic                         alloc_last;
  logic                         retire;
  logic                         bank_sent;
  logic                         bank_sent_bank;

  pie_filter #(
    .FAR_READS  (NARROW_COUNT),
    .NEAR_DEPTH (4 << NEAR_ROW_W),
    .FAR_DEPTH  (4 << FAR_ROW_W)
  ) u_filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tile_id          (tile_number),
    .head_valid       (head_valid),
    .head_kind        (head_kind),
    .head_data        (head_data),
    .pop              (head_pop),
    .load_valid       (load_valid),
    .load_slot        (load_slot),
    .load_record      (load_record),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .cutoff_sq        (cutoff_sq),
    .near_sq          (near_sq),
    .box_lo           (box_lo),
    .box_hi           (box_hi),
    .slot_position    (slot_position),
    .slot_charge      (slot_charge),
    .slot_padding     (slot_padding),
    .slot_index       (slot_index),
    .slot_face_low    (slot_face_low),
    .slot_face_high   (slot_face_high),
    .near_push        (near_push),
    .near_pair        (near_push_pair),
    .far_push         (far_push),
    .far_pair         (far_push_pair),
    .near_pop         (near_pop),
    .far_pops         (far_pop_count),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_far_count  (alloc_far_count),
    .alloc_near_count (alloc_near_count),
    .alloc_bank       (alloc_bank),
    .alloc_last       (alloc_last),
    .retire           (retire),
    .bank_sent        (bank_sent),
    .bank_sent_bank   (bank_sent_bank)
  );

  // --------------------------------------------------------------------------
  // Pair queues
  // --------------------------------------------------------------------------
  logic                               near_head_valid;
  logic [NEAR_W-1:0]                  near_head_pair;
  logic [NARROW_COUNT-1:0]            far_head_valid;
  logic [NARROW_COUNT-1:0][FAR_W-1:0] far_head_pair;

  pie_pair_queue #(
    .WIDTH (NEAR_W),
    .READS (1),
    .ROW_W (NEAR_ROW_W)
  ) u_near_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (near_push),
    .push_data  (near_push_pair),
    .pop        (near_pop),
    .head_valid (near_head_valid),
    .head_data  (near_head_pair)
  );

  pie_pair_queue #(
    .WIDTH (FAR_W),
    .READS (NARROW_COUNT),
    .ROW_W (FAR_ROW_W)
  ) u_far_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (far_push),
    .push_data  (far_push_pair),
    .pop        (far_pop),
    .head_valid (far_head_valid),
    .head_data  (far_head_pair)
  );

  // --------------------------------------------------------------------------
  // Narrow pipelines
  // --------------------------------------------------------------------------
  logic [NARROW_COUNT-1:0]                issue_valid;
  logic [NARROW_COUNT-1:0][FAR_W-1:0]     issue_pair;
  logic [NARROW_COUNT-1:0]                far_result_valid;
  logic [NARROW_COUNT-1:0][1:0]           far_result_slot;
  logic [NARROW_COUNT-1:0][LEG_TAG_W-1:0] far_result_tag;
  logic [NARROW_COUNT-1:0][PARTIAL_W-1:0] far_result_force;

  pie_far_issue #(
    .LANES (NARROW_COUNT)
  ) u_far_issue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (far_head_valid),
    .head_data   (far_head_pair),
    .pop         (far_pop),
    .pop_count   (far_pop_count),
    .issue_valid (issue_valid),
    .issue_pair  (issue_pair)
  );

  for (genvar k = 0; k < NARROW_COUNT; k++) begin : g_narrow
    logic [FAR_W-1:0] pair;

    assign pair = issue_pair[k];

    pie_pair_narrow u_pipeline (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .table_write (table_write),
      .table_addr  (table_addr),
      .table_data  (table_data),
      .shift       (narrow_shift),
      .in_valid    (issue_valid[k]),
      .in_ex       (pair[0 * DIFF_NARROW_W +: DIFF_NARROW_W]),
      .in_ey       (pair[1 * DIFF_NARROW_W +: DIFF_NARROW_W]),
      .in_ez       (pair[2 * DIFF_NARROW_W +: DIFF_NARROW_W]),
      .in_qs       (pair[3 * DIFF_NARROW_W +: CHARGE_W]),
      .in_qt       (pair[3 * DIFF_NARROW_W + CHARGE_W +: CHARGE_W]),
      .in_slot     (pair[FAR_W-1 -: 2]),
      .in_tag      (pair[FAR_W-3 -: LEG_TAG_W]),
      .out_valid   (far_result_valid[k]),
      .out_fx      (far_result_force[k][0 * FORCE_W +: FORCE_W]),
      .out_fy      (far_result_force[k][1 * FORCE_W +: FORCE_W]),
      .out_fz      (far_result_force[k][2 * FORCE_W +: FORCE_W]),
      .out_slot    (far_result_slot[k]),
      .out_tag     (far_result_tag[k])
    );
  end

  // --------------------------------------------------------------------------
  // Full pipeline and crossbar legs
  // --------------------------------------------------------------------------
  logic                        full_in_valid;
  logic [2:0][DIFF_FULL_W-1:0] full_in_difference;
  logic [CHARGE_W-1:0]         full_in_qs;
  logic [CHARGE_W-1:0]         full_in_qt;
  logic [2:0]                  full_in_route;
  logic [1:0]                  full_in_slot;
  logic [LEG_TAG_W-1:0]        full_in_tag;
  logic                        full_out_valid;
  logic [PARTIAL_W-1:0]        full_out_force;
  logic [2:0]                  full_out_route;
  logic [1:0]                  full_out_slot;
  logic [LEG_TAG_W-1:0]        full_out_tag;
  logic                        near_result_valid;
  logic [1:0]                  near_result_slot;
  logic [LEG_TAG_W-1:0]        near_result_tag;
  logic [PARTIAL_W-1:0]        near_result_force;

  pie_pair_full u_full_pipeline (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_data  (table_data),
    .shift       (near_shift),
    .in_valid    (full_in_valid),
    .in_dx       (full_in_difference[0]),
    .in_dy       (full_in_difference[1]),
    .in_dz       (full_in_difference[2]),
    .in_qs       (full_in_qs),
    .in_qt       (full_in_qt),
    .in_route    (full_in_route),
    .in_slot     (full_in_slot),
    .in_tag      (full_in_tag),
    .out_valid   (full_out_valid),
    .out_fx      (full_out_force[0 * FORCE_W +: FORCE_W]),
    .out_fy      (full_out_force[1 * FORCE_W +: FORCE_W]),
    .out_fz      (full_out_force[2 * FORCE_W +: FORCE_W]),
    .out_route   (full_out_route),
    .out_slot    (full_out_slot),
    .out_tag     (full_out_tag)
  );

  pie_leg_port u_leg_port (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .tile_id            (tile_number),
    .near_valid         (near_head_valid),
    .near_pair          (near_head_pair),
    .near_pop           (near_pop),
    .full_in_valid      (full_in_valid),
    .full_in_difference (full_in_difference),
    .full_in_qs         (full_in_qs),
    .full_in_qt         (full_in_qt),
    .full_in_route      (full_in_route),
    .full_in_slot       (full_in_slot),
    .full_in_tag        (full_in_tag),
    .full_out_valid     (full_out_valid),
    .full_out_force     (full_out_force),
    .full_out_route     (full_out_route),
    .full_out_slot      (full_out_slot),
    .full_out_tag       (full_out_tag),
    .result_valid       (near_result_valid),
    .result_slot        (near_result_slot),
    .result_tag         (near_result_tag),
    .result_force       (near_result_force),
    .xbar_out_valid     (xbar_out_valid),
    .xbar_out_data      (xbar_out_data),
    .xbar_in_valid      (xbar_in_valid),
    .xbar_in_data       (xbar_in_data)
  );

  // --------------------------------------------------------------------------
  // Accumulation window and partial port
  // --------------------------------------------------------------------------
  pie_window #(
    .FAR_LANES (NARROW_COUNT)
  ) u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_far_count  (alloc_far_count),
    .alloc_near_count (alloc_near_count),
    .alloc_bank       (alloc_bank),
    .alloc_last       (alloc_last),
    .far_valid        (far_result_valid),
    .far_slot         (far_result_slot),
    .far_tag          (far_result_tag),
    .far_force        (far_result_force),
    .near_valid       (near_result_valid),
    .near_slot        (near_result_slot),
    .near_tag         (near_result_tag),
    .near_force       (near_result_force),
    .partial_valid    (partial_valid),
    .partial_kind     (partial_kind),
    .partial_data     (partial_data),
    .partial_credit   (partial_credit),
    .retire           (retire),
    .bank_sent        (bank_sent),
    .bank_sent_bank   (bank_sent_bank)
  );

endmodule
