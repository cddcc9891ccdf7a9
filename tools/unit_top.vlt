`verilator_config
// ============================================================================
// unit_top.vlt : lint waivers of the top level
// ============================================================================

// Ports 64 to 71 of scan_in serve the top's own chains, which layout stitches
lint_off -rule UNUSEDSIGNAL -file "*rtl/oolong_pie.sv" -match "*scan_in*"

// A load word carries atom bits 107:0 of the stored record and no more
lint_off -rule UNUSEDSIGNAL -file "*rtl/pie_feeder.sv" -match "*stored_atom*"

// The record package also serves the tile
lint_off -rule UNUSEDPARAM -file "*rtl/pie_pkg.sv"
