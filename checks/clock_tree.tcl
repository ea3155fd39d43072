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
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF TT}} {
  fail "set CORNER to SS, FF or TT"
}
set corner $::env(CORNER)

# LEAF LIST
# Nets of LEAVES, one a line with an optional tab and reason. The sink slew limit holds at TT.
set slew_limit 60.0
if {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""} {
  if {![string is double -strict $::env(CLOCK_SLEW_LIMIT)] || $::env(CLOCK_SLEW_LIMIT) <= 0} {
    fail "CLOCK_SLEW_LIMIT is not a positive number: $::env(CLOCK_SLEW_LIMIT)"
  }
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
}
set leaves {}
if {[info exists ::env(LEAVES)] && $::env(LEAVES) ne ""} {
  if {![file readable $::env(LEAVES)]} {
    fail "missing $::env(LEAVES)"
  }
  set handle [open $::env(LEAVES)]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[lindex $lines 0] eq "net\treason"} {
    set lines [lrange $lines 1 end]
  }
  foreach line $lines {
    set name [string trim [lindex [split $line \t] 0]]
    if {$name ne "" && $name ni $leaves} {
      lappend leaves $name
    }
  }
  if {![llength $leaves]} {
    fail "$::env(LEAVES) lists no net"
  }
}

source $repository/checks/timing_session.tcl

# SINKS
# Register clock pins and the macros' clock pins. Clock gates and the tree's buffers and inverters
# are stages of the tree, not sinks.
set sinks {}
set sink_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [sta::find_pin $name]
      if {$pin ne "" && [llength [get_property $pin clocks]]} {
        lappend sinks $pin
        dict set sink_pins $name $pin
      }
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    set name "[$inst getName]/CLK"
    lappend sinks [sta::find_pin $name]
    dict set sink_pins $name [lindex $sinks end]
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

# CLOCK GATES
# Sinks of each gate in GATES, found from its GCLK through the tree's buffers and inverters. A name
# may be given with or without the database's backslash escapes, and a stripped name that two
# instances share is taken for neither.
set gates {}
if {[info exists ::env(GATES)]} {
  set gates [regexp -all -inline {\S+} $::env(GATES)]
}
if {[llength $gates]} {
  set block [ord::get_db_block]
  set plain_names [dict create]
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    dict set plain_names $plain [expr {[dict exists $plain_names $plain] ? "NULL" : $inst}]
  }
  set rows {}
  foreach gate $gates {
    set inst [$block findInst $gate]
    if {$inst eq "NULL" && [dict exists $plain_names [string map {\\ {}} $gate]]} {
      set inst [dict get $plain_names [string map {\\ {}} $gate]]
    }
    if {$inst eq "NULL"} {
      lappend failures "clock gate $gate is not in the database"
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      lappend failures "clock gate $gate ([[$inst getMaster] getName]) has no connected GCLK pin"
      continue
    }

    set entries {}
    set clocks {}
    set nets [list [$output getNet]]
    set visited [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set name "[$load getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $sink_pins $name]} {
          set pin [dict get $sink_pins $name]
          lappend entries [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
          lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
          continue
        }
        set cell [sta::find_liberty_cell [[$load getMaster] getName]]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} continue
        foreach stage_output [$load getITerms] {
          if {[$stage_output isOutputSignal] && [$stage_output getNet] ne "NULL"} {
            lappend nets [$stage_output getNet]
          }
        }
      }
    }
    if {![llength $entries]} {
      lappend failures "clock gate $gate reaches no register or macro clock pin"
      continue
    }

    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / [llength $entries]}]
    set skew [expr {$latest - $earliest}]
    lappend rows [list [string map {\\ {}} [$inst getName]] [join [lsort -unique $clocks] ,] \
      [llength $entries] $earliest $mean $latest $skew]
    if {$latest > $insertion_limit} {
      lappend failures [format "gate %s insertion reaches %.1f ps at %s, over %.0f ps" $gate $latest $latest_pin $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "gate %s skew is %.1f ps, over %.0f ps" $gate $skew $skew_limit]
    }
  }

  set width [tcl::mathfunc::max 4 {*}[lmap row $rows {string length [lindex $row 0]}]]
  puts [format "  %-*s %-5s %6s %8s %8s %8s %8s   (ps)" $width gate clock sinks min mean max skew]
  foreach row $rows {
    puts [format "  %-*s %-5s %6d %8.1f %8.1f %8.1f %8.1f" $width {*}$row]
  }
}

