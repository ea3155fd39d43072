proc fail {message} {
  puts "spare_coverage: FAIL: $message"
  exit 1
}

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/platform.tcl
set_thread_count 4

proc limit {name default} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    return $default
  }
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    fail "$name is not a positive number: $::env($name)"
  }
  return $::env($name)
}
set gate_radius [limit GATE_RADIUS 20]
set flop_radius [limit FLOP_RADIUS 40]
set tolerance 0.01
set started [clock milliseconds]

foreach name {ODB MAP NEW_CELLS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "set $name to a readable file"
  }
}

# INPUT TABLES
proc read_table {path header} {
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
    if {[llength $fields] != [llength $header] || "" in $fields} {
      fail "$path line $number does not hold [llength $header] fields: $line"
    }
    lappend rows [list $number {*}$fields]
  }
  if {![llength $rows]} {
    fail "$path lists nothing"
  }
  return $rows
}

set spares [dict create]
foreach row [read_table $::env(MAP) {instance master type vt x_um y_um group kind clock gate net}] {
  lassign $row number name master type vt x y group kind clock gate net
  set where "$::env(MAP) line $number"
  if {![regexp {^[A-Z][A-Z0-9]*$} $type]} {
    fail "$where: type $type is not a cell family"
  }
  set expected [expr {$type eq "SDFH" ? "flop" : ([string match TIE* $type] ? "tie" : "gate")}]
  if {$kind ne $expected} {
    fail "$where: a $type spare is of kind $expected, not $kind"
  }
  if {$vt ni {LVT RVT}} {
    fail "$where: threshold $vt is neither LVT nor RVT"
  }
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    fail "$where: centre $x $y is not a pair of numbers"
  }
  if {$kind eq "flop"} {
    if {$clock ni {clk aclk}} {
      fail "$where: clock $clock is neither clk nor aclk"
    }
    if {$gate eq "-"} {
      fail "$where: a spare flop names its clock gate, or free"
    }
  } elseif {$clock ne "-" || $gate ne "-"} {
    fail "$where: a spare $kind has - for clock and gate"
  }
  if {[dict exists $spares $name]} {
    fail "$where: $name is listed twice"
  }
  dict set spares $name [list $number $master $type $vt $x $y $group $kind $clock $gate $net]
}
set new_rows [read_table $::env(NEW_CELLS) {instance master group}]

# DATABASE
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# The Liberty views tell the tree's buffers and inverters from other cells.
source $suppressions_tcl
foreach lib [corner_libs SS] {
  if {![file exists $lib]} {
    fail "missing $lib"
  }
  read_liberty $lib
}

# NAMES
# A listed name is taken as written, else with every backslash removed on both sides. A stripped
# name that two objects share is taken for neither.
set plain_names [dict create]
proc find_object {kind name} {
  global block plain_names
  set object [expr {$kind eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object ne "NULL"} {
    return $object
  }
  if {![dict exists $plain_names $kind]} {
    set names [dict create]
    foreach candidate [expr {$kind eq "cell" ? [$block getInsts] : [$block getNets]}] {
      set plain [string map {\\ {}} [$candidate getName]]
      dict set names $plain [expr {[dict exists $names $plain] ? "ambiguous" : $candidate}]
    }
    dict set plain_names $kind $names
  }
  set plain [string map {\\ {}} $name]
  if {![dict exists $plain_names $kind $plain]} {
    return NULL
  }
  set object [dict get $plain_names $kind $plain]
  if {$object eq "ambiguous"} {
    fail "$name names more than one $kind once backslashes are removed"
  }
  return $object
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]]
}

set problems {}
set new_cells [dict create]
foreach row $new_rows {
  lassign $row number name master
  set inst [find_object cell $name]
  if {$inst eq "NULL"} {
    lappend problems "new cell $name ($::env(NEW_CELLS) line $number) is not in the database"
    continue
  }
  dict set new_cells [$inst getName] 1
}

# CLOCK TREES
# Each clock net is traced up through buffers, inverters and clock gates to its port. The result is
# the port and the nearest clock gate above the net (free when there is none), or empty when the
# trace meets another cell. Every stage passed is a stage of the tree and no start cell.
set repeaters [dict create]
proc is_repeater {master} {
  global repeaters
  if {![dict exists $repeaters $master]} {
    set cell [sta::find_liberty_cell $master]
    dict set repeaters $master [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
  }
  return [dict get $repeaters $master]
}

set sources [dict create]
set stages [dict create]
proc clock_source {net} {
  global sources stages
  set key [$net getName]
  if {[dict exists $sources $key]} {
    return [dict get $sources $key]
  }
  dict set sources $key {}
  set result {}
  set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
  if {[llength $ports]} {
    set result [list [lindex $ports 0] free]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        dict set stages [$inst getName] 1
        set input [$inst findITerm CLK]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set above [clock_source [$input getNet]]
          if {[llength $above]} {
            set result [list [lindex $above 0] [string map {\\ {}} [$inst getName]]]
          }
        }
      } elseif {[is_repeater $master]} {
        dict set stages [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set result [clock_source [$input getNet]]
          }
        }
      }
      break
    }
  }
  dict set sources $key $result
  return $result
}

