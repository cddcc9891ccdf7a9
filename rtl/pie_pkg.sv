// ============================================================================
// pie_pkg.sv : Oolong-PIE records, widths and parameters
// ============================================================================

package pie_pkg;

  // --------------------------------------------------------------------------
  // Build parameters
  // --------------------------------------------------------------------------
  localparam int NARROW_PIPELINES = 1;
  localparam int TILES            = 8;
  localparam int SLOTS            = 4;
  localparam int TILE_CHAINS      = 8;
  localparam int TOP_CLK_CHAINS   = 7;
  localparam int TOP_CFG_CHAINS   = 1;
  localparam int SCAN_CHAINS      = TILES * TILE_CHAINS + TOP_CLK_CHAINS + TOP_CFG_CHAINS;

  // --------------------------------------------------------------------------
  // Atom record (128 bits)
  // --------------------------------------------------------------------------
  localparam int COORD_W  = 24;
  localparam int CHARGE_W = 12;
  localparam int TYPE_W   = 6;
  localparam int INDEX_W  = 18;

  localparam int ATOM_X_LSB      = 0;
  localparam int ATOM_Y_LSB      = 24;
  localparam int ATOM_Z_LSB      = 48;
  localparam int ATOM_CHARGE_LSB = 72;
  localparam int ATOM_TYPE_LSB   = 84;
  localparam int ATOM_INDEX_LSB  = 90;
  localparam int ATOM_LAST_BIT   = 108;
  localparam int ATOM_W          = 128;

  // --------------------------------------------------------------------------
  // Force result (114 bits) and partial force (96 bits)
  // --------------------------------------------------------------------------
  localparam int FORCE_W        = 32;
  localparam int PARTIAL_W      = 3 * FORCE_W;
  localparam int RESULT_W       = PARTIAL_W + INDEX_W;
  localparam int RESULT_INDEX_LSB = 96;

  // --------------------------------------------------------------------------
  // Broadcast control words (broadcast_kind = 1)
  // --------------------------------------------------------------------------
  localparam int BCAST_CMD_MSB     = 127;
  localparam int BCAST_CMD_LSB     = 126;
  localparam logic [1:0] BCAST_CMD_LOAD  = 2'd0;
  localparam logic [1:0] BCAST_CMD_WRITE = 2'd1;
  localparam int BCAST_TILE_LSB    = 123;
  localparam int BCAST_SLOT_LSB    = 121;
  localparam int BCAST_ADDR_LSB    = 32;
  localparam int REG_ADDR_W        = 12;
  localparam int REG_DATA_W        = 32;

  // --------------------------------------------------------------------------
  // Crossbar leg word (110 bits)
  // --------------------------------------------------------------------------
  localparam int LEG_W          = 110;
  localparam int LEG_KIND_BIT   = 109;
  localparam int LEG_ROUTE_LSB  = 106;
  localparam int LEG_SLOT_LSB   = 104;
  localparam int LEG_TAG_LSB    = 98;
  localparam int LEG_TAG_W      = 6;
  localparam int LEG_DX_LSB     = 0;
  localparam int LEG_DY_LSB     = 18;
  localparam int LEG_DZ_LSB     = 36;
  localparam int LEG_QS_LSB     = 54;
  localparam int LEG_QT_LSB     = 66;
  localparam int LEG_FORCE_LSB  = 0;
  localparam logic LEG_REQUEST  = 1'b0;
  localparam logic LEG_RESPONSE = 1'b1;

  // --------------------------------------------------------------------------
  // Pair arithmetic widths
  // --------------------------------------------------------------------------
  localparam int DIFF_FULL_W   = 18;
  localparam int DIFF_NARROW_W = 12;
  localparam int NARROW_SHIFT  = 6;
  localparam int COARSE_SHIFT  = 9;
  localparam int COARSE_W      = 8;
  localparam int RADIUS_SQ_W   = 18;
  localparam int WINDOW_DEPTH  = 40;
  localparam int INPUT_FIFO_DEPTH = 12;

endpackage
