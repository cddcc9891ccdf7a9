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
