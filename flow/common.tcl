source [file dirname [info script]]/platform.tcl

set_thread_count 4

set top hampi_cpd
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

proc read_lefs {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Standard cells first, so that their ps and fF are the session's units
proc read_libraries {} {
  global ss_libs macro_libs suppressions_tcl
  source $suppressions_tcl
  foreach lib [concat $ss_libs $macro_libs] {
    read_liberty $lib
  }
}

# Any warning while the SDC is read (a name that matches nothing, above all) stops the run.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    error "[llength $warnings] warnings while reading $sdc"
  }
}

proc read_stage {odb} {
  global out_dir rc_tcl dont_use
  read_db $out_dir/$odb
  read_libraries
  read_constraints constraints/func.sdc
  source $rc_tcl
  set_dont_use $dont_use
}

proc vt_counts {} {
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    switch -glob [$master getName] {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      default { dict incr counts other }
    }
  }
  return $counts
}

proc worst_clock_slack {clock} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Stage report at the slow corner: slack by clock, the worst paths of clk, area and Vt mix
proc write_report {stage} {
  global report_dir
  set counts [vt_counts]
  set cells [tcl::mathop::+ {*}[dict values $counts]]
  sta::redirect_file_begin $report_dir/$stage.rpt
  puts "$stage at SS"
  puts ""
  foreach clock {clk aclk} {
    puts "worst setup slack $clock: [worst_clock_slack $clock] ps"
  }
  puts "total negative slack: [format %.1f [total_negative_slack -max]] ps"
  puts ""
  report_design_area
  puts ""
  dict for {vt count} $counts {
    puts [format "%-6s %7d cells  %5.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  puts ""
  report_check_types -max_slew -max_capacitance -max_fanout
  puts ""
  report_checks -path_delay max -path_group clk -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
}
