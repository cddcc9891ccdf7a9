# ============================================================================
# faults.tcl : placed tile with a stray macro and an open supply pin
# ============================================================================

source flow/pie_tile/setup.tcl
source flow/lib/checks.tcl

read_asap7_views $libraries
read_db $build/place.odb
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef

set block [ord::get_db_block]
set ram   [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] stray_ram]
$ram setOrigin -1000 -1000
$ram setPlacementStatus FIRM

set cell [lindex [$block getInsts] 0]
[$cell findITerm VDD] disconnect

set macros   [check_macros]
set supplies [check_supplies {VDD VSS}]
puts "macros: $macros"
puts "supplies: $supplies"

set missed {}
if {![string match "*stray_ram lies outside the core*" $macros]} { lappend missed macros }
if {![string match "*[$cell getName]/VDD is unconnected*" $supplies]} { lappend missed supplies }
if {[llength $missed]} {
  puts "flow checks missed: $missed"
  exit 1
}
puts "flow checks caught every planted fault"
