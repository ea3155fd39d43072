source flow/backend.tcl

set started [clock seconds]
set eco_dir $out_dir/eco

proc eco_log {message} {
  global started
  puts [format "eco route: %4d s  %s" [expr {[clock seconds] - $started}] $message]
  flush stdout
}

read_db $out_dir/eco_place.odb
set block [ord::get_db_block]

# ROUTES TO REDO
set touched {}
set file [open $eco_dir/touched_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name reason
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  lappend touched $net
}
close $file

# GLOBAL ROUTE
# The start's guides give the other nets' usage. Each touched net is reconnected pin by pin after
# the incremental start, which marks it for the router, and loses its wires.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
eco_log "[llength $touched] nets routed globally"

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -output_maze $out_dir/eco_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
eco_log "detailed route: $violations violations"
if {$violations} {
  write_db $out_dir/eco_route_violations.odb
  error "eco route: $violations violations left, see $report_dir/eco_drc.rpt"
}
set_thread_count 4
write_db $out_dir/eco_route.odb
