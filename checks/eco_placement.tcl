proc fail {message} {
  puts "eco_placement: FAIL: $message"
  exit 1
}

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/platform.tcl
set_thread_count 4

set pin_limit 40
set margin 5.0

foreach name {ODB NEW_CELLS NEW_NETS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "set $name to a readable file"
  }
}
if {![info exists ::env(OUT)] || $::env(OUT) eq ""} {
  fail "set OUT to the output folder"
}
set out $::env(OUT)
file mkdir $out
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ECO LISTS
proc read_list {path header} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] ne [join $header \t]} {
    fail "$path does not start with the header [join $header]"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      fail "$path line $number has [llength $fields] fields, not [llength $header]"
    }
    lappend rows $fields
  }
  if {![llength $rows]} {
    fail "$path lists nothing"
  }
  return $rows
}
set cell_rows [read_list $::env(NEW_CELLS) {instance master group}]
set net_rows [read_list $::env(NEW_NETS) {net group}]

# A listed name is taken as written, else with every backslash removed on both sides, since the
# lists can be written with or without the database's escapes.
# A stripped name that two objects share is marked, so that it is never taken for either.
set plain_insts [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ {}} [$inst getName]]
  dict set plain_insts $plain [expr {[dict exists $plain_insts $plain] ? "ambiguous" : $inst}]
}
set plain_nets [dict create]
foreach net [$block getNets] {
  set plain [string map {\\ {}} [$net getName]]
  dict set plain_nets $plain [expr {[dict exists $plain_nets $plain] ? "ambiguous" : $net}]
}

proc find_object {kind name} {
  global block plain_insts plain_nets
  if {$kind eq "cell"} {
    set object [$block findInst $name]
    set plain $plain_insts
  } else {
    set object [$block findNet $name]
    set plain $plain_nets
  }
  if {$object eq "NULL" && [dict exists $plain [string map {\\ {}} $name]]} {
    set object [dict get $plain [string map {\\ {}} $name]]
    if {$object eq "ambiguous"} {
      fail "$name names more than one $kind once backslashes are removed"
    }
  }
  return $object
}

# Centre of a pin, or of its cell when the pin has no shape
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list $x $y]
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# CELLS
set problems {}
set cells [dict create]
foreach row $cell_rows {
  lassign $row name master group
  if {[dict exists $cells $name]} {
    fail "$::env(NEW_CELLS) lists $name twice"
  }
  set inst [find_object cell $name]
  if {$inst eq "NULL"} {
    lappend problems "new cell $name is not in the database"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "new cell $name is [[$inst getMaster] getName] in the database, not $master"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "new cell $name is not placed ([$inst getPlacementStatus])"
    continue
  }
  dict set cells $name [list $inst $group]
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "eco_placement: FAIL: $problem"
  }
  fail "[llength $problems] of the [llength $cell_rows] new cells of $::env(NEW_CELLS) are missing, unplaced or of another master"
}

# Distance of each cell from the centroid of the pins it connects to. Supply and clock nets and
# nets of more than pin_limit pins are left out, because their pins lie all over the block.
set groups [dict create]
dict for {name entry} $cells {
  lassign $entry inst group
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $pin_limit} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points [port_point $bterm]
    }
  }
  set distance ""
  if {[llength $points]} {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set distance [expr {hypot($x - $centre_x, $y - $centre_y) / $dbu}]
  }
  dict lappend groups $group [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $distance]
}

proc group_line {label members} {
  global dbu
  set x_min [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set y_min [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
  set x_max [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]]
  set y_max [tcl::mathfunc::max {*}[lmap member $members {lindex $member 4}]]
  set measured [lsearch -all -inline -not -index 5 $members {}]
  set worst "-"
  set worst_cell "no net to measure"
  set mean "-"
  if {[llength $measured]} {
    set farthest [lindex [lsort -real -index 5 $measured] end]
    set worst_cell [lindex $farthest 0]
    set worst [format %.2f [lindex $farthest 5]]
    set mean [format %.2f [expr {[tcl::mathop::+ {*}[lmap member $measured {lindex $member 5}]] / [llength $measured]}]]
  }
  return [format "  %-12s %6d %8.2f %8.2f %8s %8s   %s" $label [llength $members] \
    [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] $mean $worst \
    [string map {\\ {}} $worst_cell]]
}

puts "eco_placement: $::env(ODB), [dict size $cells] new cells in [dict size $groups] groups, [llength $net_rows] new nets"
puts [format "  %-12s %6s %8s %8s %8s %8s   %s" group cells "span x" "span y" mean max "farthest from its pins (um)"]
set everything {}
foreach group [lsort [dict keys $groups]] {
  puts [group_line $group [dict get $groups $group]]
  lappend everything {*}[dict get $groups $group]
}
puts [group_line all $everything]
puts "  distance from the centroid of the connected pins, without supply, clock and nets of over $pin_limit pins"

# NETS
# A routed net is measured along the centre lines of its detailed-route segments. A net without
# wires gets the half-perimeter of its pins.
proc routed_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return $length
}

