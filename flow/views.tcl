# Hand-off views of the final database for one corner (CORNER, SS or FF) and one mode (MODE, func
# or scan_shift, func if unset).
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func scan_shift}} {
  error "MODE is $mode, not func or scan_shift"
}
set view_name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
set views_dir $out_dir/views
file mkdir $views_dir $out_dir/logs

read_db $out_dir/final.odb
source $suppressions_tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::hand_off_views 1
read_constraints constraints/$mode.sdc
read_spef $out_dir/final_$corner.spef

# TIMING MODEL AS WRITTEN
# The model leaves out every derate and sees each port with an ideal edge, so only its arcs, load
# tables and pin capacitances are kept. flow/views_arcs.py sets the values from the timing below.
set raw_lib $out_dir/logs/views_raw_${mode}_$corner.lib
write_timing_model -library_name $view_name $raw_lib

# BLOCK TIMING AS SIGNED OFF
# write_timing_model leaves the output nets without their SDC load, so the parasitics are read again.
read_spef $out_dir/final_$corner.spef
set driver_cell BUFx2_ASAP7_75t_L
set driver_pin Y
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
sta::worst_slack_cmd max

set written $out_dir/logs/views_${mode}_${corner}_written.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set sdc_text [read $stream]
close $stream
set rows {}
foreach side {early late} {
  if {![regexp -line "^set_timing_derate(?: -cell_delay)? -$side (\\S+)\$" $sdc_text -> derate]} {
    error "$mode $corner: no design-wide $side cell derate in the SDC"
  }
  lappend rows [list derate $side $derate]
}
set driver_lib [get_property [[get_lib_cells */$driver_cell] liberty_library] filename]
lappend rows [list driver $driver_cell $driver_pin $driver_lib]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# A pin that no path reaches reads INF or nothing
proc known {time} {
  return [expr {[string is double -strict $time] && abs($time) < 1e20}]
}

# Each time below counts from the port itself, ahead of the driver: the clock's edge at a clock port,
# the input delay at a data port. The top computes the driver's delay into the pin on its own.
proc port_arrival {port delay edge} {
  set time [get_property [sta::get_port_pin [get_ports $port]] arrival_${delay}_$edge]
  if {![known $time]} {
    error "no $delay $edge arrival at port $port"
  }
  return $time
}

# CLOCK TREE
# Earliest and latest register of each clock, early and late
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  lappend clock_ports $port
  set registers [all_registers -clock $clock -clock_pins]
  foreach delay {min max} {
    foreach edge {rise fall} {
      set edge_time [port_arrival $port $delay $edge]
      set latencies {}
      foreach pin $registers {
        set time [get_property $pin arrival_${delay}_$edge]
        if {[known $time]} {
          lappend latencies [expr {$time - $edge_time}]
        }
      }
      if {![llength $latencies]} {
        error "clock $name reaches no register"
      }
      lappend rows [list clock_tree $port $edge $delay [tcl::mathfunc::$delay {*}$latencies]]
    }
  }
}

# INPUT LOADS
# Total capacitance of each input net, least and most
foreach port [get_ports -filter "direction == input" *] {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} continue
  lappend rows [list capacitance [get_full_name $port] \
    [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] min]] \
    [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]]
}

# SETUP AND HOLD AT THE INPUTS
# Data delay from the port to the register plus the register's setup or hold, against the capture
# clock's latency from its port. Setup takes the late data and the early clock, hold the other way
# round, both with the SDC's derates. The worst register of each clock is kept.
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach clock [all_clocks] {
    foreach {check delay} {setup max hold min} {
      foreach edge {rise fall} {
        # Path ends are read at once, since the next search frees their paths. A path's own
        # arrival leaves out the launch edge that a check between the two clocks moves.
        set found {}
        foreach path_end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1] {
          lappend found [list [ps [[$path_end path] arrival]] [ps [$path_end target_clk_delay]] \
            [ps [$path_end margin]]]
        }
        if {![llength $found]} continue
        set start [port_arrival $name $delay $edge]
        set worst ""
        foreach path $found {
          lassign $path arrival latency margin
          set data [expr {$arrival - $start}]
          set value [expr {$check eq "setup" ? $data + $margin - $latency : $latency + $margin - $data}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        lappend rows [list $check $name [get_name $clock] $edge $worst]
      }
    }
  }
}

# CLOCK TO OUTPUT
# Late and early arrival at each output, from the launching clock's edge at its port
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach clock [all_clocks] {
    set edge_time [ps [[sta::find_clock [get_name $clock]] time rise]]
    foreach delay {max min} {
      foreach edge {rise fall} {
        set arrivals {}
        foreach path_end [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay \
                            -group_path_count 1 -endpoint_path_count 1] {
          lappend arrivals [ps [[$path_end path] arrival]]
        }
        if {![llength $arrivals]} continue
        set arrival [tcl::mathfunc::$delay {*}$arrivals]
        lappend rows [list clock_to_output $name [get_name $clock] $edge $delay [expr {$arrival - $edge_time}] $load]
      }
    }
  }
}

set measured $out_dir/logs/views_arcs_${mode}_$corner.tsv
set stream [open $measured w]
foreach row $rows {
  puts $stream [join [lmap field $row {expr {[string is double -strict $field] ? [format %.5f $field] : $field}}] \t]
}
close $stream

# TIMING VIEW
puts [exec python3 [file dirname [info script]]/views_arcs.py $raw_lib $measured $views_dir/$view_name.lib 2>@1]

# ABSTRACT, NETLIST AND PARASITICS
# Written once, from the functional sessions.
if {$mode eq "func"} {
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    file copy -force $out_dir/final.v $views_dir/$top.v
  }
  file copy -force $out_dir/final_$corner.spef $views_dir/${top}_$corner.spef
}
