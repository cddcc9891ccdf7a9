# ============================================================================
# tile_stub.tcl : estimated pie_tile LEF and Liberty before its layout
# ============================================================================
# tclsh flow/oolong_pie/tile_stub.tcl OUT_DIR [WIDTH HEIGHT]
#
# Stands in for the tile's abstract until its own placed database exists.
# Pins follow the tile ports of the Oolong-PIE Interface, section 7, on the
# south edge, and the timing is an estimate at ideal clocks.

lassign $argv out width height
if {$width eq ""}  { set width 72.0 }
if {$height eq ""} { set height 108.0 }
file mkdir $out

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# {name direction width arc}, west to east along the spine edge. The arc is
# the kind of timing the pin gets: clock, capture, launch, tree or none.
set ports {
  {clk             input  1   clock}
  {rst_n           input  1   tree}
  {tile_id         input  3   none}
  {scan_en         input  1   tree}
  {test_mode       input  1   none}
  {scan_in         input  8   capture}
  {scan_out        output 8   launch}
  {broadcast_valid input  1   capture}
  {broadcast_kind  input  1   capture}
  {broadcast_data  input  128 capture}
  {broadcast_stop  output 1   launch}
  {partial_valid   output 1   launch}
  {partial_kind    output 1   launch}
  {partial_data    output 96  launch}
  {partial_credit  input  1   capture}
  {xbar_out_valid  output 1   launch}
  {xbar_out_data   output 110 launch}
  {xbar_in_valid   input  1   capture}
  {xbar_in_data    input  110 capture}
}

set pins {}
foreach port $ports {
  lassign $port name direction bits arc
  if {$bits == 1} {
    lappend pins [list $name $direction $arc]
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend pins [list "$name\[$bit\]" $direction $arc]
    }
  }
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Signal pins alternate between M3 and M5, a pair every 0.288 um, each on a
# track of its own layer. Supply straps on M5 follow the tile grid and stop
# above the pin strip.
set pin_pitch   0.144
set pin_depth   0.5
set strip       1.0
set strap_width 0.12
set strap_gap   0.072
set strap_pitch 5.4
set strap_start 1.35

set first [expr {($width - [llength $pins] * $pin_pitch) / 2.0}]
set first [expr {round($first / 0.144) * 0.144}]

set straps {}
for {set x $strap_start} {$x + 2 * $strap_width + $strap_gap < $width} {set x [expr {$x + $strap_pitch}]} {
  lappend straps [list VSS $x]
  lappend straps [list VDD [expr {$x + $strap_width + $strap_gap}]]
}

set lef [open $out/pie_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO pie_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN pie_tile 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

set index 0
foreach pin $pins {
  lassign $pin name direction
  set base [expr {$first + ($index / 2) * 2 * $pin_pitch}]
  if {$index % 2 == 0} {
    set layer M3
    set x [expr {$base + 0.009}]
    set half 0.009
  } else {
    set layer M5
    set x [expr {$base + 0.156}]
    set half 0.012
  }
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE SIGNAL ;\n    PORT"
  puts $lef [format "      LAYER %s ;\n        RECT %.3f 0.000 %.3f %.3f ;" $layer [expr {$x - $half}] [expr {$x + $half}] $pin_depth]
  puts $lef "    END\n  END $name"
  incr index
}

foreach net {VDD VSS} use {POWER GROUND} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach strap $straps {
    lassign $strap strap_net x
    if {$strap_net ne $net} continue
    puts $lef [format "      LAYER M5 ;\n        RECT %.3f %.3f %.3f %.3f ;" $x $strip [expr {$x + $strap_width}] [expr {$height - 0.5}]]
  }
  puts $lef "    END\n  END $net"
}

puts $lef "  OBS"
foreach layer {M1 M2} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width $height]
}
foreach layer {M3 M4} {
  puts $lef [format "    LAYER %s ;\n      RECT 0.000 %.3f %.3f %.3f ;" $layer $strip $width $height]
}
puts $lef "  END\nEND pie_tile\n\nEND LIBRARY"
close $lef

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Ideal-clock estimates in ps: a port register's clock-to-q and the short
# wire to the pin, its setup behind the pin, and for rst_n and scan_en a
# buffer tree to every register of the tile. TT is scaled by 0.7 and FF by
# 0.55.
set corners {
  ss {0.63 100 PVT_0P63V_100C 1.0}
  tt {0.70 25  PVT_0P70V_25C  0.7}
  ff {0.77 0   PVT_0P77V_0C   0.55}
}
set input_cap 1.0

