// ============================================================================
// pie_reg_port.sv : register port crossing and register file
// ============================================================================

module pie_reg_port
  import pie_pkg::*;
(
  // Front end on cfg_clk
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // Register file on clk
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  run_active,
  input  logic                  clear_active,
  input  logic                  unload_active,
  input  logic                  broadcast_idle,
  input  logic [7:0]            pass_done,
  input  logic [9:0]            load_pointer,
  input  logic [31:0]           near_count,
  output logic                  start,
  output logic                  clear_start,
  output logic                  unload_start,
  output logic                  load_restart,
  output logic [4:0]            run_first,
  output logic [7:0]            run_count,
  output logic                  control_valid,
  output logic [REG_ADDR_W-1:0] control_address,
  output logic [REG_DATA_W-1:0] control_data
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [REG_ADDR_W-1:0] ADDRESS_ID           = 12'h000;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_CONTROL      = 12'h001;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_STATUS       = 12'h002;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_RUN          = 12'h003;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_CUTOFF_SQ    = 12'h004;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_NEAR_SQ      = 12'h005;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_NEAR_SHIFT   = 12'h006;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_NARROW_SHIFT = 12'h007;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_BOX_LO       = 12'h008;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_BOX_HI       = 12'h00C;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_PASS_DONE    = 12'h010;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_LOAD_PTR     = 12'h011;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_NEAR_COUNT   = 12'h012;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_NARROW       = 12'h100;
  localparam logic [REG_ADDR_W-1:0] ADDRESS_NEAR         = 12'h200;
  localparam logic [REG_DATA_W-1:0] ID_VALUE             = 32'h5049_4502;

  logic                  request;
  logic                  performed;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  logic                  acknowledge_rise;
  logic                  ack_returned;
  logic                  reset_held;
  logic                  reset_taken;
  logic                  reset_taken_late;
  logic                  taken_returned;
  logic                  taken_returned_late;
  logic [2:0]            delivery;
  logic                  write_allowed;
  logic                  perform;
  logic                  write_perform;
  logic                  command;
  logic                  tile_write;
  logic [REG_DATA_W-1:0] read_value;
  logic [REG_DATA_W-1:0] read_data;

  logic [RADIUS_SQ_W-1:0] cutoff_sq;
  logic [RADIUS_SQ_W-1:0] near_sq;
  logic [4:0]             near_shift;
  logic [4:0]             narrow_shift;
  logic [COORD_W-1:0]     box_lo [3];
  logic [COORD_W-1:0]     box_hi [3];

  // --------------------------------------------------------------------------
  // Request crossing into clk
  // --------------------------------------------------------------------------
  // The cfg_clk side decides what a reset of clk does to an access. Each
  // reset of clk sets reset_held, and the cfg_clk side takes it at the edge
  // at which reset_taken rises. An access whose reg_ack has risen by that
  // edge is acknowledged, and reg_ack stays 1 until reg_req falls. Any other
  // access is pending: reg_ack does not rise for the perform before the
  // reset, and the access is performed again after the release. While
  // reset_held is 1 the clk side mirrors that outcome from the synchronized
  // reg_ack, and it clears reset_held once the cfg_clk side has taken the
  // reset and the reset has released. No access is performed until the
  // cfg_clk side has also seen reset_held fall, so that a second reset in
  // that time is taken again.
  pie_sync u_request_sync (
    .clk      (clk),
    .data_in  (reg_req),
    .data_out (request)
  );

  pie_sync u_ack_return_sync (
    .clk      (clk),
    .data_in  (reg_ack),
    .data_out (ack_returned)
  );

  pie_sync u_taken_return_sync (
    .clk      (clk),
    .data_in  (reset_taken),
    .data_out (taken_returned)
  );

  always_ff @(posedge clk) begin
    taken_returned_late <= taken_returned;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_held <= 1'b1;
    end else if (taken_returned_late) begin
      reset_held <= 1'b0;
    end
  end

  assign write_allowed = broadcast_idle && !clear_active && !unload_active;
  assign perform       = request && !performed && rst_n && !reset_held && !taken_returned_late
                         && (!reg_write || write_allowed);
  assign write_perform = perform && reg_write;

  // A write that the tiles keep is acknowledged only once it has reached
  // every tile: seven clk edges after the perform the last column's tables
  // hold it, so a reset after the acknowledge finds it in every tile. Any
  // other access is acknowledged at the edge that performs it. The wait is
  // dropped with the request that started it, since a request given up in
  // a reset of cfg_clk would otherwise end it for the next access.
  always_ff @(posedge clk) begin
    if (!rst_n || !request) begin
      delivery <= '0;
    end else if (control_valid) begin
      delivery <= 3'd7;
    end else if (delivery != '0) begin
      delivery <= delivery - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!request) begin
      performed   <= 1'b0;
      acknowledge <= 1'b0;
    end else if (reset_held) begin
      performed   <= ack_returned;
      acknowledge <= ack_returned;
    end else begin
      performed   <= performed || perform;
      acknowledge <= acknowledge || (perform && !control_valid) || delivery == 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  // Only the lowest command bit of a write acts.
  assign command      = write_perform && reg_addr == ADDRESS_CONTROL;
  assign start        = command && reg_wdata[0] && run_count != '0;
  assign clear_start  = command && reg_wdata[1:0] == 2'b10;
  assign unload_start = command && reg_wdata[2:0] == 3'b100;
  assign load_restart = command && reg_wdata[3:0] == 4'b1000;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_first <= '0;
      run_count <= '0;
    end else if (write_perform && reg_addr == ADDRESS_RUN) begin
      run_first <= reg_wdata[4:0];
      run_count <= reg_wdata[15:8];
    end
  end

  pie_gated_register #(
    .WIDTH (RADIUS_SQ_W)
  ) u_cutoff_sq (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (write_perform && reg_addr == ADDRESS_CUTOFF_SQ),
    .data_in  (reg_wdata[RADIUS_SQ_W-1:0]),
    .data_out (cutoff_sq)
  );

  pie_gated_register #(
    .WIDTH (RADIUS_SQ_W)
  ) u_near_sq (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (write_perform && reg_addr == ADDRESS_NEAR_SQ),
    .data_in  (reg_wdata[RADIUS_SQ_W-1:0]),
    .data_out (near_sq)
  );

  pie_gated_register #(
    .WIDTH (5)
  ) u_near_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (write_perform && reg_addr == ADDRESS_NEAR_SHIFT),
    .data_in  (reg_wdata[4:0]),
    .data_out (near_shift)
  );

  pie_gated_register #(
    .WIDTH (5)
  ) u_narrow_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (write_perform && reg_addr == ADDRESS_NARROW_SHIFT),
    .data_in  (reg_wdata[4:0]),
    .data_out (narrow_shift)
  );

  for (genvar a = 0; a < 3; a++) begin : g_box
    pie_gated_register #(
      .WIDTH (COORD_W)
    ) u_lo (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (write_perform && reg_addr == ADDRESS_BOX_LO + REG_ADDR_W'(a)),
      .data_in  (reg_wdata[COORD_W-1:0]),
      .data_out (box_lo[a])
    );

    pie_gated_register #(
      .WIDTH (COORD_W)
    ) u_hi (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (write_perform && reg_addr == ADDRESS_BOX_HI + REG_ADDR_W'(a)),
      .data_in  (reg_wdata[COORD_W-1:0]),
      .data_out (box_hi[a])
    );
  end

  // --------------------------------------------------------------------------
  // Writes the tiles keep: radii, scales, box and kernel tables
  // --------------------------------------------------------------------------
  always_comb begin
    tile_write = 1'b0;
    if (reg_addr[11:2] == ADDRESS_CUTOFF_SQ[11:2]) tile_write = 1'b1;
    if (reg_addr[11:2] == ADDRESS_BOX_LO[11:2] && reg_addr[1:0] != 2'd3) tile_write = 1'b1;
    if (reg_addr[11:2] == ADDRESS_BOX_HI[11:2] && reg_addr[1:0] != 2'd3) tile_write = 1'b1;
    if (reg_addr[11:3] == ADDRESS_NARROW[11:3]) tile_write = 1'b1;
    if (reg_addr[11:5] == ADDRESS_NEAR[11:5]) tile_write = 1'b1;
  end

  assign control_valid   = write_perform && tile_write;
  assign control_address = reg_addr;
  assign control_data    = reg_wdata;

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDRESS_ID:                read_value = ID_VALUE;
      ADDRESS_STATUS:            read_value[2:0] = {unload_active, clear_active, run_active};
      ADDRESS_RUN:               read_value = {16'd0, run_count, 3'd0, run_first};
      ADDRESS_CUTOFF_SQ:         read_value[RADIUS_SQ_W-1:0] = cutoff_sq;
      ADDRESS_NEAR_SQ:           read_value[RADIUS_SQ_W-1:0] = near_sq;
      ADDRESS_NEAR_SHIFT:        read_value[4:0] = near_shift;
      ADDRESS_NARROW_SHIFT:      read_value[4:0] = narrow_shift;
      ADDRESS_BOX_LO:            read_value[COORD_W-1:0] = box_lo[0];
      ADDRESS_BOX_LO + 12'd1:    read_value[COORD_W-1:0] = box_lo[1];
      ADDRESS_BOX_LO + 12'd2:    read_value[COORD_W-1:0] = box_lo[2];
      ADDRESS_BOX_HI:            read_value[COORD_W-1:0] = box_hi[0];
      ADDRESS_BOX_HI + 12'd1:    read_value[COORD_W-1:0] = box_hi[1];
      ADDRESS_BOX_HI + 12'd2:    read_value[COORD_W-1:0] = box_hi[2];
      ADDRESS_PASS_DONE:         read_value[7:0] = pass_done;
      ADDRESS_LOAD_PTR:          read_value[9:0] = load_pointer;
      ADDRESS_NEAR_COUNT:        read_value = near_count;
      default:                   read_value = '0;
    endcase
  end

  pie_gated_register #(
    .WIDTH (REG_DATA_W)
  ) u_read_data (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (perform),
    .data_in  (read_value),
    .data_out (read_data)
  );

  // --------------------------------------------------------------------------
  // Acknowledge crossing into cfg_clk
  // --------------------------------------------------------------------------
  // The read data is taken when reg_ack rises. It was written when the
  // access was performed and stays until the next access, which cannot
  // start before the acknowledge has fallen. reg_ack rises only while no
  // reset of clk is taken, and once risen it is held over such a reset
  // until reg_req falls.
  pie_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  pie_sync u_held_sync (
    .clk      (cfg_clk),
    .data_in  (reset_held),
    .data_out (reset_taken)
  );

  always_ff @(posedge cfg_clk) begin
    reset_taken_late <= reset_taken;
  end

  assign acknowledge_rise = !reg_ack && acknowledge_sync && !reset_taken && !reset_taken_late;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledge_rise
                 || (reg_ack && (acknowledge_sync || (reg_req && (reset_taken || reset_taken_late))));
      if (acknowledge_rise) reg_rdata <= read_data;
    end
  end

endmodule
