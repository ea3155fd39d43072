source [file dirname [info script]]/common.tcl

read_stage 3_pdn.odb

# SCAN FLOPS
# Every flop becomes the SDFH of its drive and Vt, under its own name. The two share CLK, D and QN.
# SE joins scan_en. Until the chains are stitched by location after global placement, SI takes the
# flop's own QN, so that no input floats and each QN net already has its final number of pins.
# odb swaps masters only between cells with the same pins, so each flop is made afresh.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "swapped $swapped flops to scan flops"

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^DHL|^DLL} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "[llength $left] flops or latches have no scan twin: [lrange $left 0 9]"
}

global_connect

write_db $out_dir/4_scan.odb
write_report 4_scan
