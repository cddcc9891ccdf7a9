# ============================================================================
# top_synth.tcl : gatesyn synthesis of oolong_pie with boxed tiles
# ============================================================================
# gatesyn tools/top_synth.tcl SDC OUT THREADS TILE_LIB FILES..

lassign $argv sdc out threads tile_lib
set files [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The tile team's choice of flavours: LVT first, SLVT for late paths, RVT
# only for the wrapper's ICGx1_ASAP7_75t_R and the port driver of the SDC.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
lappend libs $lib_dir/fakeram_256x128.lib
lappend libs $tile_lib
read_liberty {*}$libs

# The reset synchronizers keep their set-and-clear flop, which no scan chain
# takes; every other flop must have a scan twin.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DHL* DLL*
  SDF* ICG*
  *_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top oolong_pie -blackbox pie_tile {*}$files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort high -stages $out/stages

report_results                 > $out/synth_results.txt
report_cell_usage -flat        > $out/synth_cells.txt
report_checks -path_count 20   > $out/synth_paths.txt
write_netlist -flat $out/synth.v
