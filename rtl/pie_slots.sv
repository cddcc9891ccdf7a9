// ============================================================================
// pie_slots.sv : stored atom slots with face distances
// ============================================================================

module pie_slots
  import pie_pkg::*;
#(
  localparam int FACE_W = COORD_W + 2
) (
  input  logic                                 clk,
  input  logic                                 scan_en,

  input  logic                                 load_valid,
  input  logic [1:0]                           load_slot,
  input  logic [ATOM_LAST_BIT-1:0]             load_record,
  input  logic [2:0][COORD_W-1:0]              box_lo,
  input  logic [2:0][COORD_W-1:0]              box_hi,

  output logic [SLOTS-1:0][2:0][COORD_W-1:0]   slot_position,
  output logic [SLOTS-1:0][CHARGE_W-1:0]       slot_charge,
  output logic [SLOTS-1:0]                     slot_padding,
  output logic [SLOTS-1:0][INDEX_W-1:0]        slot_index,
  output logic [SLOTS-1:0][2:0][FACE_W-1:0]    slot_face_low,
  output logic [SLOTS-1:0][2:0][FACE_W-1:0]    slot_face_high
);

  // --------------------------------------------------------------------------
  // Face distances of the loaded atom
  // --------------------------------------------------------------------------
  logic [2:0][COORD_W-1:0] position;
  logic [2:0][FACE_W-1:0]  face_low;
  logic [2:0][FACE_W-1:0]  face_high;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign position[a]  = load_record[ATOM_X_LSB + a * COORD_W +: COORD_W];
    assign face_low[a]  = FACE_W'(position[a]) - FACE_W'(box_lo[a]) + 1'b1;
    assign face_high[a] = FACE_W'(box_hi[a]) - FACE_W'(position[a]);
  end

  // --------------------------------------------------------------------------
  // Slot registers
  // --------------------------------------------------------------------------
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                    clk_slot;
    logic [2:0][COORD_W-1:0] stored_position;
    logic [CHARGE_W-1:0]     stored_charge;
    logic                    stored_padding;
    logic [INDEX_W-1:0]      stored_index;
    logic [2:0][FACE_W-1:0]  stored_face_low;
    logic [2:0][FACE_W-1:0]  stored_face_high;

    pie_clock_gate u_gate_slot (
      .clk         (clk),
      .enable      (load_valid && load_slot == 2'(s)),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      stored_position  <= position;
      stored_charge    <= load_record[ATOM_CHARGE_LSB +: CHARGE_W];
      stored_padding   <= load_record[ATOM_TYPE_LSB +: TYPE_W] == '0;
      stored_index     <= load_record[ATOM_INDEX_LSB +: INDEX_W];
      stored_face_low  <= face_low;
      stored_face_high <= face_high;
    end

    assign slot_position[s]  = stored_position;
    assign slot_charge[s]    = stored_charge;
    assign slot_padding[s]   = stored_padding;
    assign slot_index[s]     = stored_index;
    assign slot_face_low[s]  = stored_face_low;
    assign slot_face_high[s] = stored_face_high;
  end

endmodule
