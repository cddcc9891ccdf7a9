# ============================================================================
# eco_patch.tcl : netlist edits of a functional ECO on a routed database
# ============================================================================
# The patch file of eco/cone_patch.py is a list of the commands below. Names
# of new cells and nets are those of the patch; base cells keep theirs.

set eco_added     {}
set eco_registers {}
set eco_touched   {}
set eco_released  {}

proc eco_block {} { ord::get_db_block }

# The database keeps a bracket of a flattened name escaped, as the netlist
# that it was read from did
proc eco_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_inst {name} {
  set inst [[eco_block] findInst [eco_name $name]]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL"} { lappend ::eco_touched [$net getName] }
}

# A net of the patch: a pin of a base cell names the net it drives, a port
# the net behind its input buffer, and a new net is made on first use
proc eco_net {kind args} {
  set block [eco_block]
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    pin {
      lassign $args inst_name pin_name
      set net [[[eco_inst $inst_name] findITerm $pin_name] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $args 0]] getNet]
    }
  }
  if {$net eq "NULL"} { error "eco_net: $kind $args has no net" }
  return $net
}

# Registers become the scan flop of their size and flavour at once
proc eco_cell {name master} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} {
    set master SDFHx${size}_ASAP7_75t_$flavour
    lappend ::eco_registers [eco_name $name]
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "eco_cell: no master $master" }
  odb::dbInst_create [eco_block] $cell [eco_name $name]
  lappend ::eco_added [eco_name $name]
}

proc eco_connect {inst_name pin_name kind args} {
  set net [eco_net $kind {*}$args]
  [[eco_inst $inst_name] findITerm $pin_name] connect $net
  eco_touch $net
}

# A base register's input moves to the patched cone; its old net is kept
# for the sweep
proc eco_reconnect {inst_name pin_name kind args} {
  set term [[eco_inst $inst_name] findITerm $pin_name]
  set old [$term getNet]
  $term disconnect
  lappend ::eco_released $old
  set net [eco_net $kind {*}$args]
  $term connect $net
  eco_touch $net
}

proc eco_output {inst_name pin_name load_name load_pin} {
  error "eco_output: $inst_name/$pin_name feeds base cell $load_name/$load_pin, which the patch does not cover"
}

proc eco_register {inst_name} {}

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------
# Cells whose outputs nobody reads any more go, back through their inputs.
# Registers, clock gates and macros stay. Returns the removed names.
proc eco_sweep {nets} {
  set removed {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[catch {$net getName}]} continue
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} continue
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG)} $master] || [[$driver getMaster] isBlock]} continue
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend nets {*}$inputs
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the placed pins it shares nets with,
# in a few rounds, so that cells between new cells follow their neighbours
proc eco_seed_places {names rounds} {
  set block [eco_block]
  set places {}
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name $names {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst} continue
          set other_name [$cell getName]
          if {[dict exists $places $other_name]} {
            lassign [dict get $places $other_name] x y
          } elseif {[$cell isPlaced]} {
            lassign [$cell getLocation] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
        foreach port [$net getBTerms] {
          lassign [$port getFirstPinLocation] found x y
          if {$found} { lappend xs $x; lappend ys $y }
        }
      }
      if {[llength $xs]} {
        dict set places $name [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
  foreach name $names {
    if {![dict exists $places $name]} { error "eco_seed_places: $name touches no placed cell" }
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------
# Whether a pin's clock comes from the clk port through buffers alone
proc eco_ungated {term} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} { return 0 }
    foreach port [$net getBTerms] { return [expr {[$port getName] eq "clk"}] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { set term $pin }
    }
  }
  return 0
}

# The new registers are grouped by the clock leaf of the nearest base scan
# flop that the tree clocks ungated from clk, a few to a group. Each group
# gets a leaf buffer of its own, of the same cell as that leaf's and hung
# on the same branch, so that it arrives with its neighbours. Loading the
# base leaves instead broke the 60 ps clock slew limit on 33 pins.
set eco_leaf_share 8

proc eco_clock_registers {names} {
  set block [eco_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $names [$inst getName]] >= 0} continue
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} continue
    set net [[$clock getNet] getName]
    if {![dict exists $leaves $net]} {
      if {![eco_ungated $clock]} { dict set leaves $net {} ; continue }
    } elseif {[dict get $leaves $net] eq {}} continue
    dict lappend leaves $net [$inst getLocation]
  }

  set groups {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set best ""
    set distance 1e18
    dict for {net places} $leaves {
      if {[dict exists $groups $net] && [llength [dict get $groups $net]] >= $::eco_leaf_share} continue
      foreach place $places {
        set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$d < $distance} { set distance $d; set best $net }
      }
    }
    if {$best eq ""} { error "eco_clock_registers: no ungated leaf for $name" }
    [$inst findITerm SE] connect [eco_nearest_enable $x $y $names]
    dict lappend groups $best $name
  }

  set index 0
  dict for {leaf members} $groups {
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    set branch [[$driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$driver getMaster] "eco_clock_$index"]
    set net [odb::dbNet_create $block "eco_clock_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach name $members {
      set inst [$block findInst $name]
      [$inst findITerm CLK] connect $net
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    lappend ::eco_added [$buffer getName]
    eco_touch $branch
    eco_touch $net
    puts "eco: [$buffer getName] ([[$driver getMaster] getName]) on [$branch getName] beside $leaf takes [llength $members] new registers"
    incr index
  }
  return $groups
}