foreach {corner values} $corners {
  lassign $values volts temperature condition scale
  set launch    [expr {120.0 * $scale}]
  set per_ff    [expr {1.5 * $scale}]
  set slew      [expr {25.0 * $scale}]
  set setup     [expr {80.0 * $scale}]
  set tree      [expr {300.0 * $scale}]
  set hold      [expr {10.0 * $scale}]

  set lib [open $out/pie_tile_$corner.lib w]
  puts $lib "library (pie_tile_$corner) {"
  puts $lib "  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;"
  puts $lib "  current_unit : \"1mA\" ;\n  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1pW\" ;"
  puts $lib "  capacitive_load_unit (1,ff) ;"
  puts $lib "  slew_lower_threshold_pct_rise : 10 ;\n  slew_upper_threshold_pct_rise : 90 ;"
  puts $lib "  slew_lower_threshold_pct_fall : 10 ;\n  slew_upper_threshold_pct_fall : 90 ;"
  puts $lib "  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;"
  puts $lib "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;"
  puts $lib "  nom_process : 1 ;\n  nom_voltage : $volts ;\n  nom_temperature : $temperature ;"
  puts $lib "  operating_conditions ($condition) {\n    process : 1 ;\n    voltage : $volts ;\n    temperature : $temperature ;\n  }"
  puts $lib "  default_operating_conditions : $condition ;"
  puts $lib "  voltage_map (VDD, $volts) ;\n  voltage_map (VSS, 0) ;"
  puts $lib "  lu_table_template (load) {\n    variable_1 : total_output_net_capacitance ;\n    index_1 (\"1, 100\") ;\n  }"
  foreach bits {3 8 96 110 128} {
    puts $lib "  type (bits_$bits) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $bits ;"
    puts $lib "    bit_from : [expr {$bits - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  }"
  }
  puts $lib "  cell (pie_tile) {\n    area : [format %.1f [expr {$width * $height}]] ;\n    is_macro_cell : true ;"
  puts $lib "    pg_pin (VDD) {\n      voltage_name : VDD ;\n      pg_type : primary_power ;\n    }"
  puts $lib "    pg_pin (VSS) {\n      voltage_name : VSS ;\n      pg_type : primary_ground ;\n    }"

  foreach port $ports {
    lassign $port name direction bits arc
    set indent "    "
    if {$bits > 1} {
      puts $lib "    bus ($name) \{\n      bus_type : bits_$bits ;\n      direction : $direction ;"
      set indent "      "
      set members {}
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend members "$name\[$bit\]"
      }
    } else {
      set members [list $name]
    }
    foreach member $members {
      puts $lib "${indent}pin ($member) {\n${indent}  direction : $direction ;"
      puts $lib "${indent}  related_power_pin : VDD ;\n${indent}  related_ground_pin : VSS ;"
      switch $arc {
        clock {
          puts $lib "${indent}  clock : true ;\n${indent}  capacitance : [expr {2 * $input_cap}] ;"
        }
        none {
          puts $lib "${indent}  capacitance : $input_cap ;"
        }
        capture - tree {
          set time [expr {$arc eq "tree" ? $tree : $setup}]
          puts $lib "${indent}  capacitance : $input_cap ;"
          foreach kind {setup_rising hold_rising} value [list $time $hold] {
            puts $lib "${indent}  timing () {\n${indent}    related_pin : \"clk\" ;\n${indent}    timing_type : $kind ;"
            puts $lib "${indent}    rise_constraint (scalar) { values (\"$value\") ; }"
            puts $lib "${indent}    fall_constraint (scalar) { values (\"$value\") ; }\n${indent}  }"
          }
        }
        launch {
          set far  [expr {$launch + 99 * $per_ff}]
          set edge [expr {$slew + 99 * $per_ff}]
          puts $lib "${indent}  max_capacitance : 100 ;"
          puts $lib "${indent}  timing () {\n${indent}    related_pin : \"clk\" ;\n${indent}    timing_type : rising_edge ;"
          foreach table {cell_rise cell_fall} {
            puts $lib "${indent}    $table (load) { values (\"$launch, $far\") ; }"
          }
          foreach table {rise_transition fall_transition} {
            puts $lib "${indent}    $table (load) { values (\"$slew, $edge\") ; }"
          }
          puts $lib "${indent}  }"
        }
      }
      puts $lib "${indent}}"
    }
    if {$bits > 1} {
      puts $lib "    \}"
    }
  }
  puts $lib "  }\n}"
  close $lib
}
puts "tile stub: [llength $pins] pins, $width x $height um, in $out"
