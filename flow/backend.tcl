source [file dirname [info script]]/common.tcl

set ff_libs [corner_libs FF]

# Fill is LVT, the primary Vt. A gap between two RVT or SLVT cells takes fill of their own implant.
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Setup is repaired at SS and hold at FF in one session. The macros have a typical view only,
# which serves both corners.
proc read_corners {} {
  global ss_libs ff_libs macro_libs suppressions_tcl
  source $suppressions_tcl
  define_corners SS FF
  foreach lib [concat $ss_libs $macro_libs] {
    read_liberty -corner SS $lib
  }
  foreach lib [concat $ff_libs $macro_libs] {
    read_liberty -corner FF $lib
  }
}

# Clock wires as extracted from the first routed build, where clock nets run on M5 to M7 at twice
# the spacing: 17 to 19 ohm/um with vias, and 0.10 to 0.11 fF/um. M5's own figures (0.172 fF/um) put
# the tree 45 ps late at SS, and the far branches most, which the balance then got wrong.
proc set_clock_wire_rc {} {
  set_wire_rc -clock -resistance 0.0185 -capacitance 0.105
}

# Wire capacitance at FF, fitted to the extraction of run route-3. The platform's figures put short
# nets at about twice the extracted capacitance (0.31 against 0.15 fF), which made hold at FF read
# about 7 ps optimistic on a port path. Setup at SS keeps the platform's figures.
proc set_fast_wire_rc {} {
  set platform {M2 0.184542 M3 0.153955 M4 0.189434 M5 0.171593 M6 0.176146 M7 0.147030}
  foreach {layer capacitance} $platform {
    set_layer_rc -corner FF -layer $layer -capacitance [expr {0.5 * $capacitance}]
  }
}

# Register nearest the mean arrival at one corner, picked as at_mean_arrival picks it in a session
# of that corner alone. With SS and FF loaded, at_mean_arrival takes the register nearest both
# means, and at FF that launched the inputs 9 ps later than the sign-off session of FF does.
proc at_mean_arrival_at {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    return [list -clock $name]
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin] $pin]
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  set ::port_reference($name) [list -clock $name -reference_pin $pin]
  return $::port_reference($name)
}

# Port budgets for the flow. The SDC's minimum input delay is 0 on every input, and the
# specification asks 10 ps of hold at each input port on extracted parasitics, so the flow takes
# every input 10 ps early and repairs with its usual margin on top. The flow also leaves scan_en
# free, as placement does, so that shift paths keep their hold repair, and gives it the hold
# budget of shift mode.
proc read_port_constraints {} {
  set ::port_budget_corner FF
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  foreach port [all_inputs] {
    set paths [find_timing_paths -path_delay min -from $port -group_path_count 1]
    if {![llength $paths]} continue
    set clock [get_name [get_property [lindex $paths 0] startpoint_clock]]
    if {[get_full_name $port] eq $clock} continue
    set_input_delay {*}$::port_reference($clock) -min -10 $port
  }
  set_input_delay {*}$::port_reference(clk) -min -10 [get_ports scan_en]
}

# Every stage after the tree starts here, with propagated clocks and port budgets from the mean
# arrival at FF.
proc read_routed_stage {odb} {
  global out_dir rc_tcl dont_use
  read_db $out_dir/$odb
  read_corners
  source $rc_tcl
  set_fast_wire_rc
  set_clock_wire_rc
  set_dont_use $dont_use
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_port_constraints
}

proc scene_slack {scene side} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]]
}

proc scene_tns {scene side} {
  return [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]]
}

proc clock_slack {clock scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -path_group $clock -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Cells by Vt, without fill, decap and taps
proc logic_counts {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    switch -glob [$master getName] {
      TAPCELL* {}
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
    }
  }
  return $counts
}

# One line for the run table: stage, setup at SS, hold at FF, cells and SLVT share
proc summary_line {stage} {
  set counts [logic_counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  set slvt [format %.1f [expr {100.0 * [dict get $counts SLVT] / $cells}]]
  return "$stage: setup SS wns [scene_slack SS max] tns [scene_tns SS max], hold FF wns [scene_slack FF min]\
tns [scene_tns FF min], hold SS wns [scene_slack SS min], cells $cells, SLVT $slvt%"
}

# Stage report at both corners: slack by clock, area, Vt mix, electrical misses and the worst paths
proc write_corner_report {stage} {
  global report_dir
  set counts [logic_counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  sta::redirect_file_begin $report_dir/$stage.rpt
  puts "$stage, setup at SS and hold at FF"
  puts ""
  puts [format "%-6s %-5s %10s %10s" clock scene setup hold]
  foreach clock {clk aclk} {
    foreach scene {SS FF} {
      puts [format "%-6s %-5s %10s %10s" $clock $scene [clock_slack $clock $scene max] [clock_slack $clock $scene min]]
    }
  }
  puts ""
  foreach scene {SS FF} {
    puts "$scene: worst setup [scene_slack $scene max] ps, tns [scene_tns $scene max] ps,\
worst hold [scene_slack $scene min] ps, tns [scene_tns $scene min] ps"
  }
  puts ""
  report_design_area
  puts ""
  dict for {vt count} $counts {
    puts [format "%-6s %7d cells  %5.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  puts ""
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts ""
  report_checks -path_delay max -scenes SS -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -scenes FF -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
  puts [summary_line $stage]
}

# Views of the routed block. The database and the DEF are written before extraction, which drops
# the router's patches.
proc write_final_views {} {
  global out_dir platform_dir
  global_connect
  write_db $out_dir/final.odb
  write_def $out_dir/final.def

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/final.v

  # The kit has one set of extraction rules, so both corners get the same parasitics, each file
  # read for its own corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {SS FF} {
    write_spef $out_dir/final_$corner.spef
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/final_$corner.spef
  }
  write_corner_report final
}