# The scan enable net of the nearest base scan flop, a leaf of the enable's
# buffer tree
proc eco_nearest_enable {x y names} {
  set best "NULL"
  set distance 1e18
  foreach inst [[eco_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $names [$inst getName]] >= 0} continue
    lassign [$inst getLocation] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [[$inst findITerm SE] getNet]
    }
  }
  eco_touch $best
  return $best
}

# The flops of a chain in order, traced back from its output port through
# the buffers and hold cells on its links
proc eco_chain_flops {port} {
  set block [eco_block]
  set net [[$block findBTerm $port] getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $flops }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { set net [$pin getNet] }
      }
    } else {
      error "eco_chain_flops: $port passes [$inst getName]"
    }
    if {$net eq "NULL"} { error "eco_chain_flops: $port has an open link" }
  }
  error "eco_chain_flops: $port does not end"
}

# Each new register joins a chain ahead of the chain's flop nearest to it,
# never ahead of the first, so that the port links stay as they are. Only
# chains within eco_chain_spread flops of the shortest may take it, so the
# chains stay balanced, and a flop clocked ungated, as the new ones are, is
# preferred as the next in the chain, to keep the shift path's skew small.
set eco_chain_spread 8
set eco_gated_penalty 50000

proc eco_scan_insert {names in_ports} {
  set block [eco_block]
  set chains {}
  foreach port $in_ports {
    set port [string map {scan_in scan_out} $port]
    dict set chains $port [eco_chain_flops $port]
  }
  set ports [dict keys $chains]
  puts "eco: chain lengths before [join [lmap port $ports { llength [dict get $chains $port] }] { }]"

  set ungated {}
  foreach name $names {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set shortest [tcl::mathfunc::min {*}[lmap port $ports { llength [dict get $chains $port] }]]
    set best_port ""
    set best 0
    set distance 1e18
    foreach port $ports {
      set flops [dict get $chains $port]
      if {[llength $flops] >= $shortest + $::eco_chain_spread} continue
      for {set i 1} {$i < [llength $flops]} {incr i} {
        set flop [lindex $flops $i]
        lassign [$flop getLocation] fx fy
        set d [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$d >= $distance} continue
        set key [$flop getName]
        if {![dict exists $ungated $key]} { dict set ungated $key [eco_ungated [$flop findITerm CLK]] }
        if {![dict get $ungated $key]} { set d [expr {$d + $::eco_gated_penalty}] }
        if {$d < $distance} { set distance $d; set best_port $port; set best $i }
      }
    }
    set flops [dict get $chains $best_port]
    set next [lindex $flops $best]
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $link
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_scan"]
      [$inst findITerm QN] connect $output
    }
    [$next findITerm SI] connect $output
    eco_touch $link
    eco_touch $output
    dict set chains $best_port [linsert $flops $best $inst]
  }
  set lengths [lmap port $ports { llength [dict get $chains $port] }]
  puts "eco: chain lengths after [join $lengths { }]"
  return $lengths
}
