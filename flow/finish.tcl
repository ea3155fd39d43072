source [file dirname [info script]]/backend.tcl

read_routed_stage 9_route.odb
check_placement -verbose

write_final_views
