// ============================================================================
// pie_feeder.sv : west port, pass sequencer and broadcast chain
// ============================================================================

module pie_feeder
  import pie_pkg::*;
#(
  localparam int COLUMNS = TILES / 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // West port
  input  logic [ATOM_W-1:0]              atom_in_data,
  input  logic                           atom_in_valid,
  output logic                           atom_in_ready,

  // Run
  input  logic                           start,
  input  logic [4:0]                     run_first,
  input  logic [7:0]                     run_count,
  input  logic [7:0]                     pass_done,
  output logic                           run_active,
  output logic                           broadcast_idle,

  // Register writes for the tiles
  input  logic                           control_valid,
  input  logic [REG_ADDR_W-1:0]          control_address,
  input  logic [REG_DATA_W-1:0]          control_data,

  // Stored-atom reads
  output logic [3:0]                     atom_read_enable,
  output logic [7:0]                     atom_read_address,
  input  logic [3:0][ATOM_W-1:0]         atom_read_data,

  // Index FIFO
  output logic                           index_push,
  output logic [INDEX_W-1:0]             index_data,
  input  logic                           index_full,

  // Broadcast columns
  input  logic [TILES-1:0]               broadcast_stop,
  output logic [COLUMNS-1:0]             column_valid,
  output logic [COLUMNS-1:0]             column_kind,
  output logic [COLUMNS-1:0][ATOM_W-1:0] column_data
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    LOAD,
    STREAM,
    DRAIN
  } state_t;

  state_t             state;
  state_t             state_next;
  logic [7:0]         pass_number;
  logic [4:0]         block;
  logic               stop;

  logic [5:0]         next_atom;
  logic               flight_valid;
  logic [4:0]         flight_atom;
  logic               read_enable;
  logic               load_send;
  logic               load_done;
  logic [ATOM_W-1:0]  stored_atom;
  logic [ATOM_W-1:0]  load_word;
  logic [ATOM_W-1:0]  control_word;

  logic               accept;
  logic               in_ready;
  logic               last_in;
  logic               last_seen;
  logic [1:0]         west_count;
  logic [1:0]         west_count_next;
  logic [ATOM_W-1:0]  west_head;
  logic               stream_issue;
  logic               stream_end;

  logic               issue_valid;
  logic               issue_kind;
  logic [ATOM_W-1:0]  issue_data;

  // --------------------------------------------------------------------------
  // Tile stop
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
    end else begin
      stop <= |broadcast_stop;
    end
  end

  // --------------------------------------------------------------------------
  // Pass sequencer
  // --------------------------------------------------------------------------
  assign stream_end = stream_issue && west_head[ATOM_LAST_BIT];

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE:    if (start) state_next = SETUP;
      SETUP:   state_next = LOAD;
      LOAD:    if (load_done) state_next = STREAM;
      STREAM:  if (stream_end) state_next = (pass_number + 1'b1 == run_count) ? DRAIN : LOAD;
      DRAIN:   if (pass_done == run_count) state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_number <= '0;
      block       <= run_first;
    end else if (stream_end) begin
      pass_number <= pass_number + 1'b1;
      block       <= block + 1'b1;
    end
  end

  assign run_active     = (state != IDLE);
  assign broadcast_idle = (state == IDLE) && !stop;

  // --------------------------------------------------------------------------
  // Step 1: stored-atom reads
  // --------------------------------------------------------------------------
  // Atom j of the block is read from SRAM j mod 4 and sent the next cycle.
  // A word that meets a stop is dropped and read again, because the macro
  // output does not hold once the read enable falls.
  assign read_enable       = (state == LOAD) && !next_atom[5] && !stop;
  assign atom_read_address = {block, next_atom[4:2]};
  assign load_send         = flight_valid && !stop;
  assign load_done         = load_send && (flight_atom == 5'd31);

  always_comb begin
    atom_read_enable = '0;
    atom_read_enable[next_atom[1:0]] = read_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_atom    <= '0;
      flight_valid <= 1'b0;
    end else if (state != LOAD) begin
      next_atom    <= '0;
      flight_valid <= 1'b0;
    end else if (flight_valid && stop) begin
      next_atom    <= {1'b0, flight_atom};
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= read_enable;
      if (read_enable) next_atom <= next_atom + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) flight_atom <= next_atom[4:0];
  end

  assign stored_atom = atom_read_data[flight_atom[1:0]];

  always_comb begin
    load_word = '0;
    load_word[BCAST_CMD_MSB:BCAST_CMD_LSB]     = BCAST_CMD_LOAD;
    load_word[BCAST_TILE_LSB +: 3]             = flight_atom[2:0];
    load_word[BCAST_SLOT_LSB +: 2]             = flight_atom[4:3];
    load_word[ATOM_LAST_BIT-1:0]               = stored_atom[ATOM_LAST_BIT-1:0];
  end

  always_comb begin
    control_word = '0;
    control_word[BCAST_CMD_MSB:BCAST_CMD_LSB]  = BCAST_CMD_WRITE;
    control_word[BCAST_ADDR_LSB +: REG_ADDR_W] = control_address;
    control_word[REG_DATA_W-1:0]               = control_data;
  end

  // --------------------------------------------------------------------------
  // Step 2: west port
  // --------------------------------------------------------------------------
  // The port ready is a register, so a word may arrive in the cycle after the
  // ready falls. Two entries hold it, and the ready falls right after the
  // record flagged last so that no record of the next pass slips in. The
  // synchronized reset, which falls with rst_n, gates the port's ready, so
  // that no record is taken at an edge that resets the feeder.
  assign atom_in_ready   = in_ready && rst_n;
  assign accept          = atom_in_valid && atom_in_ready;
  assign last_in         = accept && atom_in_data[ATOM_LAST_BIT];
  assign stream_issue    = (state == STREAM) && (west_count != 2'd0) && !stop && !index_full;
  assign west_count_next = west_count + 2'(accept) - 2'(stream_issue);

  pie_shift_fifo #(
    .WIDTH (ATOM_W),
    .DEPTH (2)
  ) u_west (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (accept),
    .push_data (atom_in_data),
    .pop       (stream_issue),
    .head_data (west_head),
    .count     (west_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_seen <= 1'b0;
      in_ready  <= 1'b0;
    end else begin
      last_seen <= (last_seen || last_in) && !stream_end;
      in_ready  <= (state_next == STREAM) && !(last_seen || last_in) && !stop
                   && (west_count_next != 2'd2);
    end
  end

  assign index_push = stream_issue;
  assign index_data = west_head[ATOM_INDEX_LSB +: INDEX_W];

  // --------------------------------------------------------------------------
  // Broadcast chain, one register stage for each column
  // --------------------------------------------------------------------------
  assign issue_valid = control_valid || load_send || stream_issue;
  assign issue_kind  = !stream_issue;

  always_comb begin
    if (stream_issue) begin
      issue_data = west_head;
    end else if (load_send) begin
      issue_data = load_word;
    end else begin
      issue_data = control_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= {column_valid[COLUMNS-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    column_kind <= {column_kind[COLUMNS-2:0], issue_kind};
  end

  pie_gated_register #(
    .WIDTH (ATOM_W)
  ) u_column_0 (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (issue_valid),
    .data_in  (issue_data),
    .data_out (column_data[0])
  );

  for (genvar c = 1; c < COLUMNS; c++) begin : g_column
    pie_gated_register #(
      .WIDTH (ATOM_W)
    ) u_column (
      .clk      (clk),
      .scan_en  (scan_en),
      .enable   (column_valid[c-1]),
      .data_in  (column_data[c-1]),
      .data_out (column_data[c])
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The rise of the reset finds the ready register at 0, as in the load
  // unit.
  ready_low_at_release : assert property (@(posedge clk) !rst_n |=> !in_ready);

  one_source : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0({control_valid, load_send, stream_issue}));

  control_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
    control_valid |-> broadcast_idle);

endmodule
