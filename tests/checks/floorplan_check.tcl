# ============================================================================
# floorplan_check.tcl : tile and top floorplans and scan chains against targets
# ============================================================================

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization  0.58
set utilization_slack   0.015
set target_aspect       1.5
set aspect_slack        0.02
set tile_pin_layers     {M3 M5}
set tile_top_layer      M5
set top_top_layer       M7
set tile_chains         8
set top_clk_chains      7
set top_cfg_chains      1
set balance_share       0.01
set balance_flops       4
set max_channel         12.0
set sram_keep_out       2.0
set sram_end_reach      10.0
set clk_corner_reach    10.0

# Spare groups of ten cells each: tile, top
set spare_groups        {tile 35 top 27}
set spare_mix           {INVx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 BUFx2 1 TIELOx1 1}

# The reset synchronizers have no scan twin and stay out of the chains
set top_exclusions {
  {u_reset_sync.stage_[12]*}
  {u_cfg_reset_sync.stage_[12]*}
}

# Sides of the top's signal ports, first match wins
set top_port_sides {
  atom_in_*   west
  force_out_* east
  load_*      north
  unload_*    north
  reg_*       south
  rst_n       south
  cfg_rst_n   south
  cfg_clk     south
  clk         south
  scan_en     south
  test_mode   south
  scan_in*    south
  scan_out*   south
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

set platform       [input PLATFORM_DIR]
set tile_floorplan [input CHECK_TILE_FLOORPLAN]
set tile_def       [input CHECK_TILE_DEF]
set tile_lef       [input CHECK_TILE_LEF]
set top_def        [input CHECK_TOP_DEF]
set tile_flow      [input CHECK_TILE_FLOW]
set top_flow       [input CHECK_TOP_FLOW]
set report_file    [input CHECK_REPORT]

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
set passed 0
set failed 0
set report_channel [open $report_file w]

proc report {name ok figure} {
  global passed failed report_channel
  if {$ok} {
    incr passed
    set word PASS
  } else {
    incr failed
    set word FAIL
  }
  set line [format "%s  %-26s %s" $word $name $figure]
  puts $line
  puts $report_channel $line
}

# A check's body returns {ok figure}. One that stops with an error fails.
# Bodies run in a scope of their own that sees the globals of the moment.
proc check {name body} {
  set lambda [list {} "global [info globals]\n$body"]
  if {[catch {apply $lambda} result]} {
    report $name 0 "could not run: [lindex [split $result \n] 0]"
  } elseif {[llength $result] != 2 || ![string is boolean -strict [lindex $result 0]]} {
    report $name 0 "could not run: no verdict"
  } else {
    report $name {*}$result
  }
}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
proc read_file {command path} {
  if {![file readable $path]} { error "cannot read $path" }
  $command $path
}

# One design at a time. A DEF that fails to read fails every check on it.
set loaded     ""
set load_error {}

proc use_def {path} {
  global loaded load_error
  if {$loaded eq $path} {
    if {[dict exists $load_error $path]} { error [dict get $load_error $path] }
    return [ord::get_db_block]
  }
  set chip [[ord::get_db] getChip]
  if {$chip ne "NULL"} { odb::dbChip_destroy $chip }
  set loaded $path
  if {[catch {read_file read_def $path} message]} {
    dict set load_error $path "$path: $message"
    error "$path: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    dict set load_error $path "$path holds no design"
    error "$path holds no design"
  }
  return $block
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A setting of the form "set NAME VALUE" in a flow file
proc flow_setting {file name} {
  if {![file readable $file]} { error "cannot read $file" }
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp -line "^\\s*set\\s+$name\\s+(\\S+)\\s*$" $text -> value]} {
    error "no setting $name in $file"
  }
  return $value
}

