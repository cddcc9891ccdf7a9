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

# Chains stitched again once the clock tree stands, so that neighbours in a
# chain share a leaf of the tree and their shift paths need no hold cells.
# Leaves are taken west to east by their centre and cut into chains of
# equal counts; within a chain the leaves climb its west half and come back
# down its east half. Each chain keeps its port nets and the cells between
# them and the pins. The proc stops with an error if any pin off the chains
# sees another source afterwards. Returns the number of links between two
# leaves.
proc scan_restitch {chains in_bus out_bus} {
  set block [ord::get_db_block]

  # Ends of each chain
  set heads {}
  set tails {}
  set paths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [scan_chain_head $block "$in_bus\[$chain\]"]
    set path [scan_chain_tail $block "$out_bus\[$chain\]"]
    lappend tails [lindex $path end]
    lappend paths {*}$path
  }

  # Flops by leaf
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  set groups {}
  dict for {leaf flops} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    set count [llength $flops]
    lappend groups [list $leaf [expr {$x / $count}] [expr {$y / $count}] \
      [lsort -integer -index 2 $flops]]
  }
  set flops {}
  foreach group [lsort -real -index 1 $groups] {
    lassign $group leaf x y members
    foreach flop $members {
      lappend flops [list {*}$flop $leaf $x $y]
    }
  }
  set count [llength $flops]

  # Old links, and the sources of all other pins, which must stay
  set kept [scan_pin_sources $block $paths]
  foreach flop $flops {
    [[lindex $flop 0] findITerm SI] disconnect
  }
  foreach tail $tails {
    $tail disconnect
  }

  set crossings 0
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set band   [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # Parts of leaves in this band, west half up and east half down
    set parts {}
    foreach flop $band {
      dict lappend parts [lindex $flop 3] $flop
    }
    set parts [lsort -real -index 1 [lmap {leaf members} $parts {
      list $leaf [lindex $members 0 4] [lindex $members 0 5] $members
    }]]
    set west {}
    set east {}
    set seen 0
    foreach part $parts {
      if {$seen < $length / 2} { lappend west $part } else { lappend east $part }
      incr seen [llength [lindex $part 3]]
    }
    set order {}
    foreach part [lsort -real -increasing -index 2 $west] {
      lappend order {*}[lsort -integer -increasing -index 2 [lindex $part 3]]
    }
    foreach part [lsort -real -decreasing -index 2 $east] {
      lappend order {*}[lsort -integer -decreasing -index 2 [lindex $part 3]]
    }

    set previous [lindex $heads $chain]
    set previous_leaf ""
    foreach flop $order {
      lassign $flop inst x y leaf
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
      set previous_leaf $leaf
    }
    [lindex $tails $chain] connect $previous
  }

  scan_remove_unread $block

  set moved {}
  dict for {pin source} [scan_pin_sources $block $paths] {
    if {[dict exists $kept $pin] && [dict get $kept $pin] ne $source} {
      lappend moved "$pin from [dict get $kept $pin] to $source"
    }
  }
  if {[llength $moved]} {
    error "scan_restitch: [llength $moved] pins off the chains changed source: [lrange $moved 0 4]"
  }
  return $crossings
}

# The source of each input pin but scan inputs and the pins between the
# chains' ports and their last flops: the cell or port behind any buffers and
# inverters, and whether the pin sees it inverted
proc scan_pin_sources {block paths} {
  set skip {}
  foreach term $paths {
    if {[string match *dbBTerm* $term]} continue
    dict set skip "[[$term getInst] getName]/[[$term getMTerm] getName]" 1
  }
  set sources {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {![$term isInputSignal]} continue
      set pin "[$inst getName]/[[$term getMTerm] getName]"
      if {[dict exists $skip $pin]} continue
      if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} continue
      set net    [$term getNet]
      set invert 0
      set source NULL
      while {$net ne "NULL"} {
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
          if {[llength [$net getBTerms]]} { set source [[lindex [$net getBTerms] 0] getName] }
          break
        }
        set driver [$output getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
          set source "[$driver getName]/[[$output getMTerm] getName]"
          break
        }
        if {[string match INV* $master]} { set invert [expr {!$invert}] }
        set net [[$driver findITerm A] getNet]
      }
      dict set sources $pin [list $source $invert]
    }
  }
  return $sources
}

# The net that feeds the first flop of a chain, behind the port's buffers
proc scan_chain_head {block name} {
  set net [[$block findBTerm $name] getNet]
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} { lappend loads $term }
    }
    if {[llength $loads] != 1} { error "scan_restitch: $name fans out to [llength $loads] pins" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "SI"} { return $net }
    set net [[[$load getInst] getFirstOutput] getNet]
  }
}

# The pins from a chain's port back to the one that hangs on the last flop,
# that one last. Repair may share the buffers behind the last flop between
# the port and functional loads, so the walk stops at the first net that
# feeds anything else, and only the pin beyond it moves to the new last flop.
proc scan_chain_tail {block name} {
  set port [$block findBTerm $name]
  set path [list $port]
  set net  [$port getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan_restitch: $name has no driver" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $path }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 1} { return $path }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { error "scan_restitch: $name is driven by [$inst getName]" }
    set term [lindex $inputs 0]
    lappend path $term
    set net [$term getNet]
  }
}

# Buffers and inverters that fed old links and now drive nothing
proc scan_remove_unread {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}
