source [file dirname [info script]]/backend.tcl

read_db $out_dir/8_groute.odb
set_thread_count $::env(ROUTE_THREADS)

# DECAP
# Decap cells have M1 shapes of their own, so they go in before routing, where the router sees them.
# Plain filler follows after routing.
filler_placement -prefix DECAP_ {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $report_dir/9_route_drc.rpt -output_maze $out_dir/9_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1

# A routed database with violations is kept under another name, so that make does not go on from it.
set file [open $report_dir/9_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "detailed route: $violations violations"
if {$violations} {
  write_db $out_dir/9_route_violations.odb
  error "detailed route left $violations violations, see $report_dir/9_route_drc.rpt"
}
write_db $out_dir/9_route.odb
