source [file dirname [info script]]/backend.tcl

read_routed_stage 9_route.odb

# FILL
# Decap went in before routing. Filler takes the gaps of one to three sites that are left.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose

write_final_views
