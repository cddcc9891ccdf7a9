// ============================================================================
// oolong_pie.sv : pair-force block top level
// ============================================================================

module oolong_pie
  import pie_pkg::*;
(
  input  logic                       clk,
  input  logic                       cfg_clk,
  input  logic                       rst_n,
  input  logic                       cfg_rst_n,
  input  logic [ATOM_W-1:0]          atom_in_data,
  input  logic                       atom_in_valid,
  output logic                       atom_in_ready,
  output logic [RESULT_W-1:0]        force_out_data,
  output logic                       force_out_valid,
  input  logic                       force_out_ready,
  input  logic [ATOM_W-1:0]          load_data,
  input  logic                       load_valid,
  output logic                       load_ready,
  output logic [ATOM_W-1:0]          unload_data,
  output logic                       unload_valid,
  input  logic                       unload_ready,
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [REG_ADDR_W-1:0]      reg_addr,
  input  logic [REG_DATA_W-1:0]      reg_wdata,
  output logic                       reg_ack,
  output logic [REG_DATA_W-1:0]      reg_rdata,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  localparam int COLUMNS = TILES / 2;
  localparam int BANKS   = TILES / 2;

  // Resets
  logic                              rst_n_sync;
  logic                              cfg_rst_n_sync;

  // Register file
  logic                              start;
  logic                              clear_start;
  logic                              unload_start;
  logic                              load_restart;
  logic [4:0]                        run_first;
  logic [7:0]                        run_count;
  logic                              control_valid;
  logic [REG_ADDR_W-1:0]             control_address;
  logic [REG_DATA_W-1:0]             control_data;
  logic                              run_active;
  logic                              broadcast_idle;
  logic                              clear_active;
  logic                              unload_active;
  logic [7:0]                        pass_done;
  logic [9:0]                        load_pointer;

  // Broadcast
  logic [COLUMNS-1:0]                column_valid;
  logic [COLUMNS-1:0]                column_kind;
  logic [COLUMNS-1:0][ATOM_W-1:0]    column_data;
  logic [TILES-1:0]                  broadcast_stop;
  logic                              index_push;
  logic [INDEX_W-1:0]                index_data;
  logic                              index_full;

  // Stored-atom SRAMs
  logic [BANKS-1:0]                  atom_read_enable;
  logic [7:0]                        atom_read_address;
  logic [BANKS-1:0]                  atom_sram_enable;
  logic [BANKS-1:0]                  atom_sram_write_enable;
  logic [7:0]                        atom_sram_address;
  logic [ATOM_W-1:0]                 atom_sram_write_data;
  logic [BANKS-1:0][ATOM_W-1:0]      atom_sram_read_data;

  // Partials and sums
  logic [TILES-1:0]                  partial_valid;
  logic [TILES-1:0]                  partial_kind;
  logic [TILES-1:0][PARTIAL_W-1:0]   partial_data;
  logic [TILES-1:0]                  partial_credit;
  logic [TILES-1:0]                  sum_valid;
  logic [TILES-1:0][PARTIAL_W-1:0]   sum_data;
  logic [TILES-1:0]                  sum_pop;

  // Force-sum SRAMs
  logic [BANKS-1:0]                  sum_sram_enable;
  logic [BANKS-1:0]                  sum_sram_write_enable;
  logic [BANKS-1:0][7:0]             sum_sram_address;
  logic [BANKS-1:0][ATOM_W-1:0]      sum_sram_write_data;
  logic [BANKS-1:0][ATOM_W-1:0]      sum_sram_read_data;

  // Crossbar legs
  logic [TILES-1:0]                  xbar_out_valid;
  logic [TILES-1:0][LEG_W-1:0]       xbar_out_data;
  logic [TILES-1:0]                  xbar_in_valid;
  logic [TILES-1:0][LEG_W-1:0]       xbar_in_data;
  logic [TILES-1:0]                  xbar_request;
  logic [31:0]                       near_count;

  // ==========================================================================
  // Resets
  // ==========================================================================
  pie_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  pie_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n_sync)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================
  pie_reg_port u_reg_port (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n_sync),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .run_active      (run_active),
    .clear_active    (clear_active),
    .unload_active   (unload_active),
    .broadcast_idle  (broadcast_idle),
    .pass_done       (pass_done),
    .load_pointer    (load_pointer),
    .near_count      (near_count),
    .start           (start),
    .clear_start     (clear_start),
    .unload_start    (unload_start),
    .load_restart    (load_restart),
    .run_first       (run_first),
    .run_count       (run_count),
    .control_valid   (control_valid),
    .control_address (control_address),
    .control_data    (control_data)
  );

  // ==========================================================================
  // Feeder and stored-atom memory
  // ==========================================================================
  pie_feeder u_feeder (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .atom_in_data      (atom_in_data),
    .atom_in_valid     (atom_in_valid),
    .atom_in_ready     (atom_in_ready),
    .start             (start),
    .run_first         (run_first),
    .run_count         (run_count),
    .pass_done         (pass_done),
    .run_active        (run_active),
    .broadcast_idle    (broadcast_idle),
    .control_valid     (control_valid),
    .control_address   (control_address),
    .control_data      (control_data),
    .atom_read_enable  (atom_read_enable),
    .atom_read_address (atom_read_address),
    .atom_read_data    (atom_sram_read_data),
    .index_push        (index_push),
    .index_data        (index_data),
    .index_full        (index_full),
    .broadcast_stop    (broadcast_stop),
    .column_valid      (column_valid),
    .column_kind       (column_kind),
    .column_data       (column_data)
  );

  pie_load_unit u_load_unit (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .load_data         (load_data),
    .load_valid        (load_valid),
    .load_ready        (load_ready),
    .start             (start),
    .run_active        (run_active),
    .load_restart      (load_restart),
    .load_pointer      (load_pointer),
    .read_enable       (atom_read_enable),
    .read_address      (atom_read_address),
    .sram_enable       (atom_sram_enable),
    .sram_write_enable (atom_sram_write_enable),
    .sram_address      (atom_sram_address),
    .sram_write_data   (atom_sram_write_data)
  );

  pie_sram u_atom_sram_0 (
    .clk          (clk),
    .enable       (atom_sram_enable[0]),
    .write_enable (atom_sram_write_enable[0]),
    .address      (atom_sram_address),
    .write_data   (atom_sram_write_data),
    .read_data    (atom_sram_read_data[0])
  );

  pie_sram u_atom_sram_1 (
    .clk          (clk),
    .enable       (atom_sram_enable[1]),
    .write_enable (atom_sram_write_enable[1]),
    .address      (atom_sram_address),
    .write_data   (atom_sram_write_data),
    .read_data    (atom_sram_read_data[1])
  );

  pie_sram u_atom_sram_2 (
    .clk          (clk),
    .enable       (atom_sram_enable[2]),
    .write_enable (atom_sram_write_enable[2]),
    .address      (atom_sram_address),
    .write_data   (atom_sram_write_data),
    .read_data    (atom_sram_read_data[2])
  );

  pie_sram u_atom_sram_3 (
    .clk          (clk),
    .enable       (atom_sram_enable[3]),
    .write_enable (atom_sram_write_enable[3]),
    .address      (atom_sram_address),
    .write_data   (atom_sram_write_data),
    .read_data    (atom_sram_read_data[3])
  );

  // ==========================================================================
  // Tiles: 0 to 3 north and 4 to 7 south, column c holds tiles c and c + 4
  // ==========================================================================
  pie_tile u_tile_0 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .tile_id         (3'd0),
    .broadcast_valid (column_valid[0]),
    .broadcast_kind  (column_kind[0]),
    .broadcast_data  (column_data[0]),
    .broadcast_stop  (broadcast_stop[0]),
    .partial_valid   (partial_valid[0]),
    .partial_kind    (partial_kind[0]),
    .partial_data    (partial_data[0]),
    .partial_credit  (partial_credit[0]),
    .xbar_out_valid  (xbar_out_valid[0]),
    .xbar_out_data   (xbar_out_data[0]),
    .xbar_in_valid   (xbar_in_valid[0]),
    .xbar_in_data    (xbar_in_data[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  pie_tile u_tile_1 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .tile_id         (3'd1),
    .broadcast_valid (column_valid[1]),
    .broadcast_kind  (column_kind[1]),
    .broadcast_data  (column_data[1]),
    .broadcast_stop  (broadcast_stop[1]),
    .partial_valid   (partial_valid[1]),
    .partial_kind    (partial_kind[1]),
    .partial_data    (partial_data[1]),
    .partial_credit  (partial_credit[1]),
    .xbar_out_valid  (xbar_out_valid[1]),
    .xbar_out_data   (xbar_out_data[1]),
    .xbar_in_valid   (xbar_in_valid[1]),
    .xbar_in_data    (xbar_in_data[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  pie_tile u_tile_2 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .tile_id         (3'd2),
    .broadcast_valid (column_valid[2]),
    .broadcast_kind  (column_kind[2]),
    .broadcast_data  (column_data[2]),
    .broadcast_stop  (broadcast_stop[2]),
    .partial_valid   (partial_valid[2]),
    .partial_kind    (partial_kind[2]),
    .partial_data    (partial_data[2]),
    .partial_credit  (partial_credit[2]),
    .xbar_out_valid  (xbar_out_valid[2]),
    .xbar_out_data   (xbar_out_data[2]),
    .xbar_in_valid   (xbar_in_valid[2]),
    .xbar_in_data    (xbar_in_data[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  pie_tile u_tile_3 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .tile_id         (3'd3),
    .broadcast_valid (column_valid[3]),
    .broadcast_kind  (column_kind[3]),
    .broadcast_data  (column_data[3]),
    .broadcast_stop  (broadcast_stop[3]),
    .partial_valid   (partial_valid[3]),
    .partial_kind    (partial_kind[3]),
    .partial_data    (partial_data[3]),
    .partial_credit  (partial_credit[3]),
    .xbar_out_valid  (xbar_out_valid[3]),
    .xbar_out_data   (xbar_out_data[3]),
    .xbar_in_valid   (xbar_in_valid[3]),
    .xbar_in_data    (xbar_in_data[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  pie_tile u_tile_4 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .tile_id         (3'd4),
    .broadcast_valid (column_valid[0]),
    .broadcast_kind  (column_kind[0]),
    .broadcast_data  (column_data[0]),
    .broadcast_stop  (broadcast_stop[4]),
    .partial_valid   (partial_valid[4]),
    .partial_kind    (partial_kind[4]),
    .partial_data    (partial_data[4]),
    .partial_credit  (partial_credit[4]),
    .xbar_out_valid  (xbar_out_valid[4]),
    .xbar_out_data   (xbar_out_data[4]),
    .xbar_in_valid   (xbar_in_valid[4]),
    .xbar_in_data    (xbar_in_data[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  pie_tile u_tile_5 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .tile_id         (3'd5),
    .broadcast_valid (column_valid[1]),
    .broadcast_kind  (column_kind[1]),
    .broadcast_data  (column_data[1]),
    .broadcast_stop  (broadcast_stop[5]),
    .partial_valid   (partial_valid[5]),
    .partial_kind    (partial_kind[5]),
    .partial_data    (partial_data[5]),
    .partial_credit  (partial_credit[5]),
    .xbar_out_valid  (xbar_out_valid[5]),
    .xbar_out_data   (xbar_out_data[5]),
    .xbar_in_valid   (xbar_in_valid[5]),
    .xbar_in_data    (xbar_in_data[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40])
  );

  pie_tile u_tile_6 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .tile_id         (3'd6),
    .broadcast_valid (column_valid[2]),
    .broadcast_kind  (column_kind[2]),
    .broadcast_data  (column_data[2]),
    .broadcast_stop  (broadcast_stop[6]),
    .partial_valid   (partial_valid[6]),
    .partial_kind    (partial_kind[6]),
    .partial_data    (partial_data[6]),
    .partial_credit  (partial_credit[6]),
    .xbar_out_valid  (xbar_out_valid[6]),
    .xbar_out_data   (xbar_out_data[6]),
    .xbar_in_valid   (xbar_in_valid[6]),
    .xbar_in_data    (xbar_in_data[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48])
  );

  pie_tile u_tile_7 (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .tile_id         (3'd7),
    .broadcast_valid (column_valid[3]),
    .broadcast_kind  (column_kind[3]),
    .broadcast_data  (column_data[3]),
    .broadcast_stop  (broadcast_stop[7]),
    .partial_valid   (partial_valid[7]),
    .partial_kind    (partial_kind[7]),
    .partial_data    (partial_data[7]),
    .partial_credit  (partial_credit[7]),
    .xbar_out_valid  (xbar_out_valid[7]),
    .xbar_out_data   (xbar_out_data[7]),
    .xbar_in_valid   (xbar_in_valid[7]),
    .xbar_in_data    (xbar_in_data[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[63:56]),
    .scan_out        (scan_out[63:56])
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  pie_crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .scan_en   (scan_en),
    .out_valid (xbar_out_valid),
    .out_data  (xbar_out_data),
    .in_valid  (xbar_in_valid),
    .in_data   (xbar_in_data),
    .request   (xbar_request)
  );

  pie_near_counter u_near_counter (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .start      (start),
    .request    (xbar_request),
    .near_count (near_count)
  );

  // ==========================================================================
  // Reduction and force sums
  // ==========================================================================
  pie_reduction u_reduction (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .partial_valid   (partial_valid),
    .partial_kind    (partial_kind),
    .partial_data    (partial_data),
    .partial_credit  (partial_credit),
    .index_push      (index_push),
    .index_data      (index_data),
    .index_full      (index_full),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data),
    .sum_pop         (sum_pop),
    .force_out_valid (force_out_valid),
    .force_out_data  (force_out_data),
    .force_out_ready (force_out_ready)
  );

  pie_sum_unit u_sum_unit (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .start             (start),
    .run_first         (run_first),
    .clear_start       (clear_start),
    .unload_start      (unload_start),
    .clear_active      (clear_active),
    .unload_active     (unload_active),
    .pass_done         (pass_done),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_pop           (sum_pop),
    .sram_enable       (sum_sram_enable),
    .sram_write_enable (sum_sram_write_enable),
    .sram_address      (sum_sram_address),
    .sram_write_data   (sum_sram_write_data),
    .sram_read_data    (sum_sram_read_data),
    .unload_valid      (unload_valid),
    .unload_data       (unload_data),
    .unload_ready      (unload_ready)
  );

  pie_sram u_sum_sram_0 (
    .clk          (clk),
    .enable       (sum_sram_enable[0]),
    .write_enable (sum_sram_write_enable[0]),
    .address      (sum_sram_address[0]),
    .write_data   (sum_sram_write_data[0]),
    .read_data    (sum_sram_read_data[0])
  );

  pie_sram u_sum_sram_1 (
    .clk          (clk),
    .enable       (sum_sram_enable[1]),
    .write_enable (sum_sram_write_enable[1]),
    .address      (sum_sram_address[1]),
    .write_data   (sum_sram_write_data[1]),
    .read_data    (sum_sram_read_data[1])
  );

  pie_sram u_sum_sram_2 (
    .clk          (clk),
    .enable       (sum_sram_enable[2]),
    .write_enable (sum_sram_write_enable[2]),
    .address      (sum_sram_address[2]),
    .write_data   (sum_sram_write_data[2]),
    .read_data    (sum_sram_read_data[2])
  );

  pie_sram u_sum_sram_3 (
    .clk          (clk),
    .enable       (sum_sram_enable[3]),
    .write_enable (sum_sram_write_enable[3]),
    .address      (sum_sram_address[3]),
    .write_data   (sum_sram_write_data[3]),
    .read_data    (sum_sram_read_data[3])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched in layout and drive these ports there.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule
