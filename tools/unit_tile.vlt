// ============================================================================
// unit_tile.vlt : lint waivers for the tile's own units
// ============================================================================
`verilator_config

// Scan chains are stitched in layout, so the tile RTL reads neither port
lint_off -rule UNUSEDSIGNAL -file "*rtl/pie_tile.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pie_tile.sv" -match "*'scan_in'*"

// Reserved atom bits 120:109 are ignored by the block
lint_off -rule UNUSEDSIGNAL -file "*rtl/pie_input_fifo.sv" -match "*'broadcast_data'[120:109]*"

// The record package also serves the top and the pipelines
lint_off -rule UNUSEDPARAM -file "*rtl/pie_pkg.sv"
