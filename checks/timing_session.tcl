# DESIGN AT ONE CORNER
# Sourced with fail, the platform and corner set. The tree is built, so its latencies count.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database, set ODB to an existing .odb"
}
read_db $::env(ODB)
source $suppressions_tcl
foreach lib [concat [corner_libs $corner] $macro_libs] {
  if {![file exists $lib]} {
    fail "missing $lib"
  }
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $repository/constraints/func.sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "missing $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "from $::env(SPEF)"
} else {
  source $rc_tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF"
}