# Highest and lowest routing levels that the set_routing_layers commands of
# a flow name. A range is written out or held in a setting of the flow's
# setup.tcl. Returns {} when no command sets the layers.
proc flow_layers {folder} {
  set files [glob -nocomplain $folder/*.tcl]
  if {![llength $files]} { error "no flow scripts in $folder" }
  set tech    [ord::get_db_tech]
  set top     ""
  set highest 0
  set lowest  99
  foreach file [lsort $files] {
    set text [read [set channel [open $file]]]
    close $channel
    foreach line [regexp -all -inline -line {^\s*set_routing_layers\s.*$} $text] {
      set ranges [regexp -all -inline {\-(?:signal|clock)\s+(\S+)} $line]
      if {![llength $ranges]} { error "unparsed line in [file tail $file]: [string trim $line]" }
      foreach {option range} $ranges {
        if {[regexp {^\$(\w+)$} $range -> name]} {
          set range [flow_setting $folder/setup.tcl $name]
        }
        if {![regexp {^(\w+)-(\w+)$} $range -> bottom upper]} {
          error "unparsed line in [file tail $file]: [string trim $line]"
        }
        foreach name [list $bottom $upper] {
          set layer [$tech findLayer $name]
          if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
            error "[file tail $file] names no routing layer $name"
          }
        }
        set lowest [expr {min($lowest, [[$tech findLayer $bottom] getRoutingLevel])}]
        set level  [[$tech findLayer $upper] getRoutingLevel]
        if {$level > $highest} {
          set highest $level
          set top     $upper
        }
      }
    }
  }
  if {$top eq ""} { return {} }
  list $top $lowest
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]
}

proc is_scan_flop {master} {
  expr {[is_flop $master] && [$master findMTerm SI] ne "NULL"}
}

# Spare groups of a level: the mix, tied inputs, open outputs, no flop and
# no cell on a scan chain. A DEF does not carry dont_touch, so that is not
# read here.
proc spares {block prefix} {
  global spare_groups spare_mix chain_of
  set groups {}
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_${prefix}_(\\d+_\\d+)_" $name -> group]} continue
    set master [$inst getMaster]
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} kind
    dict lappend groups $group $kind
    if {[is_flop $master]} { lappend faults "$name is a flop" }
    if {[info exists chain_of($name)]} { lappend faults "$name is on a scan chain" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set tied 0
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
          }
        }
        if {!$tied} { lappend faults "$name/[[$iterm getMTerm] getName] is not tied low" }
      } elseif {$kind ne "TIELOx1" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend faults "$name/[[$iterm getMTerm] getName] drives a load"
      }
    }
  }
  set want [dict get $spare_groups $prefix]
  dict for {group kinds} $groups {
    set count [dict create]
    foreach kind $kinds { dict incr count $kind }
    foreach {kind number} $spare_mix {
      if {![dict exists $count $kind] || [dict get $count $kind] != $number} {
        lappend faults "group $group does not hold $number $kind"
      }
    }
    if {[llength $kinds] != [tcl::mathop::+ {*}[dict values [dict create {*}$spare_mix]]]} {
      lappend faults "group $group holds [llength $kinds] cells"
    }
  }
  if {[dict size $groups] != $want} { lappend faults "[dict size $groups] groups, $want wanted" }
  set figure "[dict size $groups] groups of [expr {[llength $spare_mix] / 2}] kinds, [llength [concat {*}[dict values $groups]]] cells"
  if {[llength $faults]} { append figure "; [llength $faults] faults, first: [lindex $faults 0]" }
  list [expr {![llength $faults]}] $figure
}

# A cell with one signal input and one output passes the chain on
proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![info exists repeaters($name)]} {
    set inputs  0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      switch [$mterm getIoType] {
        INPUT   { incr inputs }
        OUTPUT  { incr outputs }
        default { incr inputs 2 }
      }
    }
    set repeaters($name) [expr {![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return $repeaters($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Loads of a net through repeaters that belong to a scan path, as
# {kind object}: flop (an SI pin), block (a scan_in pin of a block) or port
# (a scan_out port)
proc scan_loads {net} {
  set loads {}
  set todo  [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[is_repeater $master]} {
        lappend todo [output_net $inst]
      } elseif {$pin eq "SI" && [is_scan_flop $master]} {
        lappend loads [list flop $iterm]
      } elseif {[$master isBlock] && [string match {scan_in*} $pin]} {
        lappend loads [list block $iterm]
      }
    }
  }
  return $loads
}

proc load_name {load} {
  lassign $load kind object
  if {$kind eq "port"} { return [$object getName] }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# Flops of the chain from one port to the other, in shift order
proc trace_chain {block in_port out_port} {
  set port [$block findBTerm $in_port]
  if {$port eq "NULL"} { error "no port $in_port" }
  set net   [$port getNet]
  set flops {}
  set from  $in_port
  array set seen {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "$in_port: [llength $loads] scan loads after $from ([join [lmap load [lrange $loads 0 2] {load_name $load}] {, }])"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne $out_port} { error "$in_port ends on [$object getName]" }
      return $flops
    }
    if {$kind ne "flop"} { error "$in_port runs into [load_name [lindex $loads 0]]" }
    set inst [$object getInst]
    set from [$inst getName]
    if {[info exists seen($from)]} { error "$in_port loops at $from" }
    set seen($from) 1
    lappend flops $inst
    set net [output_net $inst]
  }
}

# The port that clocks a pin, back through repeaters and clock gates
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { set port "(open)"; break }
    set name [$net getName]
    if {[info exists clock_ports($name)]} { set port $clock_ports($name); break }
    lappend path $name
    set bterms [$net getBTerms]
    if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { set port "(undriven)"; break }
    set master [$driver getMaster]
    if {[is_repeater $master]} {
      set net [input_net $driver]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      set port "([$master getName])"
      break
    }
  }
  if {![info exists port]} { set port "(too deep)" }
  foreach name $path { set clock_ports($name) $port }
  return $port
}

# Chains traced from port pairs, with their flops marked. Returns
# {lengths faults}.
proc trace_chains {block pairs} {
  global chain_of
  set lengths {}
  set faults  {}
  foreach {in_port out_port} $pairs {
    if {[catch {trace_chain $block $in_port $out_port} flops]} {
      lappend faults $flops
      lappend lengths 0
      continue
    }
    foreach flop $flops { lappend chain_of([$flop getName]) $in_port }
    lappend lengths [llength $flops]
  }
  list $lengths $faults
}

proc balance {lengths} {
  global balance_share balance_flops
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set limit    [expr {max($balance_flops, int(ceil($balance_share * $longest)))}]
  list [expr {$shortest > 0 && $longest - $shortest <= $limit}] \
    "lengths $shortest to $longest, spread [expr {$longest - $shortest}] of at most $limit"
}

# Flops on no chain or more than one, and excluded flops on a chain
proc coverage {block exclusions} {
  global chain_of
  set total    0
  set excluded 0
  set faults   {}
  foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    set name [$inst getName]
    set count [expr {[info exists chain_of($name)] ? [llength $chain_of($name)] : 0}]
    set kept 0
    foreach pattern $exclusions {
      if {[string match $pattern $name]} { set kept 1 }
    }
    if {$kept} {
      incr excluded
      if {$count} { lappend faults "$name is excluded but on a chain" }
      continue
    }
    incr total
    if {$count != 1} { lappend faults "$name on $count chains" }
  }
  set figure "[expr {$total - [llength $faults]}] of $total flops on one chain each, $excluded excluded"
  if {[llength $faults]} {
    append figure "; first fault: [lindex $faults 0]"
  }
  list [expr {$total > 0 && ![llength $faults]}] $figure
}

# Clock ports of each chain's flops
proc chain_domains {block pairs expected} {
  global chain_of
  foreach {in_port out_port} $pairs { set ports($in_port) {} }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists chain_of($name)]} continue
    set port [clock_port [$inst findITerm CLK]]
    foreach chain $chain_of($name) {
      if {$port ni $ports($chain)} { lappend ports($chain) $port }
    }
  }
  set faults {}
  foreach {in_port out_port} $pairs clock $expected {
    if {$ports($in_port) ne [list $clock]} {
      lappend faults "$in_port on {[join $ports($in_port) {, }]}"
    }
  }
  if {[llength $faults]} {
    return [list 0 "chains off their clock: [llength $faults], first [lindex $faults 0]"]
  }
  list 1 "[expr {[llength $pairs] / 2}] chains, each on [join [lsort -unique $expected] { or }] alone"
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name ni $layers} { lappend layers $name }
    }
  }
  return $layers
}

proc signal_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports $bterm
  }
  return $ports
}

# Boxes as {x0 y0 x1 y1}
proc corners {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
check "views" {
  read_file read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_file read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  list 1 "technology and L, SL, R cell LEF read"
}

# ============================================================================
# Tile
# ============================================================================
# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
check "tile.setting.utilization" {
  set value [flow_setting $tile_flow/setup.tcl utilization]
  list [expr {abs($value - $target_utilization) <= $utilization_slack}] \
    "utilization $value, target $target_utilization"
}

# Each plain flop counts at the size of its scan twin, and well taps not at all
check "tile.utilization" {
  set block [use_def $tile_floorplan]
  set db    [ord::get_db]
  set area  0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    if {[regexp {^DFFHQN(x[123]_ASAP7_75t_.*)$} [$master getName] -> tail]} {
      set master [$db findMaster SDFH$tail]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  if {!$cells || $core_area <= 0} { error "no cells or no core" }
  set share [expr {$area / $core_area}]
  list [expr {abs($share - $target_utilization) <= $utilization_slack}] \
    [format "%.1f%% (%d cells, %.1f of %.1f um2), target %.1f +- %.1f" \
      [expr {100 * $share}] $cells $area $core_area [expr {100 * $target_utilization}] \
      [expr {100 * $utilization_slack}]]
}

check "tile.setting.aspect" {
  set width  [flow_setting $tile_flow/setup.tcl die_width]
  set height [flow_setting $tile_flow/setup.tcl die_height]
  set value  [expr {$height / $width}]
  list [expr {abs($value / $target_aspect - 1) <= $aspect_slack}] \
    [format "die %s x %s um, aspect %.3f, target %.1f" $width $height $value $target_aspect]
}

check "tile.aspect" {
  set block [use_def $tile_def]
  set core  [$block getCoreArea]
  set ratio [expr {double([$core dy]) / [$core dx]}]
  list [expr {abs($ratio / $target_aspect - 1) <= $aspect_slack}] \
    [format "core %.3f x %.3f um, height %.3f times the width, target %.1f +- %.0f%%" \
      [microns [$core dx]] [microns [$core dy]] $ratio $target_aspect [expr {100 * $aspect_slack}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
check "tile.pins.edge" {
  set block [use_def $tile_def]
  set die   [$block getDieArea]
  set off   {}
  set ports [signal_ports $block]
  foreach bterm $ports {
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} { lappend off [$bterm getName] }
  }
  list [expr {[llength $ports] && ![llength $off]}] \
    "[expr {[llength $ports] - [llength $off]}] of [llength $ports] signal pins on the south edge[expr {[llength $off] ? ", off: [lrange $off 0 4]" : ""}]"
}

check "tile.pins.layers" {
  set block [use_def $tile_def]
  set counts [dict create]
  set off {}
  foreach bterm [signal_ports $block] {
    set layers [pin_layers $bterm]
    foreach layer $layers { dict incr counts $layer }
    if {[llength $layers] != 1 || [lindex $layers 0] ni $tile_pin_layers} {
      lappend off "[$bterm getName] on [join $layers +]"
    }
  }
  set figure [join [lmap {layer count} $counts { string cat "$count on $layer" }] ", "]
  if {[llength $off]} { append figure "; off: [lrange $off 0 4]" }
  list [expr {[dict size $counts] && ![llength $off]}] $figure
}

# The order is the floorplan script's pin groups, each pattern's ports in
# dictionary order, west to east
check "tile.pins.order" {
  set script $tile_flow/floorplan.tcl
  if {![file readable $script]} { error "cannot read $script" }
  set text [read [set channel [open $script]]]
  close $channel
  if {![regexp {\nset pin_groups \{\n(.*?)\n\}} $text -> groups]} { error "no pin_groups in $script" }
  set block [use_def $tile_def]
  set names [lmap bterm [signal_ports $block] { $bterm getName }]

  set order {}
  foreach group $groups {
    foreach pattern $group {
      set glob  [string map {[ \\[ ] \\]} $pattern]
      set found [lsearch -all -inline -glob $names $glob]
      if {![llength $found]} { error "pin group pattern $pattern names no pin" }
      lappend order {*}[lsort -dictionary $found]
    }
  }
  if {[lsort $order] ne [lsort $names]} {
    error "the pin groups list [llength [lsort -unique $order]] of [llength $names] pins"
  }

  set placed {}
  foreach bterm [signal_ports $block] {
    set box [$bterm getBBox]
    lappend placed [list [$bterm getName] [expr {[$box xMin] + [$box xMax]}]]
  }
  set placed [lsort -integer -index 1 $placed]
  set fault ""
  for {set index 0} {$index < [llength $order]} {incr index} {
    lassign [lindex $placed $index] name x
    if {$name ne [lindex $order $index]} {
      set fault "pin [expr {$index + 1}] from the west is $name, not [lindex $order $index]"
      break
    }
    if {$index && $x == [lindex $placed $index-1 1]} {
      set fault "$name shares its x with [lindex $placed $index-1 0]"
      break
    }
  }
  if {$fault ne ""} { return [list 0 $fault] }
  list 1 "[llength $order] pins west to east in the order of [file tail $script]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
check "tile.setting.layers" {
  set layers [flow_layers $tile_flow]
  if {![llength $layers]} { return [list 0 "no set_routing_layers in $tile_flow, target $tile_top_layer"] }
  lassign $layers top lowest
  list [expr {$top eq $tile_top_layer && $lowest >= 1}] "set_routing_layers reach $top, target $tile_top_layer"
}

check "tile.layers.pins" {
  set block [use_def $tile_def]
  set limit [[[ord::get_db_tech] findLayer $tile_top_layer] getRoutingLevel]
  set above {}
  set highest 0
  foreach bterm [$block getBTerms] {
    foreach layer [pin_layers $bterm] {
      set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
      set highest [expr {max($highest, $level)}]
      if {$level > $limit} { lappend above "[$bterm getName] on $layer" }
    }
  }
  list [expr {$highest > 0 && ![llength $above]}] \
    "highest pin layer M$highest, limit $tile_top_layer[expr {[llength $above] ? ", above: [lrange $above 0 4]" : ""}]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set tile_pairs {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  lappend tile_pairs "scan_in\[$chain\]" "scan_out\[$chain\]"
}
array unset chain_of
set tile_lengths {}

check "tile.scan.chains" {
  set block [use_def $tile_def]
  lassign [trace_chains $block $tile_pairs] tile_lengths faults
  if {[llength $faults]} { return [list 0 "[llength $faults] broken, first: [lindex $faults 0]"] }
  list 1 "$tile_chains chains of [join $tile_lengths {, }] flops"
}

check "tile.scan.coverage" {
  coverage [use_def $tile_def] {}
}

check "tile.scan.balance" {
  if {![llength $tile_lengths]} { error "no chain traced" }
  balance $tile_lengths
}

check "tile.scan.domains" {
  chain_domains [use_def $tile_def] $tile_pairs [lrepeat $tile_chains clk]
}

check "tile.spares" {
  spares [use_def $tile_def] tile
}

# ============================================================================
# Top
# ============================================================================
check "top.views" {
  read_file read_lef $platform/lef/fakeram_256x128.lef
  read_file read_lef $tile_lef
  list 1 "SRAM and tile abstracts read"
}

proc tiles {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pie_tile"} continue
    if {![regexp {^u_tile_(\d+)$} [$inst getName] -> number]} { error "stray tile [$inst getName]" }
    dict set found $number $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
    error "tiles [lsort -integer [dict keys $found]], not 0 to 7"
  }
  return $found
}

proc srams {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "pie_tile"} continue
    if {![regexp {^u_(atom|sum)_sram_(\d+)\.} [$inst getName] -> group number]} {
      error "stray block [$inst getName]"
    }
    dict lappend found $group $inst
  }
  foreach group {atom sum} {
    if {![dict exists $found $group] || [llength [dict get $found $group]] != 4} {
      error "the $group group holds [expr {[dict exists $found $group] ? [llength [dict get $found $group]] : 0}] SRAMs, not 4"
    }
  }
  return $found
}

# North edge of the south row and south edge of the north row
proc spine {tiles} {
  set south [tcl::mathfunc::max {*}[lmap number {4 5 6 7} { [[dict get $tiles $number] getBBox] yMax }]]
  set north [tcl::mathfunc::min {*}[lmap number {0 1 2 3} { [[dict get $tiles $number] getBBox] yMin }]]
  if {$north <= $south} { error "the rows overlap" }
  list $south $north
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
check "top.tiles.orientation" {
  set tiles [tiles [use_def $top_def]]
  set wrong {}
  dict for {number inst} $tiles {
    set want [expr {$number < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} { lappend wrong "u_tile_$number [$inst getOrient]" }
  }
  if {[llength $wrong]} { return [list 0 "wrong: [join $wrong {, }]"] }
  list 1 "u_tile_0-3 R0, u_tile_4-7 MX"
}

check "top.tiles.rows" {
  set tiles [tiles [use_def $top_def]]
  lassign [spine $tiles] south north
  set faults {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set ys [lsort -unique [lmap number $row { [[dict get $tiles $number] getBBox] yMin }]]
    if {[llength $ys] != 1} { lappend faults "u_tile_[lindex $row 0]-[lindex $row end] not in one row" }
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      if {[[[dict get $tiles $west] getBBox] xMin] >= [[[dict get $tiles $east] getBBox] xMin]} {
        lappend faults "u_tile_$west not west of u_tile_$east"
      }
    }
  }
  foreach number {0 1 2 3} {
    set north_x [[[dict get $tiles $number] getBBox] xMin]
    set south_x [[[dict get $tiles [expr {$number + 4}]] getBBox] xMin]
    if {$north_x != $south_x} { lappend faults "u_tile_$number and u_tile_[expr {$number + 4}] in different columns" }
  }
  if {[llength $faults]} { return [list 0 [join $faults {, }]] }
  list 1 [format "north row 0-3 and south row 4-7 west to east, spine %.1f um high" [microns [expr {$north - $south}]]]
}

check "top.tiles.channels" {
  set tiles [tiles [use_def $top_def]]
  set gaps {}
  foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      lappend gaps [microns [expr {[[[dict get $tiles $east] getBBox] xMin] - [[[dict get $tiles $west] getBBox] xMax]}]]
    }
  }
  set widest   [tcl::mathfunc::max {*}$gaps]
  set narrowest [tcl::mathfunc::min {*}$gaps]
  list [expr {$widest <= $max_channel && $narrowest >= 0}] \
    [format "channels %.3f to %.3f um, limit %.1f" $narrowest $widest $max_channel]
}

check "top.tiles.pins" {
  set tiles [tiles [use_def $top_def]]
  set faults {}
  set count 0
  dict for {number inst} $tiles {
    set box  [$inst getBBox]
    set edge [expr {$number < 4 ? [$box yMin] : [$box yMax]}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr count
      set pin [$iterm getBBox]
      set touches [expr {$number < 4 ? [$pin yMin] == $edge : [$pin yMax] == $edge}]
      if {!$touches} { lappend faults "u_tile_$number/[[$iterm getMTerm] getName]" }
    }
  }
  if {!$count} { error "the tiles have no signal pins" }
  if {[llength $faults]} { return [list 0 "[llength $faults] pins away from the spine, first [lindex $faults 0]"] }
  list 1 "$count pins of 8 tiles on the edge facing the spine"
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
check "top.setting.sram_halo" {
  set value [flow_setting $top_flow/setup.tcl sram_halo]
  list [expr {$value >= $sram_keep_out}] "sram_halo $value um, target at least $sram_keep_out"
}

check "top.sram.keep_out" {
  set block [use_def $top_def]
  set srams [srams $block]
  set keep  [expr {round($sram_keep_out * [$block getDbUnitsPerMicron])}]
  set rings {}
  foreach inst [concat {*}[dict values $srams]] {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend rings [$inst getName] [list [expr {$x0 - $keep}] [expr {$y0 - $keep}] [expr {$x1 + $keep}] [expr {$y1 + $keep}]]
  }
  set faults {}
  foreach row [$block getRows] {
    foreach {name ring} $rings {
      if {[overlaps [corners [$row getBBox]] $ring]} { lappend faults "row [$row getName] by $name" }
    }
  }
  set rows [llength $faults]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach {name ring} $rings {
      if {[overlaps [corners [$inst getBBox]] $ring]} { lappend faults "[$inst getName] by $name" }
    }
  }
  set figure "$rows rows and [expr {[llength $faults] - $rows}] cells within $sram_keep_out um of 8 SRAMs"
  if {[llength $faults]} { append figure ", first [lindex $faults 0]" }
  list [expr {![llength $faults]}] $figure
}

check "top.sram.placement" {
  set block [use_def $top_def]
  set srams [srams $block]
  lassign [spine [tiles $block]] south north
  set die [$block getDieArea]
  set faults {}
  foreach group {atom sum} {
    set west($group) [tcl::mathfunc::min {*}[lmap inst [dict get $srams $group] { [$inst getBBox] xMin }]]
    set east($group) [tcl::mathfunc::max {*}[lmap inst [dict get $srams $group] { [$inst getBBox] xMax }]]
    foreach inst [dict get $srams $group] {
      set box [$inst getBBox]
      if {[$box yMin] < $south || [$box yMax] > $north} { lappend faults "[$inst getName] outside the spine" }
    }
  }
  set atom_reach [microns [expr {$west(atom) - [$die xMin]}]]
  set sum_reach  [microns [expr {[$die xMax] - $east(sum)}]]
  if {$east(atom) >= $west(sum)} { lappend faults "the groups overlap" }
  if {$atom_reach > $sram_end_reach} { lappend faults "stored-atom group [format %.1f $atom_reach] um from the west edge" }
  if {$sum_reach > $sram_end_reach} { lappend faults "force-sum group [format %.1f $sum_reach] um from the east edge" }
  if {[llength $faults]} { return [list 0 [join $faults {, }]] }
  list 1 [format "stored-atom group %.1f um from the west edge, force-sum group %.1f um from the east, limit %.1f" \
    $atom_reach $sum_reach $sram_end_reach]
}

# Upright, and in each pair of a group the two SRAMs face their pins
# across the channel between them
check "top.sram.orientation" {
  set srams [srams [use_def $top_def]]
  set faults {}
  foreach group {atom sum} {
    set placed [lsort -integer -index 1 [lmap inst [dict get $srams $group] { list $inst [[$inst getBBox] xMin] }]]
    set index 0
    foreach item $placed {
      set inst [lindex $item 0]
      if {[$inst getOrient] ni {R0 MY}} { lappend faults "[$inst getName] [$inst getOrient]" }
      set box  [$inst getBBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set sides {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set side [expr {[$pin xMin] + [$pin xMax] < 2 * $middle ? "west" : "east"}]
        if {$side ni $sides} { lappend sides $side }
      }
      set want [expr {$index % 2 ? "west" : "east"}]
      if {$sides ne [list $want]} { lappend faults "[$inst getName] pins $sides, not $want" }
      incr index
    }
  }
  if {[llength $faults]} { return [list 0 "faults: [llength $faults], first [lindex $faults 0]"] }
  list 1 "8 SRAMs upright, pins of each pair facing across its channel"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_side {bterm die} {
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

check "top.pins.sides" {
  set block [use_def $top_def]
  set die [$block getDieArea]
  set faults {}
  set counts [dict create]
  set ports [signal_ports $block]
  foreach bterm $ports {
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $top_port_sides {
      if {[string match $pattern $name]} { set want $side; break }
    }
    if {$want eq ""} { lappend faults "$name has no stated side"; continue }
    set side [port_side $bterm $die]
    dict incr counts $side
    if {$side ne $want} { lappend faults "$name $side, not $want" }
  }
  set figure [join [lmap {side count} $counts { string cat "$count $side" }] ", "]
  if {[llength $faults]} { append figure "; [llength $faults] off, first [lindex $faults 0]" }
  list [expr {[llength $ports] && ![llength $faults]}] $figure
}

check "top.pins.clk" {
  set block [use_def $top_def]
  set clk [$block findBTerm clk]
  if {$clk eq "NULL"} { error "no clk port" }
  set die  [$block getDieArea]
  set side [port_side $clk $die]
  set reach [microns [expr {[[$clk getBBox] xMin] - [$die xMin]}]]
  list [expr {$side eq "south" && $reach <= $clk_corner_reach}] \
    [format "clk on the %s edge %.3f um from the southwest corner, limit %.1f" $side $reach $clk_corner_reach]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
check "top.setting.layers" {
  set layers [flow_layers $top_flow]
  if {![llength $layers]} { return [list 0 "no set_routing_layers in $top_flow, target $top_top_layer"] }
  lassign $layers top lowest
  list [expr {$top eq $top_top_layer && $lowest >= 1}] "set_routing_layers reach $top, target $top_top_layer"
}

# The supply pins are the bumps on M9 and stand apart
check "top.layers.pins" {
  set block [use_def $top_def]
  set limit [[[ord::get_db_tech] findLayer $top_top_layer] getRoutingLevel]
  set above {}
  set highest 0
  foreach bterm [signal_ports $block] {
    foreach layer [pin_layers $bterm] {
      set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
      set highest [expr {max($highest, $level)}]
      if {$level > $limit} { lappend above "[$bterm getName] on $layer" }
    }
  }
  list [expr {$highest > 0 && ![llength $above]}] \
    "highest signal pin layer M$highest, limit $top_top_layer[expr {[llength $above] ? ", above: [lrange $above 0 4]" : ""}]"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Ports 64 to 70 carry the clk chains and 71 the cfg_clk chain
set top_pairs  {}
set top_clocks {}
for {set chain 0} {$chain < $top_clk_chains + $top_cfg_chains} {incr chain} {
  set port [expr {8 * 8 + $chain}]
  lappend top_pairs "scan_in\[$port\]" "scan_out\[$port\]"
  lappend top_clocks [expr {$chain < $top_clk_chains ? "clk" : "cfg_clk"}]
}
array unset chain_of
set top_lengths {}

check "top.scan.chains" {
  set block [use_def $top_def]
  set scan 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]]} { incr scan }
  }
  if {!$scan} { return [list 0 "the top holds no scan flop: not stitched"] }
  lassign [trace_chains $block $top_pairs] top_lengths faults
  if {[llength $faults]} { return [list 0 "[llength $faults] broken, first: [lindex $faults 0]"] }
  list 1 "clk chains of [join [lrange $top_lengths 0 end-1] {, }] and a cfg_clk chain of [lindex $top_lengths end] flops"
}

check "top.scan.coverage" {
  coverage [use_def $top_def] $top_exclusions
}

check "top.scan.balance" {
  if {![llength $top_lengths]} { error "no chain traced" }
  balance [lrange $top_lengths 0 [expr {$top_clk_chains - 1}]]
}

check "top.scan.domains" {
  chain_domains [use_def $top_def] $top_pairs $top_clocks
}

check "top.spares" {
  spares [use_def $top_def] top
}

# Port pair 8t+c serves chain c of tile t, through repeaters only
check "top.scan.tiles" {
  set block [use_def $top_def]
  set tiles [tiles $block]
  set faults {}
  dict for {number inst} $tiles {
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
      set port [expr {8 * $number + $chain}]
      set in    [$block findBTerm "scan_in\[$port\]"]
      set loads {}
      if {$in ne "NULL"} { set loads [scan_loads [$in getNet]] }
      set want "u_tile_$number/scan_in\[$chain\]"
      if {[llength $loads] != 1 || [load_name [lindex $loads 0]] ne $want} {
        lappend faults "scan_in\[$port\] reaches [join [lmap load $loads {load_name $load}] {, }] in place of $want"
      }
      set out   [$inst findITerm "scan_out\[$chain\]"]
      set loads {}
      if {$out ne "NULL"} { set loads [scan_loads [$out getNet]] }
      if {[llength $loads] != 1 || [load_name [lindex $loads 0]] ne "scan_out\[$port\]"} {
        lappend faults "u_tile_$number/scan_out\[$chain\] reaches [join [lmap load $loads {load_name $load}] {, }] in place of scan_out\[$port\]"
      }
    }
  }
  if {[llength $faults]} { return [list 0 "faults: [llength $faults], first [lindex $faults 0]"] }
  list 1 "64 tile chains each on their own port pair"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set line "$passed passed, $failed failed"
puts $line
puts $report_channel $line
close $report_channel
exit [expr {$failed > 0}]
