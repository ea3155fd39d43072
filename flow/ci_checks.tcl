source [file dirname [info script]]/common.tcl

# Reading the SDC fails on any warning, such as a name that matches nothing
read_stage 5_gplace.odb
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set setup_report [sta::redirect_string_end]
puts $setup_report
if {[regexp {Warning} $setup_report]} {
  lappend failures "check_setup found unconstrained or unclocked objects"
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_tracks [$block findTrackGrid $m4]
set track_origin [lindex [$m4_tracks getGridY] 0]
set track_pitch [expr {[lindex [$m4_tracks getGridY] 1] - $track_origin}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend failures "$name stands at [$inst getOrient], and macros must stay upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer ne $m4} continue
      set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
      if {($center - $track_origin) % $track_pitch} {
        lappend failures "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
        break
      }
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] other u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      lappend failures "$name overlaps $other"
    }
  }
}

# SUPPLIES
# Cells are only globally placed, so the grid check covers the fixed macros and taps, and every
# supply pin must be on a net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/ci_$net.rpt} message]} {
    lappend failures "check_power_grid on $net: $message"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins are on no net"
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "ci-place: constraints, macros and supplies pass"