# START CELLS
set start_cells [dict create]
set flops {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      clock_source [$iterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [string match TIE* $master] || [string match ICG* $master]} continue
  if {[dict exists $new_cells $name] || [dict exists $stages $name]} continue
  dict set start_cells $name [centre $inst]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    lappend flops $inst
  }
}
if {![dict size $start_cells]} {
  fail "$::env(ODB) holds no start logic cell"
}

# MAP AGAINST THE DATABASE
dict for {name entry} $spares {
  lassign $entry number master type vt x y group kind clock gate net
  set inst [find_object cell $name]
  if {$inst eq "NULL"} {
    lappend problems "spare $name is not in the database"
    continue
  }
  set actual [[$inst getMaster] getName]
  if {$actual ne $master} {
    lappend problems "spare $name is $actual in the database, not $master"
  }
  if {![string match ${type}x* $master]} {
    lappend problems "spare $name of type $type is a $master"
  }
  if {![regexp {_([A-Z]+)$} $master -> suffix] || ![info exists vt_name($suffix)] || $vt_name($suffix) ne $vt} {
    lappend problems "spare $name is listed as $vt but is a $master"
  }
  if {![dict exists $new_cells [$inst getName]]} {
    lappend problems "spare $name is not listed in $::env(NEW_CELLS)"
  }
  lassign [centre $inst] centre_x centre_y
  if {abs($centre_x - $x) > $tolerance || abs($centre_y - $y) > $tolerance} {
    lappend problems [format "spare %s has its centre at %.3f %.3f um, not at %s %s" $name $centre_x $centre_y $x $y]
  }
  dict set spares $name [lreplace $entry 4 5 $centre_x $centre_y]

  # A tie cell whose output is free is listed with the net -
  if {$kind eq "tie" && $net eq "-"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend problems "spare $name is listed with a free output but drives [[$iterm getNet] getName]"
      }
    }
    continue
  }
  set listed [find_object net $net]
  if {$listed eq "NULL"} {
    lappend problems "net $net of spare $name is not in the database"
    continue
  }
  if {$kind eq "flop"} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne $listed} {
      lappend problems "spare flop $name is not clocked from $net"
      continue
    }
    set source [clock_source $listed]
    if {[list $clock $gate] ne $source} {
      set found [expr {[llength $source] ? "[lindex $source 0] under [lindex $source 1]" : "no clock port"}]
      lappend problems "clock net $net of spare flop $name traces to $found, not $clock under $gate"
    }
  } else {
    set side [expr {$kind eq "gate" ? "an input" : "the output"}]
    set pins [lmap iterm [$inst getITerms] {
      expr {($kind eq "gate" ? [$iterm isInputSignal] : [$iterm isOutputSignal]) ? [$iterm getNet] : [continue]}
    }]
    if {$listed ni $pins} {
      lappend problems "net $net is not on $side of spare $name"
    }
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "spare_coverage: FAIL: $problem"
  }
  fail "$::env(MAP) and $::env(NEW_CELLS) disagree with $::env(ODB) in [llength $problems] places"
}

