source flow/backend.tcl

# EXTRACTION OF THE ROUTED ECO
# In a session of its own, which writes no database: extraction drops the router's patches from the
# database that it reads, and the first routed ECO, extracted in the session that then wrote the
# final database, lost them (minimum-area markers all over the block, and wires missing from the
# GDS). The flow's final stage writes the database before it extracts, for the same reason.
# ECO_DB names the database: eco_route after the route, eco_fix after the fix stage
set name $::env(ECO_DB)
read_db $out_dir/$name.odb
read_corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $out_dir/${name}_$corner.spef
}
