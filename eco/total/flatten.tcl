yosys -import
source flow/platform.tcl

# The resynthesised netlist, flat, with the database's hierarchy separator
foreach lib [concat $ss_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}
read_verilog $::env(NETLIST)
hierarchy -check -top hampi_cpd
flatten -noscopeinfo -separator /

# Registers whose outputs nothing reads (the low phase bits) stand in the database too, so the
# merge of the flattened nets must remove no cell.
setattr -set keep 1 c:*
opt_clean
write_json $::env(JSON)
