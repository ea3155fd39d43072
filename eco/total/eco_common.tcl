# Procedures that the ECO's placement and fix stages share

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Fill goes only where new cells land: every filler and decap within a few microns of one. The boxes
# are binned on a coarse grid, since there are about 100,000 fill cells. The caller sets window,
# bin_size and fill_removed.
proc remove_fill_near {insts} {
  global block window bin_size fill_removed
  set bins [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    lassign $area x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        dict lappend bins $bx,$by $area
      }
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]
    if {![dict exists $bins $key]} continue
    foreach area [dict get $bins $key] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend fill_removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

# Start cells are locked around detailed placement, so that only new cells move, and get their
# own status back after it
proc lock_start {lock} {
  global block start_insts
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} continue
    if {$lock} {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus [lindex [dict get $start_insts $name] 3]
    }
  }
}

# Leaves of a clock gate, found from its output through the tree's buffers, each with its sinks
proc clock_leaves {gate} {
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  error "eco: clock net [$net getName] has no driver"
}
