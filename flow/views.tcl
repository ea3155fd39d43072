# Hand-off views of the final database for one corner, given by CORNER (SS or FF).
source [file dirname [info script]]/common.tcl

set corner $::env(CORNER)
set views_dir $out_dir/views
file mkdir $views_dir

read_db $out_dir/final.odb
source $suppressions_tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::hand_off_views 1
read_constraints constraints/func.sdc
read_spef $out_dir/final_$corner.spef

# TIMING VIEW
write_timing_model -library_name hampi_cpd_$corner $views_dir/hampi_cpd_$corner.lib

# ABSTRACT, NETLIST AND PARASITICS
# Written once, from the slow corner's session.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/hampi_cpd.lef
  file copy -force $out_dir/final.v $views_dir/hampi_cpd.v
}
file copy -force $out_dir/final_$corner.spef $views_dir/hampi_cpd_$corner.spef
