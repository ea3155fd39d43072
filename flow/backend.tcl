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

# Every stage after the tree starts here, with propagated clocks and port budgets from the mean arrival.
# The flow leaves scan_en free, as placement does, so that shift paths keep their hold repair.
proc read_routed_stage {odb} {
  global out_dir rc_tcl dont_use
  read_db $out_dir/$odb
  read_corners
  set ::clock_tree_built 1
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  source $rc_tcl
  set_clock_wire_rc
  set_dont_use $dont_use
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
