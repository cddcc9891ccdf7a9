# ============================================================================
# eco_picture.tcl : ECO'd top with the added cells marked
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef [split $::env(PICTURE_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set names [split [string trim [read [set file [open $::env(PICTURE_ADDED)]]]] \n]
close $file

# Added cells in one highlight group, and the box around them for the
# close view
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_picture: no cell $name" }
  gui::highlight_inst $name 0
  set bbox [$inst getBBox]
  set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} {
    set box $edges
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $edges 0])}] [expr {min($y0, [lindex $edges 1])}] \
                  [expr {max($x1, [lindex $edges 2])}] [expr {max($y1, [lindex $edges 3])}]]
  }
}
puts "eco_picture: [llength $names] cells in [join [lmap value $box { expr {$value / double($dbu)} }] { }] um"

# Signal wires are shown, supplies and the bump layers are not
set hidden [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} -display_option {Layers/V8 false}]

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_FILE)

set margin 10.0
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / double($dbu) - $margin}] [expr {$y0 / double($dbu) - $margin}] \
               [expr {$x1 / double($dbu) + $margin}] [expr {$y1 / double($dbu) + $margin}]]
save_image -area $area -resolution $::env(PICTURE_CLOSE_RESOLUTION) {*}$hidden $::env(PICTURE_CLOSE_FILE)