proc half_perimeter {net} {
  set points [concat [lmap iterm [$net getITerms] {pin_point $iterm}] [lmap bterm [$net getBTerms] {port_point $bterm}]]
  if {[llength $points] < 2} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set lengths {}
set listed_nets [dict create]
set unrouted 0
foreach row $net_rows {
  lassign $row name group
  if {[dict exists $listed_nets $name]} {
    fail "$::env(NEW_NETS) lists $name twice"
  }
  dict set listed_nets $name 1
  set net [find_object net $name]
  if {$net eq "NULL"} {
    lappend problems "new net $name is not in the database"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend lengths [list [string map {\\ {}} [$net getName]] $group [expr {[routed_length [$net getWire]] / double($dbu)}] routed]
  } else {
    if {$routed_nets} {
      incr unrouted
    }
    lappend lengths [list [string map {\\ {}} [$net getName]] $group [expr {[half_perimeter $net] / double($dbu)}] "half-perimeter"]
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] {
    puts "eco_placement: FAIL: $problem"
  }
  fail "[llength $problems] of the [llength $net_rows] nets of $::env(NEW_NETS) are not in the database"
}
set lengths [lsort -real -decreasing -index 2 $lengths]
if {$routed_nets} {
  puts "  the database has wires on $routed_nets nets, so new nets are measured as routed"
} else {
  puts "  the database has no wires, so new nets are measured by the half-perimeter of their pins"
}
if {$unrouted} {
  puts "  $unrouted new nets have no wires and are measured by their half-perimeter"
}
puts [format "  %-12s %8s %-14s %s" group um measure "longest new nets"]
foreach entry [lrange $lengths 0 4] {
  lassign $entry name group length measure
  puts [format "  %-12s %8.2f %-14s %s" $group $length $measure $name]
}

# PICTURE OF THE CHANGED REGION
# The new cells' outlines go to KLayout in microns, with the region that the picture shows.
set boxes_file $out/new_cells.boxes
set handle [open $boxes_file w]
set x_min [tcl::mathfunc::min {*}[lmap member $everything {lindex $member 1}]]
set y_min [tcl::mathfunc::min {*}[lmap member $everything {lindex $member 2}]]
set x_max [tcl::mathfunc::max {*}[lmap member $everything {lindex $member 3}]]
set y_max [tcl::mathfunc::max {*}[lmap member $everything {lindex $member 4}]]
set die [$block getDieArea]
set region [list [expr {max([$die xMin] / double($dbu), $x_min / double($dbu) - $margin)}] \
  [expr {max([$die yMin] / double($dbu), $y_min / double($dbu) - $margin)}] \
  [expr {min([$die xMax] / double($dbu), $x_max / double($dbu) + $margin)}] \
  [expr {min([$die yMax] / double($dbu), $y_max / double($dbu) + $margin)}]]
puts $handle "region $region"
dict for {group members} $groups {
  foreach member $members {
    puts $handle "$group [lmap value [lrange $member 1 4] {expr {$value / double($dbu)}}]"
  }
}
close $handle

set def_file $out/eco_region.def
set image_file $out/eco_region.png
write_def $def_file
set ::env(IMAGE_DEF) $def_file
set ::env(IMAGE_PNG) $image_file
set ::env(IMAGE_BOXES) $boxes_file
set ::env(IMAGE_LEFS) [concat $tech_lef $cell_lefs $macro_lefs]
file delete -force $image_file
if {[catch {exec klayout -zz -r $repository/checks/eco_region_image.py 2>@1} message]} {
  fail "KLayout could not draw the region: $message"
}
if {![file exists $image_file] || [file size $image_file] == 0} {
  fail "KLayout wrote no picture to $image_file"
}
puts [format "  region %.1f %.1f to %.1f %.1f um (new cells and %.0f um around), picture in %s" {*}$region $margin $image_file]
puts "eco_placement: pass, every new cell is placed and every new net is in the database"
