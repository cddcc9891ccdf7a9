# ============================================================================
# top_scan.tcl : scan swap and per-domain stitching of the top's flops
# ============================================================================
# Uses scan_port_net and scan_drive_port of scan_stitch.tcl.

# Each DFFHQN becomes the SDFH of its size and flavour, under the same name
# and on the same nets, with SE on the enable port. swapMaster refuses the
# change, since SDFH has two pins more (ODB-0045), so the flop is made anew.
# The set-and-clear flops of the reset synchronizers have no scan twin and
# stay out of the chains; any other flop left over is an error. Returns the
# number swapped.
proc top_scan_swap {enable_port kept_pattern} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
      set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
      if {$twin eq "NULL"} { error "top_scan_swap: [$inst getName] ($master) has no scan twin" }
      set name [$inst getName]
      set nets {}
      foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set flop [odb::dbInst_create $block $twin $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
      }
      [$flop findITerm SE] connect $enable
      incr swapped
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master] && ![regexp -- $kept_pattern [$inst getName]]} {
      error "top_scan_swap: [$inst getName] ($master) is no scan flop"
    }
  }
  return $swapped
}

# The port that clocks a pin, traced back through buffers, inverters and
# clock gates
proc top_clock_port {term} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] { return [$port getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      set term $clock
    } elseif {[llength $inputs] == 1} {
      set term [lindex $inputs 0]
    } else {
      error "top_clock_port: [$driver getName] is no buffer, inverter or clock gate"
    }
  }
  error "top_clock_port: no port within 32 cells"
}

# Scan flops clocked from a port, as {inst x y} in database units
proc top_scan_flops {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[top_clock_port [$inst findITerm CLK]] ne $clock} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# Stitches the flops into chains on the listed scan ports. Chains split the
# flops by x into bands of equal count, climb the west half of their band
# and come down the east half. A chain never ends on the first stage of a
# synchronizer. Returns the chain lengths.
proc top_scan_stitch {flops in_ports out_ports} {
  set block  [ord::get_db_block]
  set chains [llength $in_ports]
  set flops  [lsort -integer -index 1 $flops]
  set count  [llength $flops]
  if {$count < $chains} { error "top_scan_stitch: $count scan flops for $chains chains" }

  set lengths {}
  set first 0
  foreach in_port $in_ports out_port $out_ports {
    set chain  [llength $lengths]
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set band   [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set half  [expr {($length + 1) / 2}]
    set up    [lsort -integer -increasing -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set down  [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    set order [concat $up $down]
    for {set last [expr {$length - 1}]} {$last > 0} {incr last -1} {
      if {![string match *sync.stage_1* [[lindex $order $last 0] getName]]} break
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [scan_port_net $block $in_port]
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
    scan_drive_port $block $out_port $previous
    lappend lengths $length
  }
  return $lengths
}

# Chains of one clock stitched again once the tree stands, so that
# neighbours in a chain share a leaf of the tree and their shift paths need
# few hold cells at the fast corner. Leaves are taken west to east by the
# centre of their flops and cut into chains of equal counts, which climb
# the west half of their band and come back down the east half, a leaf at a
# time. Each chain keeps its ports and the cells between them and its ends,
# and still never ends on the first stage of a synchronizer. Returns the
# number of links between two leaves.
proc top_scan_restitch {clock in_ports out_ports} {
  set block [ord::get_db_block]
  set heads [lmap port $in_ports { top_chain_head $block $port }]
  set tails [lmap port $out_ports { top_chain_tail $block $port }]
  set sources [top_input_sources $block]

  set leaves {}
  foreach flop [top_scan_flops $clock] {
    lassign $flop inst x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $flop
  }
  set flops {}
  foreach group [lsort -real -index 1 [lmap {leaf members} $leaves {
    list $leaf [top_mean $members 1] [top_mean $members 2] $members
  }]] {
    lassign $group leaf x y members
    foreach flop $members { lappend flops [list {*}$flop $leaf $x $y] }
  }

  foreach flop $flops { [[lindex $flop 0] findITerm SI] disconnect }
  foreach tail $tails { $tail disconnect }

  set chains [llength $in_ports]
  set count  [llength $flops]
  set links  0
  set first  0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set band   [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    set parts {}
    foreach flop $band { dict lappend parts [lindex $flop 3] $flop }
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
    for {set last [expr {$length - 1}]} {$last > 0} {incr last -1} {
      if {![string match *sync.stage_1* [[lindex $order $last 0] getName]]} break
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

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
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr links }
      set previous_leaf $leaf
    }
    [lindex $tails $chain] connect $previous
  }
  top_remove_unread $block

  # Only shift paths and the pins between a chain's last flop and its port
  # may have moved
  set ends {}
  foreach tail $tails {
    if {[string match *dbITerm $tail]} { lappend ends {*}[top_pins_to_port $tail] }
  }
  dict for {pin source} [top_input_sources $block] {
    if {$pin in $ends} continue
    if {[dict exists $sources $pin] && [dict get $sources $pin] ne $source} {
      error "top_scan_restitch: $pin came from [dict get $sources $pin], now from $source"
    }
  }
  return $links
}

# The input pins on the way from a pin to the port that it alone leads to
proc top_pins_to_port {term} {
  set pins {}
  for {set depth 0} {$depth < 32} {incr depth} {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    set net [[$term getInst] getFirstOutput]
    if {$net eq "NULL" || [[$net getNet] getBTerms] ne ""} break
    set loads [lmap load [[$net getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
    if {[llength $loads] != 1} break
    set term [lindex $loads 0]
  }
  return $pins
}

# The source of every input pin but the scan inputs, as {inst/pin source}:
# the first cell behind buffers and inverters, or the port, with the number
# of inverters on the way
proc top_input_sources {block} {
  set sources {}
  set known {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SI"} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      dict set sources "[$inst getName]/[[$term getMTerm] getName]" [top_net_source $net]
    }
  }
  return $sources
}

proc top_net_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "[lmap port [$net getBTerms] { $port getName }] $inversions"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName] $inversions"
    }
    if {[string match INV* $master]} { incr inversions }
    set input ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set input $pin }
    }
    set net [$input getNet]
  }
  error "top_net_source: no source within 64 cells"
}

proc top_mean {items index} {
  expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item $index }]] / double([llength $items])}
}

# The net that feeds a chain's first flop, behind the port's buffers
proc top_chain_head {block port} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      if {[[$term getMTerm] getName] eq "SI"} { return $net }
      set next [[$term getInst] getFirstOutput]
    }
    if {$next eq "" || $next eq "NULL" || [$next getNet] eq "NULL"} { break }
    set net [$next getNet]
  }
  error "top_chain_head: $port reaches no scan flop"
}

# The pin that leads a chain to its port: the last one, walking back from the
# port, whose net drives nothing else. Repair may have put a buffer on the
# last flop's output that feeds its function too; that buffer stays where
# it is, and the chain leaves it behind.
proc top_chain_tail {block port} {
  set term [$block findBTerm $port]
  set net  [$term getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $term }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 1} { return $term }
    set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} break
    set term [lindex $inputs 0]
    set net  [$term getNet]
  }
  error "top_chain_tail: $port is not driven through buffers by a scan flop"
}

# Buffers and inverters that fed old links and now drive nothing
proc top_remove_unread {block} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# The scan ports of count chains from first on, as {ins outs}
proc top_scan_ports {first count} {
  set ins  {}
  set outs {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend ins  "scan_in\[$chain\]"
    lappend outs "scan_out\[$chain\]"
  }
  list $ins $outs
}
