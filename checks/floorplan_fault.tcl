set repository [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "floorplan_fault: FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no placed database, set ODB to an existing .odb"
}
set source_odb $::env(ODB)
set out_dir [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "$repository/build/checks/floorplan_fault"}]
file mkdir $out_dir
set damaged_odb $out_dir/[file tail $source_odb]

# DAMAGED COPY
# One macro turned to R90, one west pin moved to the east edge, and a supply strap on M8
read_db $source_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  fail "no macro in $source_odb"
}
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM

set die [$block getDieArea]
place_pin -pin_name smp_valid -layer M4 -pin_size {0.2 0.024} -force_to_die_boundary \
  -location [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [expr {[$die yMax] / 2}]]]

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
set core [$block getCoreArea]
odb::dbSBox_create $strap [$tech findLayer M8] [$core xMin] [$core yMin] [expr {[$core xMin] + 1000}] [$core yMax] STRIPE

write_db $damaged_odb

# CHECK ON THE COPY
# The floorplan database stays the original, so only the damage can fail.
set floorplan_odb [file dirname $source_odb]/3_pdn.odb
if {![file exists $floorplan_odb]} {
  set floorplan_odb [file dirname $source_odb]/2_floorplan.odb
}
set env(ODB) $damaged_odb
set env(FLOORPLAN_ODB) $floorplan_odb
set status [catch {exec openroad -no_init -exit $repository/checks/floorplan.tcl 2>@1} report]
puts [regsub {\n?child process exited abnormally$} $report {}]

if {!$status} {
  fail "floorplan.tcl passed on the damaged copy"
}
set expected [list \
  "macro [$macro getName] stands at R90" \
  "port smp_valid is on the east edge" \
  "net VDD has 1 special wires or vias on M8"]
foreach line $expected {
  if {[string first $line $report] < 0} {
    fail "floorplan.tcl did not report: $line"
  }
}

# PENDING LIST WITHOUT THE ASPECT ROW
# The original database with a copy of the pending list that lacks the outline_aspect row, so the
# aspect miss must be the one failure.
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[catch {open [file join $repository $pending_file]} handle]} {
  fail "cannot read the pending list $pending_file"
}
set rows [lsearch -all -inline -not -regexp [split [read $handle] \n] {^outline_aspect(\s|$)}]
close $handle
set damaged_pending $out_dir/pending
set handle [open $damaged_pending w]
puts -nonewline $handle [join $rows \n]
close $handle

set env(ODB) $source_odb
set env(PENDING) $damaged_pending
set status [catch {exec openroad -no_init -exit $repository/checks/floorplan.tcl 2>@1} report]
puts [regsub {\n?child process exited abnormally$} $report {}]

if {[string first "  outline_aspect: core aspect" $report] < 0} {
  fail "floorplan.tcl reported no aspect miss on $source_odb, so the unlisted miss cannot be shown"
}
if {!$status} {
  fail "floorplan.tcl passed with no outline_aspect row in $damaged_pending"
}
set failures [regexp -all -inline -line {^floorplan: FAIL: .*$} $report]
set failure [lindex $failures 0]
if {[llength $failures] != 1 || [string first "floorplan: FAIL: outline_aspect, " $failure] != 0 ||
    [string first "not listed in $damaged_pending" $failure] < 0} {
  fail "floorplan.tcl did not fail on the unlisted aspect miss alone"
}

puts "floorplan_fault: pass, floorplan.tcl fails on the R90 macro, the pin on the east edge, the M8 strap and the unlisted aspect miss"