# CLOCK LEAVES
if {[llength $leaves]} {
  set block [ord::get_db_block]
  set plain_nets [dict create]
  foreach net [$block getNets] {
    set plain [string map {\\ {}} [$net getName]]
    dict set plain_nets $plain [expr {[dict exists $plain_nets $plain] ? "NULL" : $net}]
  }
  set leaf_rows {}
  set data_nets 0
  foreach leaf $leaves {
    set net [$block findNet $leaf]
    if {$net eq "NULL" && [dict exists $plain_nets [string map {\\ {}} $leaf]]} {
      set net [dict get $plain_nets [string map {\\ {}} $leaf]]
    }
    if {$net eq "NULL"} {
      lappend failures "clock leaf $leaf is not in the database"
      continue
    }
    # A list of changed nets may hold data nets too, which are counted and passed over
    if {[$net getSigType] ne "CLOCK"} {
      incr data_nets
      continue
    }

    set driver "no driver"
    set driver_master "-"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set driver_master [[[$iterm getInst] getMaster] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
        set driver_master port
      }
    }

    # A net above the leaves is followed through the tree's buffers and inverters to every sink
    # below it
    set entries {}
    set nets [list $net]
    set visited [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets below]
      if {[dict exists $visited [$below getName]]} continue
      dict set visited [$below getName] 1
      foreach iterm [$below getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $sink_pins $name]} {
          set pin [dict get $sink_pins $name]
          lappend entries [list [get_property $pin arrival_max_rise] [get_property $pin slew_max] [get_full_name $pin]]
          continue
        }
        set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} continue
        foreach stage_output [[$iterm getInst] getITerms] {
          if {[$stage_output isOutputSignal] && [$stage_output getNet] ne "NULL"} {
            lappend nets [$stage_output getNet]
          }
        }
      }
    }
    if {![llength $entries]} {
      lappend failures "clock net $leaf reaches no register or macro clock pin"
      continue
    }
    set by_arrival [lsort -real -index 0 $entries]
    set earliest [lindex $by_arrival 0 0]
    set latest [lindex $by_arrival end 0]
    lassign [lindex [lsort -real -index 1 $entries] end] arrival slew slew_pin
    lappend leaf_rows [list [$net getName] $driver $driver_master [llength $entries] $earliest $latest \
      [expr {$latest - $earliest}] $slew $slew_pin]
    if {$corner eq "TT" && $slew > $slew_limit} {
      lappend failures [format "clock leaf %s reaches %.1f ps of slew at %s, over %g ps" \
        [string map {\\ {}} [$net getName]] $slew $slew_pin $slew_limit]
    }
  }

  if {$data_nets} {
    puts "  $data_nets listed nets are not clock nets and are passed over"
  }
  if {![llength $leaf_rows] && ![llength $failures]} {
    lappend failures "$::env(LEAVES) lists no clock net"
  }
  if {[llength $leaf_rows]} {
    set width [tcl::mathfunc::max 4 {*}[lmap row $leaf_rows {string length [string map {\\ {}} [lindex $row 0]]}]]
    puts [format "  %-*s %6s %8s %8s %8s %8s   (ps)" $width leaf sinks min max skew slew]
    foreach row $leaf_rows {
      lassign $row name driver driver_master sinks earliest latest skew slew slew_pin
      puts [format "  %-*s %6d %8.1f %8.1f %8.1f %8.1f" $width [string map {\\ {}} $name] $sinks $earliest $latest $skew $slew]
      puts "        driver [string map {\\ {}} $driver] ($driver_master), worst slew at $slew_pin"
    }
  }
  if {[info exists ::env(LEAVES_OUT)] && $::env(LEAVES_OUT) ne ""} {
    set handle [open $::env(LEAVES_OUT) w]
    puts $handle [join {net driver sinks min_ps max_ps skew_ps slew_ps} \t]
    foreach row $leaf_rows {
      lassign $row name driver driver_master sinks earliest latest skew slew
      puts $handle [join [list $name $driver $sinks {*}[lmap value [list $earliest $latest $skew $slew] {format %.2f $value}]] \t]
    }
    close $handle
  }
}

foreach failure $failures {
  puts "clock_tree: FAIL: $corner: $failure"
}
if {[llength $failures]} {
  exit 1
}
set gate_note ""
if {[llength $gates]} {
  set gate_note ", [llength $gates] clock gates within the limits"
}
if {[info exists leaf_rows] && [llength $leaf_rows]} {
  set worst_leaf [lindex [lsort -real -index 7 $leaf_rows] end]
  append gate_note [format ", %d clock nets with sink slew up to %.1f ps" [llength $leaf_rows] [lindex $worst_leaf 7]]
  if {$corner eq "TT"} {
    append gate_note [format " (limit %g ps)" $slew_limit]
  }
}
puts [format "clock_tree: pass at %s, insertion up to %.1f ps, skew clk %.1f ps and aclk %.1f ps, means %.1f ps apart%s" \
  $corner [tcl::mathfunc::max {*}[dict values $latests]] [dict get $skews clk] [dict get $skews aclk] $balance $gate_note]