# NEAREST SPARE
# Cells and spares are sorted into squares of about one spare pitch. Each square of cells collects
# the spares that can be nearest to some point of it, with a bound on its worst distance. Squares
# are measured from the largest bound down, and the search stops at a bound that cannot raise the
# worst distance found.
proc worst_coverage {cells points} {
  set xs [concat [lmap {name x y} $cells {set x}] [lmap {x y} $points {set x}]]
  set ys [concat [lmap {name x y} $cells {set y}] [lmap {x y} $points {set y}]]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set side [expr {max(1.0, sqrt(2.0 * $width * $height / [llength $points]))}]
  set span [expr {int(ceil(max($width, $height) / $side)) + 2}]

  set grid [dict create]
  foreach {x y} $points {
    dict lappend grid "[expr {int(floor($x / $side))}] [expr {int(floor($y / $side))}]" $x $y
  }
  set squares [dict create]
  foreach {name x y} $cells {
    dict lappend squares "[expr {int(floor($x / $side))}] [expr {int(floor($y / $side))}]" $name $x $y
  }

  set bounds {}
  dict for {key members} $squares {
    lassign $key column row
    set left [expr {$column * $side}]
    set right [expr {$left + $side}]
    set bottom [expr {$row * $side}]
    set top [expr {$bottom + $side}]
    set bound 1e30
    set found {}
    for {set ring 0} {$ring <= $span && ($ring - 1) * $side <= $bound} {incr ring} {
      set keys {}
      for {set step -$ring} {$step <= $ring} {incr step} {
        lappend keys "[expr {$column + $step}] [expr {$row - $ring}]"
        if {$ring} {
          lappend keys "[expr {$column + $step}] [expr {$row + $ring}]"
        }
      }
      for {set step [expr {1 - $ring}]} {$step < $ring} {incr step} {
        lappend keys "[expr {$column - $ring}] [expr {$row + $step}]" "[expr {$column + $ring}] [expr {$row + $step}]"
      }
      foreach neighbour $keys {
        if {![dict exists $grid $neighbour]} continue
        foreach {x y} [dict get $grid $neighbour] {
          set far [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
          set bound [expr {min($bound, $far)}]
          lappend found [list [expr {max(0.0, $left - $x, $x - $right) + max(0.0, $bottom - $y, $y - $top)}] $x $y]
        }
      }
    }
    set candidates [lsort -real -index 0 [lmap entry $found {expr {[lindex $entry 0] <= $bound ? $entry : [continue]}}]]
    lappend bounds [list $bound $key $candidates]
  }

  set worst -1.0
  set worst_cell ""
  foreach entry [lsort -real -decreasing -index 0 $bounds] {
    lassign $entry bound key candidates
    if {$bound <= $worst} break
    foreach {name x y} [dict get $squares $key] {
      set nearest 1e30
      foreach candidate $candidates {
        lassign $candidate near spare_x spare_y
        if {$near >= $nearest} break
        set nearest [expr {min($nearest, abs($x - $spare_x) + abs($y - $spare_y))}]
        if {$nearest <= $worst} break
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $name
      }
    }
  }
  return [list $worst $worst_cell]
}

# GATE COVERAGE
set all_cells {}
dict for {name point} $start_cells {
  lappend all_cells $name {*}$point
}
set types [dict create]
set groups [dict create]
dict for {name entry} $spares {
  lassign $entry number master type vt x y group kind clock gate
  dict update types $type counts {
    dict set counts kind $kind
    dict incr counts $vt
    dict lappend counts points $x $y
  }
  if {$kind eq "flop"} {
    dict update groups [list $clock $gate] counts {
      dict incr counts $vt
      dict lappend counts points $x $y
    }
  }
}

set failures {}
set rows {}
set worst_gate_radius -1.0
set worst_gate_type ""
foreach type [lsort [dict keys $types]] {
  set counts [dict get $types $type]
  set row [list $type [expr {[llength [dict get $counts points]] / 2}] \
    [expr {[dict exists $counts LVT] ? [dict get $counts LVT] : 0}] [expr {[dict exists $counts RVT] ? [dict get $counts RVT] : 0}]]
  if {[dict get $counts kind] eq "gate"} {
    lassign [worst_coverage $all_cells [dict get $counts points]] radius worst_cell
    lappend row [dict size $start_cells] $radius $gate_radius $worst_cell
    if {$radius > $worst_gate_radius} {
      set worst_gate_radius $radius
      set worst_gate_type $type
    }
    if {$radius > $gate_radius} {
      lappend failures [format "%s radius is %.2f um at %s, over %g um" $type $radius [string map {\\ {}} $worst_cell] $gate_radius]
    }
  } else {
    lappend row - - - -
  }
  dict set rows $type $row
}

# FLOP COVERAGE
# The cells of a clock gate are its start flops and the start cells that their outputs drive.
set flop_groups [dict create]
foreach flop $flops {
  set pin [$flop findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set source [clock_source [$pin getNet]]
  if {[llength $source]} {
    dict lappend flop_groups $source $flop
  }
}

set group_rows {}
set all_served [dict create]
set worst_flop_radius -1.0
set worst_flop_cell ""
foreach key [lsort [dict keys $groups]] {
  set counts [dict get $groups $key]
  set served [dict create]
  if {[dict exists $flop_groups $key]} {
    # Functional loads only: the next register's SI and the scan output buffers serve the chain
    foreach flop [dict get $flop_groups $key] {
      foreach output [$flop getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          set name [[$load getInst] getName]
          if {[[$load getMTerm] getName] eq "SI" || [string match scan_out_buffer_* $name]} continue
          if {[$load isInputSignal] && [dict exists $start_cells $name]} {
            dict set served $name [dict get $start_cells $name]
          }
        }
      }
    }
  }
  set cells {}
  dict for {name point} $served {
    lappend cells $name {*}$point
    dict set all_served $name 1
  }
  set row [list {*}$key [expr {[llength [dict get $counts points]] / 2}] \
    [expr {[dict exists $counts LVT] ? [dict get $counts LVT] : 0}] [expr {[dict exists $counts RVT] ? [dict get $counts RVT] : 0}] \
    [dict size $served]]
  if {[llength $cells]} {
    lassign [worst_coverage $cells [dict get $counts points]] radius worst_cell
    lappend row $radius $flop_radius $worst_cell
    if {$radius > $flop_radius} {
      lappend failures [format "spare flops of %s under %s reach %.2f um at %s, over %g um" {*}$key $radius \
        [string map {\\ {}} $worst_cell] $flop_radius]
    }
    if {$radius > $worst_flop_radius} {
      set worst_flop_radius $radius
      set worst_flop_cell $worst_cell
    }
  } else {
    lappend row - $flop_radius -
  }
  lappend group_rows $row
}
if {[dict exists $rows SDFH] && $worst_flop_radius >= 0} {
  dict set rows SDFH [lreplace [dict get $rows SDFH] 4 7 [dict size $all_served] $worst_flop_radius $flop_radius $worst_flop_cell]
}

# REPORT
proc number {value} {
  if {[string is double -strict $value]} {
    return [format %.2f $value]
  }
  return $value
}
set gate_count [llength [lsearch -all -index 7 [dict values $spares] gate]]
set flop_count [llength [lsearch -all -index 7 [dict values $spares] flop]]
puts "spare_coverage: $::env(ODB), [dict size $spares] spares ($gate_count gates, $flop_count flops,\
  [expr {[dict size $spares] - $gate_count - $flop_count}] ties), [dict size $start_cells] start cells"
puts [format "  %-6s %6s %5s %5s %7s %8s %6s   %s" type spares LVT RVT cells radius limit "worst covered start cell (um)"]
dict for {type row} $rows {
  lassign $row type count lvt rvt cells radius limit worst_cell
  puts [format "  %-6s %6d %5d %5d %7s %8s %6s   %s" $type $count $lvt $rvt $cells [number $radius] $limit \
    [string map {\\ {}} $worst_cell]]
}
set width [tcl::mathfunc::max 4 {*}[lmap row $group_rows {string length [lindex $row 1]}]]
puts [format "  %-5s %-*s %6s %7s %8s %6s   %s" clock $width gate spares served radius limit "worst covered start cell (um)"]
foreach row $group_rows {
  lassign $row clock gate count lvt rvt served radius limit worst_cell
  puts [format "  %-5s %-*s %6d %7d %8s %6s   %s" $clock $width $gate $count $served [number $radius] $limit \
    [string map {\\ {}} $worst_cell]]
}
set bare [lsort [lmap key [dict keys $flop_groups] {expr {[dict exists $groups $key] ? [continue] : [join $key " under "]}}]]
if {[llength $bare]} {
  puts "  no spare flop for [llength $bare] clock gates: [join $bare {, }]"
}

if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set handle [open $::env(OUT) w]
  puts $handle [join {scope type clock gate spares lvt rvt cells radius_um limit_um worst_cell} \t]
  dict for {type row} $rows {
    lassign $row type count lvt rvt cells radius limit worst_cell
    puts $handle [join [list type $type - - $count $lvt $rvt $cells [number $radius] $limit $worst_cell] \t]
  }
  foreach row $group_rows {
    lassign $row clock gate count lvt rvt served radius limit worst_cell
    puts $handle [join [list gate SDFH $clock $gate $count $lvt $rvt $served [number $radius] $limit $worst_cell] \t]
  }
  close $handle
}

foreach failure $failures {
  puts "spare_coverage: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
set note "no spare gate"
if {$worst_gate_radius >= 0} {
  set note [format "gate radius up to %.2f um (%s)" $worst_gate_radius $worst_gate_type]
}
if {$worst_flop_radius >= 0} {
  append note [format ", flop radius up to %.2f um" $worst_flop_radius]
}
puts [format "spare_coverage: pass, %s, in %.1f s" $note [expr {([clock milliseconds] - $started) / 1000.0}]]
