# ============================================================================
# synth.tcl : gatesyn synthesis of a block for ASAP7 at SS
# ============================================================================

lassign $argv top sdc out threads
set files [lrange $argv 4 end]
file mkdir $out
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT first, for the units and the flops. SLVT serves late paths. Only the
# RVT sequential library is read, for the ICGx1_ASAP7_75t_R that
# pie_clock_gate instantiates; every other RVT cell is barred below.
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
read_liberty {*}$libs

# Flops without a scan twin (Q outputs, set and clear, falling edge), latches,
# the scan cells that layout swaps in, clock gates but the wrapper's, the
# platform's weak sizes, and all other RVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFL* DFFASRHQNx1_* DHL* DLL*
  SDF* ICG*
  *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$files
if {[info exists ::env(SYNTH_RESETS)]} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# Registers pair by name with the RTL and keep their polarity, so that the
# equivalence check and the scan swap see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

report_results                 > $out/synth_results.txt
report_cell_usage -flat        > $out/synth_cells.txt
report_checks -path_count 20   > $out/synth_paths.txt
write_netlist -flat $out/synth.v

set cells     [llength [get_cells *]]
set flops     [llength [get_cells -filter "ref_name =~ DFF*"]]
set gates     [llength [get_cells -filter "ref_name =~ ICG*"]]
set report    [open $out/synth_report.txt w]
puts $report  [format "%-12s %8d" cells $cells]
puts $report  [format "%-12s %8d" flops $flops]
puts $report  [format "%-12s %8d" clock_gates $gates]
close $report
report_design_area >> $out/synth_report.txt
