# ============================================================================
# flat_inputs.tcl : netlists and parasitics of one routed level
# ============================================================================

set_thread_count $::env(CHECK_THREADS)
read_db $::env(CHECK_ODB)

# Whole netlist for the cell count, and one without the physical-only
# cells for timing, since fill, tap and decap cells have no Liberty view.
write_verilog $::env(CHECK_NETLIST).full.v
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
        || [string match {TAPCELL*} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST).v

# The top's final stage extracts for its own report and writes no SPEF, so
# its database is extracted once more with the tile flow's rules.
if {[info exists ::env(CHECK_SPEF)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CHECK_SPEF)
}
