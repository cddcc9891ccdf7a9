# ============================================================================
# scan_swap.tcl : plain flops to ASAP7 SDFH scan flops
# ============================================================================

# Each DFFHQN is replaced by the SDFH of its size and threshold under the
# same name, with SE on the enable port and SI left open for the stitch. The
# cells differ in pin count, which swapMaster refuses, so the flop is made
# anew where the old one stood. Returns the number swapped.
proc scan_swap {enable_port} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "scan_swap: [$inst getName] ($master) has no scan twin" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst getPlacementStatus]
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    if {$placed ne "NONE"} {
      $flop setOrient $orient
      $flop setOrigin $x $y
      $flop setPlacementStatus $placed
    }
    incr swapped
  }

  # A flop that the pattern missed would stay out of every chain
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
      error "scan_swap: [$inst getName] ($master) is no scan flop"
    }
  }
  return $swapped
}
