source [file dirname [info script]]/backend.tcl

read_db $out_dir/8_groute.odb
set_thread_count $::env(ROUTE_THREADS)

# FILL
# Decap cells have M1 shapes of their own, and added after routing they can break spacing to its
# wires. Decap and filler therefore go into every row before routing, where the router sees them.
filler_placement $fill_cells
check_placement -verbose
global_connect

# DETAILED ROUTE
detailed_route -output_drc $report_dir/9_route_drc.rpt -output_maze $out_dir/9_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

# A routed database with violations is kept under another name, so that make does not go on from it.
set violations [drt::detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations} {
  write_db $out_dir/9_route_violations.odb
  error "detailed route left $violations violations, see $report_dir/9_route_drc.rpt"
}
write_db $out_dir/9_route.odb
