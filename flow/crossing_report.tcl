proc fail {message} {
  puts "crossing_report: FAIL: $message"
  exit 1
}

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/platform.tcl
set_thread_count 4

# ONE CORNER
# With several corners in one session, a clock's latency can mix them, so each corner runs alone.
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF TT}} {
  fail "set CORNER to SS, FF or TT"
}
set corner $::env(CORNER)
if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
  fail "set SPEF, since the crossings are judged on the extracted layout"
}
source $repository/checks/timing_session.tcl

# REGISTER PATHS BETWEEN THE CLOCKS
# Paths from or to a port are left out, since the views carry them as port arcs.
puts "crossing_report: $::env(ODB) at $corner, functional mode, parasitics $parasitics"
set worst [dict create]
foreach {launch capture} {clk aclk aclk clk} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set count 0
    set first ""
    foreach path_end $ends {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      if {[get_property $start is_port] || [get_property $end is_port]} continue
      incr count
      if {$first eq ""} {
        set first [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end]]
      }
    }
    if {!$count} {
      fail "no register path from $launch to $capture for $check"
    }
    lassign $first slack start end
    dict set worst $launch,$check $slack
    puts [format "  %-4s to %-4s %-5s %4d endpoints  worst %7.1f ps  %s -> %s" \
            $launch $capture $check $count $slack $start $end]
    report_checks -path_delay $delay -from [get_pins $start] -to [get_pins $end] -format end
  }
}

# PIN SKEW
# aclk arriving late at its pin adds to the setup of clk-to-aclk paths and takes from their hold,
# and the reverse for aclk-to-clk paths.
set late [expr {min([dict get $worst clk,hold], [dict get $worst aclk,setup])}]
set early [expr {min([dict get $worst clk,setup], [dict get $worst aclk,hold])}]
puts [format "crossing_report: at %s aclk may reach its pin up to %.1f ps after clk or %.1f ps before it" \
        $corner $late $early]
