proc fail {message} {
  puts "leakage: FAIL: $message"
  exit 1
}

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/platform.tcl
set_thread_count 4

# The ECO's logic cells may leak at most this share of the start's
set leakage_ratio_limit 0.5

# COMPARISON
# With START_ODB and ECO_ODB set, each database is measured in a session of its own, as this script
# with ODB set, and the logic-cell leakage at SS is compared.
proc measure {odb {share ""}} {
  global repository
  set command [list env -u START_ODB -u ECO_ODB -u NETLIST -u SPEF -u SHARE ODB=$odb]
  if {$share ne ""} {
    lappend command SHARE=$share
  }
  lappend command [info nameofexecutable] -no_init -exit [file join $repository checks leakage.tcl]
  set status [catch {exec {*}$command 2>@1} output]
  puts $output
  if {$status} {
    fail "the session for $odb did not finish cleanly"
  }
  if {![regexp -line {^leakage: logic cells ([0-9.eE+-]+) uW, macros ([0-9.eE+-]+) uW, total ([0-9.eE+-]+) uW$} $output -> cells macros total]} {
    fail "no leakage line in the session for $odb"
  }
  return $cells
}

if {[info exists ::env(START_ODB)] || [info exists ::env(ECO_ODB)]} {
  foreach name {START_ODB ECO_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      fail "set START_ODB and ECO_ODB to existing databases"
    }
  }
  if {[file normalize $::env(START_ODB)] eq [file normalize $::env(ECO_ODB)]} {
    puts "leakage: note: START_ODB and ECO_ODB name the same file"
  }
  set start [measure $::env(START_ODB)]
  set eco [measure $::env(ECO_ODB) [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : ""}]]
  if {$start <= 0} {
    fail "the start's logic cells leak nothing at SS"
  }
  set ratio [expr {$eco / $start}]
  puts [format "leakage: logic cells at SS, start %.1f uW, ECO %.1f uW, ratio %.3f (limit %.2f)" \
    $start $eco $ratio $leakage_ratio_limit]
  if {$ratio > $leakage_ratio_limit} {
    fail [format "the ECO's logic cells leak %.1f%% of the start's, over %.0f%%" \
      [expr {100 * $ratio}] [expr {100 * $leakage_ratio_limit}]]
  }
  puts [format "leakage: pass, the ECO's logic cells leak %.1f%% of the start's at SS" [expr {100 * $ratio}]]
  exit 0
}

# ONE DATABASE
# The netlist and the SS SPEF lie beside the database, as the flow writes them, unless NETLIST and
# SPEF name them.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database, set ODB to an existing .odb (or START_ODB and ECO_ODB)"
}
set odb $::env(ODB)
set folder [file dirname $odb]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$folder/final.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$folder/final_SS.spef"}]
foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

read_db $odb
source $suppressions_tcl
define_corners SS
foreach lib [concat $ss_libs $macro_libs] {
  if {![file exists $lib]} {
    fail "missing $lib"
  }
  read_liberty -corner SS $lib
}
read_spef -corner SS $spef
set ::clock_tree_built 1
read_sdc $repository/constraints/func.sdc

# CELLS BY FLAVOUR
# Taps, decap and filler have no Liberty view in the kit, so they add no leakage and are counted
# apart. Macros have no flavour.
array set flavour_of {L LVT R RVT SL SLVT}
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set masters [dict create]
set physical 0
set unknown {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr masters $name
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(DECAP|FILLER|TAPCELL)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  dict incr masters $name
  dict incr counts $flavour_of($suffix)
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $flavour_of($suffix) [expr {[dict get $areas $flavour_of($suffix)] + $area}]
}
if {[llength $unknown]} {
  fail "[llength $unknown] cells have no ASAP7 Vt suffix, such as [lindex [lsort -unique $unknown] 0]"
}
set total_cells [tcl::mathop::+ {*}[dict values $counts]]
if {$total_cells == 0} {
  fail "no logic cells in $odb"
}

# NETLIST AGAINST DATABASE
# The netlist must hold the same cells of the same masters, or the figures below are not its own.
set listed [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+\S} $line -> master] && [dict exists $masters $master]} {
    dict incr listed $master
  }
}
close $file
dict for {master count} $masters {
  set found [expr {[dict exists $listed $master] ? [dict get $listed $master] : 0}]
  if {$found != $count} {
    fail "$netlist has $found cells of $master where $odb has $count"
  }
}

# LEAKAGE AT SS
# Static leakage with OpenSTA's default state probabilities, under the functional constraints
# (scan_en held at 0). No workload activity is read: leakage depends on the state probabilities
# only.
set scene [sta::find_scene SS]
set cells 0.0
set macros 0.0
set cell_count 0
# SHARE, a pattern of instance names such as spare_*, has its part of the logic cells reported
set share_pattern [expr {[info exists ::env(SHARE)] ? $::env(SHARE) : ""}]
set share 0.0
set share_count 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} continue
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  if {$master in $macro_names} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
    incr cell_count
    if {$share_pattern ne "" && [string match $share_pattern [get_full_name $inst]]} {
      set share [expr {$share + $leakage}]
      incr share_count
    }
  }
}
if {$share_pattern ne "" && !$share_count} {
  fail "no logic cell matches $share_pattern"
}
if {$cell_count != $total_cells} {
  fail "the timer sees $cell_count logic cells where the database has $total_cells"
}
if {$cells <= 0} {
  fail "the logic cells leak nothing, the Liberty files were not read as expected"
}

# REPORT
puts "leakage: $odb"
puts "  netlist $netlist, parasitics $spef"
puts "  SS Liberty (0.63 V, 100 C), static leakage, default state probabilities with func.sdc"
set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts [format "  %-5s %7s %6s %10s %6s" Vt cells share "area um2" share]
foreach flavour {LVT RVT SLVT} {
  puts [format "  %-5s %7d %5.1f%% %10.1f %5.1f%%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total_cells}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts "  $physical taps, decap and filler cells, not counted (no Liberty view, no leakage)"
if {$share_pattern ne ""} {
  puts [format "  %d cells matching %s leak %.2f uW, %.2f%% of the logic cells" $share_count $share_pattern \
    [expr {1e6 * $share}] [expr {100.0 * $share / $cells}]]
}
puts [format "leakage: logic cells %.2f uW, macros %.2f uW, total %.2f uW" \
  [expr {1e6 * $cells}] [expr {1e6 * $macros}] [expr {1e6 * ($cells + $macros)}]]
