# ============================================================================
# scan_stitch.tcl : scan chains stitched by cell location
# ============================================================================

# Chain c runs from in_bus[c] through one band of the die and ends on
# out_bus[c]. Bands split the flops by x into equal counts, so chains differ
# by one flop at most. A chain climbs the west half of its band and comes
# back down the east half, so both its ends lie near the south edge, where
# the scan pins are. SDFH has only QN, so each chain inverts at every flop.
# Returns the chain lengths.
proc scan_stitch {chains in_bus out_bus} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  if {$count < $chains} { error "scan_stitch: $count scan flops for $chains chains" }

  set lengths {}
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set band   [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set half  [expr {($length + 1) / 2}]
    set up    [lsort -integer -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    set order [concat $up $down]

    set previous [scan_port_net $block "$in_bus\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    scan_drive_port $block "$out_bus\[$chain\]" $previous
    lappend lengths $length
  }
  return $lengths
}

# The net of an input port, made if the port has none
proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Moves an output port onto the chain's last net. The tie cell that held it
# low in the RTL goes with its net once nothing else reads that.
proc scan_drive_port {block name net} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan_stitch: no port $name" }
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if {$old eq "NULL"} return

  set readers 0
  set ties {}
  foreach term [$old getITerms] {
    if {[$term isOutputSignal]} {
      lappend ties [$term getInst]
    } else {
      incr readers
    }
  }
  if {$readers || [llength [$old getBTerms]]} return
  foreach tie $ties {
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan_stitch: $name was driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $old
}
