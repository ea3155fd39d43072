proc fail {message} {
  puts "loop_slack: FAIL: $message"
  exit 1
}

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/platform.tcl
set_thread_count 4

# DESIGN AT SS
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database, set ODB to an existing .odb"
}
read_db $::env(ODB)
source $suppressions_tcl
foreach lib [concat $ss_libs $macro_libs] {
  if {![file exists $lib]} {
    fail "missing $lib"
  }
  read_liberty $lib
}

# The tree's latencies count only once the SDC is read with the tree built
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
read_sdc $repository/constraints/func.sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "missing $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "from $::env(SPEF)"
} else {
  source $rc_tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# RUNNING-SUM REGISTERS
# The RTL names them total_i and total_q. Synthesis names each flop after the net that it drives,
# which is the unit's sum_i or sum_q output, so both names are accepted.
set units [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(.*u_moving_sum)/(total|sum)_[iq]\[[0-9]+\]} $name -> unit]} continue
  dict lappend units $unit [$inst getName]
}
if {![dict size $units]} {
  fail "no running-sum registers (total_i, total_q) in any hcpd_moving_sum unit"
}

# WORST LOOP PATH OF EACH UNIT
puts "loop_slack: $::env(ODB) at SS, parasitics $parasitics, clock tree built $::clock_tree_built"
set worst ""
foreach unit [lsort [dict keys $units]] {
  set flops [dict get $units $unit]
  set starts [lmap flop $flops {sta::find_pin "$flop/CLK"}]
  set ends [lmap flop $flops {sta::find_pin "$flop/D"}]
  set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "$unit has [llength $flops] running-sum registers but no timed path among them"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "  %-30s %3d registers  slack %7.1f ps  %s -> %s" $unit [llength $flops] $slack $start $end]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_ends [list $start $end]
  }
}

# A path object lives only until the next search, so the worst one is found again by its pins
report_checks -path_delay max -from [get_pins [lindex $worst_ends 0]] -to [get_pins [lindex $worst_ends 1]] \
  -fields {fanout cap slew} -digits 1

if {$worst < 0} {
  fail [format "running-sum loop misses setup at SS by %.1f ps" [expr {-$worst}]]
}
puts [format "loop_slack: pass, worst running-sum loop slack %.1f ps at SS" $worst]
