set slvt_limit 28.0

proc fail {message} {
  puts "vt_share: FAIL: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database, set ODB to an existing .odb"
}
read_db $::env(ODB)

# COUNT
# Fill, decap and taps are physical only, and macros have no flavour
array set flavour_of {L LVT R RVT SL SLVT}
set counts [dict create LVT 0 RVT 0 SLVT 0]
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} continue
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour_of($suffix)
}

# REPORT
if {[llength $unknown]} {
  fail "[llength $unknown] cells have no ASAP7 Vt suffix, such as [lindex [lsort -unique $unknown] 0]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  fail "no standard cells in $::env(ODB)"
}
puts "vt_share: $::env(ODB)"
dict for {flavour count} $counts {
  puts [format "  %-5s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$slvt_share > $slvt_limit} {
  fail [format "SLVT is %.1f%% of %d cells, over the limit of %.0f%%" $slvt_share $total $slvt_limit]
}
puts [format "vt_share: pass, SLVT %.1f%% of %d cells (limit %.0f%%)" $slvt_share $total $slvt_limit]
