source [file dirname [info script]]/common.tcl

read_stage 4_scan.odb

# The flow leaves scan_en free, so that repair buffers its net and shift paths are repaired too.
# Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# PREPARATION
# Synthesis buffers go, so that the timing-driven placer and repair see the bare netlist
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
set density 0.60
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
global_connect

write_db $out_dir/5_gplace.odb
write_report 5_gplace
