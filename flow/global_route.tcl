source [file dirname [info script]]/backend.tcl

read_routed_stage 7_cts.odb

# LAYERS
# Clock nets stay on M5 to M7 under their double-spacing rule. M2 carries the rails and most pin
# access, so it is derated more than the layers above it.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/8_congestion.rpt -verbose
estimate_parasitics -global_routing

# The reference registers were picked on placement estimates, so pick them again on the routes.
read_port_constraints
puts "[summary_line 8_groute] (before repair)"

# REPAIR
# Repair sees the routed lengths for the first time. Moved and new cells are routed again incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 12 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_repair.rpt
estimate_parasitics -global_routing

write_db $out_dir/8_groute.odb
write_corner_report 8_groute
