# ============================================================================
# extract.tcl : parasitics of the routed top with the kit's via resistances
# ============================================================================
# Run by OpenROAD from the route stage's DEF, for the recovery stage that
# sets the clock tree's flavours by the mean clk arrival. The layout tool's
# own extraction leaves out the kit's via resistances: its SPEF of the
# recording build (commit c2579a9) came out the same byte for byte with the
# cut layers' resistances set and without, and timed with it the mean clk
# arrival read 500.4 ps at SS, where sign-off read 505.5. OpenROAD's
# extraction of the same layout with the kit's via resistances read 505.5
# ps, and without them 490.6.

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
set spef     $::env(FLOW_SPEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $build/views/pie_tile.lef
read_def $build/route.def

# The kit's via resistances, in kilohms in its parasitics file, go on the
# cut layers in ohms, where the extraction reads them. A cut layer that the
# file leaves out is an error, since its vias would then count for nothing.
set tech [ord::get_db_tech]
set in [open $platform/setRC.tcl]
set text [read $in]
close $in
set cuts {}
foreach {line cut kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  [$tech findLayer $cut] setResistance [expr {1000.0 * $kilohms}]
  lappend cuts $cut
}
foreach cut {V1 V2 V3 V4 V5 V6 V7} {
  if {$cut ni $cuts} { error "extract: $platform/setRC.tcl gives no resistance for $cut" }
}
puts "extract: via resistances of [join $cuts {, }] from the kit"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
