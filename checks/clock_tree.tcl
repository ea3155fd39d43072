proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/platform.tcl
set_thread_count 4

set insertion_limit 350.0
set skew_limit 80.0
set balance_limit 80.0

# ONE CORNER
# With several corners in one session, a clock's latency can mix them, so each corner runs alone.
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
  fail "set CORNER to SS or FF"
}
set corner $::env(CORNER)
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database, set ODB to an existing .odb"
}
read_db $::env(ODB)
source $suppressions_tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  if {![file exists $lib]} {
    fail "missing $lib"
  }
  read_liberty $lib
}
set ::clock_tree_built 1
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
  set parasitics "estimated from placement, no SPEF"
}

# SINKS
# Register clock pins and the macros' clock pins. Clock gates and the tree's buffers and inverters
# are stages of the tree, not sinks.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [llength [get_property $pin clocks]]} {
        lappend sinks $pin
      }
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    lappend sinks [sta::find_pin "[$inst getName]/CLK"]
  }
}
if {![llength $sinks]} {
  fail "no register or macro clock pins in $::env(ODB)"
}

# Late arrival of the rising edge at each sink, with the SDC's derates
set arrivals [dict create clk {} aclk {}]
set unclocked 0
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins are reached by no clock"
}

# INSERTION AND SKEW
set failures {}
set means [dict create]
set latests [dict create]
set skews [dict create]
puts "clock_tree: $::env(ODB) at $corner, parasitics $parasitics"
puts [format "  %-5s %6s %8s %8s %8s %8s   (ps)" clock sinks min mean max skew]
dict for {clock entries} $arrivals {
  if {![llength $entries]} {
    fail "clock $clock reaches no register or macro"
  }
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
  set skew [expr {$latest - $earliest}]
  dict set means $clock $mean
  dict set latests $clock $latest
  dict set skews $clock $skew
  puts [format "  %-5s %6d %8.1f %8.1f %8.1f %8.1f" $clock [llength $entries] $earliest $mean $latest $skew]
  puts "        earliest $earliest_pin, latest $latest_pin"
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion reaches %.1f ps at %s, over %.0f ps" $clock $latest $latest_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew is %.1f ps, over %.0f ps" $clock $skew $skew_limit]
  }
}
set balance [expr {[dict get $means aclk] - [dict get $means clk]}]
puts [format "  mean insertion of aclk minus clk %.1f ps" $balance]
if {abs($balance) > $balance_limit} {
  lappend failures [format "mean insertions of aclk and clk differ by %.1f ps, over %.0f ps" $balance $balance_limit]
}

foreach failure $failures {
  puts "clock_tree: FAIL: $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "clock_tree: pass at %s, insertion up to %.1f ps, skew clk %.1f ps and aclk %.1f ps, means %.1f ps apart" \
  $corner [tcl::mathfunc::max {*}[dict values $latests]] [dict get $skews clk] [dict get $skews aclk] $balance]
