// ============================================================================
// pie_load_unit.sv : north load port into the stored-atom SRAMs
// ============================================================================

module pie_load_unit
  import pie_pkg::*;
#(
  localparam int BANKS = TILES / 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // North load port
  input  logic [ATOM_W-1:0]      load_data,
  input  logic                   load_valid,
  output logic                   load_ready,

  // Commands and state
  input  logic                   start,
  input  logic                   run_active,
  input  logic                   load_restart,
  output logic [9:0]             load_pointer,

  // Stored-atom reads of the feeder
  input  logic [BANKS-1:0]       read_enable,
  input  logic [7:0]             read_address,

  // Stored-atom SRAMs
  output logic [BANKS-1:0]       sram_enable,
  output logic [BANKS-1:0]       sram_write_enable,
  output logic [7:0]             sram_address,
  output logic [ATOM_W-1:0]      sram_write_data
);

  logic       accept;
  logic       ready;
  logic       write_valid;
  logic [9:0] write_index;

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  // The ready falls in the cycle START is performed. A record taken in that
  // cycle is written before the feeder's first read, which waits one cycle.
  // The synchronized reset, which falls with rst_n, gates the port's ready,
  // so that no record is taken at an edge that resets this unit.
  assign load_ready = ready && rst_n;
  assign accept     = load_valid && load_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      write_valid  <= 1'b0;
      load_pointer <= '0;
    end else begin
      ready       <= !(run_active || start);
      write_valid <= accept;
      if (load_restart) begin
        load_pointer <= '0;
      end else if (accept) begin
        load_pointer <= load_pointer + 1'b1;
      end
    end
  end

  pie_gated_register #(
    .WIDTH (ATOM_W + 10)
  ) u_record (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   (accept),
    .data_in  ({load_pointer, load_data}),
    .data_out ({write_index, sram_write_data})
  );

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------
  // Stored atom i lives at word i / 4 of SRAM i mod 4.
  always_comb begin
    for (int m = 0; m < BANKS; m++) begin
      sram_write_enable[m] = write_valid && write_index[1:0] == 2'(m);
      sram_enable[m]       = sram_write_enable[m] || read_enable[m];
    end
  end

  assign sram_address = write_valid ? write_index[9:2] : read_address;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The rise of the reset finds the ready register at 0, so the gate passes
  // only the reset's fall, and the path from the synchronizer to the port
  // carries no transition that the port's budget has to meet.
  ready_low_at_release : assert property (@(posedge clk) !rst_n |=> !ready);

  no_read_during_write : assert property (@(posedge clk) disable iff (!rst_n)
    write_valid |-> read_enable == '0);

endmodule
