# ============================================================================
# spare_cells.tcl : spare gate groups for metal-only ECOs
# ============================================================================

# Group mix by name and master
set spare_mix {
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  nand0 NAND2x1_ASAP7_75t_L
  nand1 NAND2x1_ASAP7_75t_L
  nor0  NOR2x1_ASAP7_75t_L
  nor1  NOR2x1_ASAP7_75t_L
  aoi   AOI22x1_ASAP7_75t_L
  oai   OAI22x1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
}

# One tie cell drives all 19 inputs of its group. Repair warns that the net
# holds too many pins, and leaves it as dont_touch asks.
set spare_tie      TIELOx1_ASAP7_75t_L
set spare_tie_pin  L

# Share of the level's other placed cells, taps counted and blocks not
set spare_share_min 0.004
set spare_share_max 0.006

# ----------------------------------------------------------------------------
# Free boxes
# ----------------------------------------------------------------------------
proc spare_box_holds {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# Blocks, with their halos, and placement blockages, in dbu
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $grow west south east north
    lappend boxes [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
                        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Boxes of the spine, in microns: the band between the two rows of blocks
# that lie wholly below and above the die's middle, less a halo, cut in x
# around the blocks and blockages that reach into it. Spans narrower than
# min_width stay with the logic beside the blocks.
proc spare_spine_boxes {halo min_width} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set margin [expr {round($halo * $dbu)}]

  set bottom [$core yMin]
  set top    [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} { set bottom [expr {max($bottom, [$box yMax] + $margin)}] }
    if {[$box yMin] >= $middle} { set top [expr {min($top, [$box yMin] - $margin)}] }
  }
  if {$bottom >= $top} { error "spares: no spine between the block rows" }

  set cuts {}
  foreach box [spare_keepouts] {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $bottom || $y0 >= $top} continue
    lappend cuts [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
  }

  set boxes {}
  set x [$core xMin]
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$core xMax] [$core xMax]]]] {
    lassign $cut x0 x1
    if {$x0 - $x >= $min_width * $dbu} {
      lappend boxes [list [expr {double($x) / $dbu}] [expr {double($bottom) / $dbu}] \
                          [expr {double($x0) / $dbu}] [expr {double($top) / $dbu}]]
    }
    set x [expr {max($x, $x1)}]
  }
  if {![llength $boxes]} { error "spares: no span of the spine is $min_width um wide" }
  return $boxes
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The grid has columns x rows points at the centers of equal cells over the
# bounding box of region_boxes (microns). A point outside the boxes, on a
# block, its halo or a blockage, or off the rows is skipped. Each group is
# laid in a line on the row under its point, for detailed placement to
# legalize. Returns the new instance names.
proc place_spare_groups {prefix columns rows region_boxes} {
  global spare_mix spare_tie spare_tie_pin spare_share_min spare_share_max
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set masters {}
  foreach {name master_name} [concat $spare_mix [list tie $spare_tie]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    lappend masters $name $master
  }
  set group_width 0
  foreach {name master} $masters { incr group_width [$master getWidth] }

  # Level size before the spares
  set level_cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { incr level_cells }
  }

  set boxes [lmap box $region_boxes { lmap value $box { expr {round($value * $dbu)} } }]
  set keepouts [spare_keepouts]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]

  set created {}
  set nets    {}
  set skipped 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$x0 + round(($column + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {$y0 + round(($row + 0.5) * ($y1 - $y0) / $rows)}]

      # Point checks
      set inside 0
      foreach box $boxes {
        if {[spare_box_holds $box $x $y]} { set inside 1 }
      }
      foreach box $keepouts {
        if {[spare_box_holds $box $x $y]} { set inside 0 }
      }
      set site_row NULL
      foreach candidate [$block getRows] {
        set bounds [$candidate getBBox]
        if {[spare_box_holds [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]] $x $y]} {
          set site_row $candidate
          break
        }
      }
      if {!$inside || $site_row eq "NULL"} {
        incr skipped
        continue
      }

      # Cells in a line on the row, centered on the point
      set bounds [$site_row getBBox]
      set site   [[$site_row getSite] getWidth]
      set start  [expr {$x - $group_width / 2}]
      set start  [expr {max([$bounds xMin], min($start, [$bounds xMax] - $group_width))}]
      set start  [expr {[$bounds xMin] + $site * (($start - [$bounds xMin]) / $site)}]
      set net [odb::dbNet_create $block "spare_${prefix}_${column}_${row}_low"]
      lappend nets $net
      foreach {name master} $masters {
        set inst_name "spare_${prefix}_${column}_${row}_${name}"
        set inst [odb::dbInst_create $block $master $inst_name]
        if {$inst eq "NULL"} { error "spares: $inst_name exists already" }
        foreach term [$inst getITerms] {
          if {[$term isInputSignal] || [[$term getMTerm] getName] eq $spare_tie_pin} {
            $term connect $net
          }
        }
        $inst setOrient [$site_row getOrient]
        $inst setLocation $start [$bounds yMin]
        set box [$inst getBBox]
        $inst setLocation [expr {2 * $start - [$box xMin]}] [expr {2 * [$bounds yMin] - [$box yMin]}]
        $inst setPlacementStatus PLACED
        lappend created $inst_name
        incr start [$master getWidth]
      }
    }
  }
  # The database refuses new pins on a dont_touch cell or net, so the
  # supplies are joined first
  global_connect
  foreach name $created { [$block findInst $name] setDoNotTouch 1 }
  foreach net $nets { $net setDoNotTouch 1 }

  set groups [expr {[llength $created] / ([llength $masters] / 2)}]
  set share  [expr {double([llength $created]) / $level_cells}]
  puts [format "spares %s: %d groups, %d cells, %.2f%% of %d cells, %d of %d grid points skipped" \
    $prefix $groups [llength $created] [expr {100 * $share}] $level_cells $skipped [expr {$columns * $rows}]]
  if {$share < $spare_share_min || $share > $spare_share_max} {
    error [format "spares %s: %d cells are %.2f%% of the level, outside %.1f%% to %.1f%%" \
      $prefix [llength $created] [expr {100 * $share}] [expr {100 * $spare_share_min}] [expr {100 * $spare_share_max}]]
  }
  return $created
}
