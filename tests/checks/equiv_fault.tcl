# ============================================================================
# equiv_fault.tcl : copy of a layout database with one planted fault
# ============================================================================

read_db $::env(CASE_IN)
source $::env(CASE_SCRIPT)
write_db $::env(CASE_OUT)
