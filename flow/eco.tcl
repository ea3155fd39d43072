source [file dirname [info script]]/backend.tcl

read_routed_stage final.odb
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/final_$corner.spef
}
set block [ord::get_db_block]
puts "[summary_line eco] (before)"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
# Slack comes from the extracted parasitics, and new nets are estimated from their placement.
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 12 -verbose

# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

filler_placement $fill_cells
global_connect

# Every net on a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $report_dir/eco_drc.rpt -output_maze $out_dir/eco_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations} {
  write_db $out_dir/eco_violations.odb
  error "the ECO route left $violations violations, see $report_dir/eco_drc.rpt"
}
set_thread_count 4

write_final_views
