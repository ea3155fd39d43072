# Damaged copy for the fault run of vt_share: every second logic cell is swapped to its SLVT twin,
# which puts the SLVT share near 50%, over the limit of 28%. Dont_touch cells (the spare gates)
# keep their master.
proc fail {message} {
  puts "vt_share_slvt: FAIL: $message"
  exit 1
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)] || ![info exists ::env(DAMAGED)]} {
  fail "set ODB to an existing .odb and DAMAGED to the copy to write"
}
set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $repository/flow/platform.tcl
read_db $::env(ODB)
set db [ord::get_db]
set swapped 0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $name] || [$inst isDoNotTouch]} continue
  if {[incr count] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || $twin eq ""} continue
  $inst swapMaster $twin
  incr swapped
}
if {!$swapped} {
  fail "no cell was swapped"
}
puts "vt_share_slvt: $swapped cells swapped to SLVT"
write_db $::env(DAMAGED)
