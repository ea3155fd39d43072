set repository [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "views_timing: FAIL: $message"
  exit 1
}

foreach name {MODE CORNER VIEWS NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {func scan_shift}} {
  fail "MODE is $mode, not func or scan_shift"
}
if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
}
set views $::env(VIEWS)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set sdc $views/hampi_cpd_${mode}_$corner.sdc
set view_lib [expr {$mode eq "func" ? "$views/hampi_cpd_$corner.lib" : "$views/hampi_cpd_${mode}_$corner.lib"}]
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$repository/build/checks/views_timing"}]/${mode}_$corner
foreach file [list $sdc $view_lib $netlist $spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}
file mkdir $out_dir

# BOTH SESSIONS AND THE COMPARISON
# The flat netlist and the wrapper around the view each get a session of their own, since the
# netlist's module would otherwise take the place of the view's cell.
if {![info exists ::env(VIEWS_TIMING_SIDE)]} {
  set started [clock seconds]
  foreach side {flat view} {
    set ::env(VIEWS_TIMING_SIDE) $side
    file delete -force $out_dir/$side.tsv
    if {[catch {exec sta -no_init -exit -threads 4 [file normalize [info script]] >& $out_dir/$side.log}]} {
      puts [exec tail -5 $out_dir/$side.log]
      fail "$mode $corner: the $side session stopped (see $out_dir/$side.log)"
    }
  }
  unset ::env(VIEWS_TIMING_SIDE)
  set status [catch {exec python3 $repository/checks/views_timing.py --mode $mode --corner $corner \
    $out_dir/flat.tsv $out_dir/view.tsv $out_dir/ports.tsv $out_dir/summary.txt 2>@1} report]
  puts [regsub {\n?child process exited abnormally$} $report {}]
  puts "views_timing: $mode $corner took [expr {[clock seconds] - $started}] s"
  exit [expr {$status ? 1 : 0}]
}

# ONE SESSION
set side $::env(VIEWS_TIMING_SIDE)
source $repository/flow/platform.tcl
suppress_msg 1212
foreach lib [concat [corner_libs $corner] $macro_libs] {
  if {![file exists $lib]} {
    fail "missing $lib"
  }
  read_liberty $lib
}

if {$side eq "flat"} {
  read_verilog $netlist
  link_design hampi_cpd
  read_spef $spef
} else {
  read_liberty $view_lib
  set cell [sta::find_liberty_cell hampi_cpd]
  if {$cell eq "NULL" || $cell eq ""} {
    fail "$view_lib has no cell hampi_cpd"
  }

  # Wrapper with a top port for every signal pin of the view. The supply pins are written as
  # plain inputs, and the netlist has no supply ports, so they are left open.
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [get_name $port]
    if {$name in {VDD VSS}} continue
    set range [expr {[$port is_bus] ? [regsub {^[^\[]*} [$port bus_name] {}] : ""}]
    lappend names $name
    lappend declarations "  [sta::liberty_port_direction $port] $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper $out_dir/hampi_cpd_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module hampi_cpd_wrapper ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  hampi_cpd u_hampi_cpd (\n[join $connections ",\n"]\n  );"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design hampi_cpd_wrapper
}

# The hand-off file must read without a message on both sides
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
if {[regexp -line {^(Warning|Error).*$} $messages line]} {
  fail "$side: $sdc: $line"
}

# WORST SLACK PER PORT AND EDGE
# A port with no constrained path gets "none". The clock ports are the clocks' sources and are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set rows {}
foreach port [lsort -dictionary -unique $names] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  set side_option [expr {$direction eq "input" ? "from" : "to"}]
  foreach {check delay} {setup max hold min} {
    foreach edge {rise fall} {
      set worst ""
      set endpoint ""
      foreach path_end [find_timing_paths -${edge}_$side_option [get_ports $port] -path_delay $delay \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [[$path_end vertex] pin]]
        }
      }
      if {$worst eq ""} {
        lappend rows [join [list $port $direction $check $edge none -] \t]
      } else {
        lappend rows [join [list $port $direction $check $edge [format %.3f $worst] $endpoint] \t]
      }
    }
  }
}
set stream [open $out_dir/$side.tsv w]
puts $stream [join {port direction check edge slack_ps endpoint} \t]
puts $stream [join $rows \n]
close $stream
puts "views_timing: $side $mode $corner: [llength $rows] port checks written to $out_dir/$side.tsv"
