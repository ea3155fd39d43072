source flow/backend.tcl

set started [clock seconds]
set eco_dir $out_dir/eco

proc eco_log {message} {
  global started
  puts [format "eco route: %4d s  %s" [expr {[clock seconds] - $started}] $message]
  flush stdout
}

# The route of the placement stage reads eco_place.odb and the lists of that stage. The fix stage
# (eco/total/eco_fix.tcl) routes its own changes with this script, with its own database and
# lists, named by ECO_STAGE.
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : ""}]
if {$stage eq ""} {
  set source_odb eco_place.odb
  set target_odb eco_route.odb
  set prefix ""
} else {
  set source_odb eco_${stage}_place.odb
  set target_odb eco_${stage}.odb
  set prefix ${stage}_
}
read_db $out_dir/$source_odb
set block [ord::get_db_block]

# ROUTES TO REDO
set touched [dict create]
set opened [dict create]
set file [open $eco_dir/${prefix}touched_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name reason
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set touched $name 1
  # The fix stage opens the nets over its buffers itself, and names the buffer in the reason
  if {[regexp {^opened: .* new cell (\S+)$} $reason -> cell]} {
    dict set opened $name $cell
  }
}
close $file

# Nets over new cells are opened too (eco/total/open_nets.py), since new cells sit where fill was
# and the router can neither reach their pins nor clear their M2 shapes past another net's wires.
set file [open $eco_dir/new_cell_boxes.tsv w]
set list [open $eco_dir/${prefix}new_cells.tsv]
gets $list
while {[gets $list line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 0]]
  set box [$inst getBBox]
  puts $file "[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $list
close $file
write_def $out_dir/eco_place.def
exec python3 eco/total/open_nets.py $out_dir/eco_place.def $eco_dir/new_cell_boxes.tsv \
  $eco_dir/${prefix}touched_nets.tsv $eco_dir/${prefix}opened_nets.tsv >@ stdout
set file [open $eco_dir/${prefix}opened_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell
  dict set touched $name 1
  dict set opened $name $cell
}
close $file
file delete $out_dir/eco_place.def

# Touched nets lose their wires. They have their guides from the placement session, and the opened
# nets keep theirs, since their pins did not change.
dict for {name _} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "eco route: touched net $name has no guides"
  }
}

# DETAILED ROUTE
# The router routes every net that has guides, so the other nets lose theirs and keep their wires.
# Each untouched net's wire is fingerprinted to show that it stayed.
#
# In the passes of the fix, the clock nets that the previous pass routed still hold that pass's
# guides, and the router reroutes them whether or not they keep them: without their guides, a peak
# leaf rerouted in the hold pass went from 57.6 to 72.5 ps of slew at TT. So in those passes,
# untouched clock nets that hold guides keep them, and are rerouted along them.
set held [dict create]
set guided [dict create]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
  if {$stage ne "" && [$net getSigType] eq "CLOCK" && [llength [$net getGuides]]} {
    dict set guided [$net getName] 1
    continue
  }
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    dict set held [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
  }
}
eco_log "[dict size $held] routed nets hold their wires, [dict size $guided] clock nets keep the guides of the previous pass"

set_thread_count $::env(ROUTE_THREADS)
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -output_maze $out_dir/eco_maze.log \
  -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
eco_log "detailed route: $violations violations"
if {$violations} {
  write_db $out_dir/eco_${prefix}route_violations.odb
  error "eco route: $violations violations left, see $report_dir/eco_drc.rpt"
}
set_thread_count 4
set unrouted {}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "eco route: [llength $unrouted] touched nets have no wires, such as [lrange $unrouted 0 4]"
}

# Nets rerouted: the touched ones, and any other whose wire changed
set file [open $eco_dir/${prefix}rerouted_nets.tsv w]
puts $file "net\treason"
dict for {name _} $touched {
  if {[dict exists $opened $name]} {
    puts $file "$name\topened: its wiring lay over new cell [dict get $opened $name]"
  } else {
    puts $file "$name\tpins changed"
  }
}
dict for {name _} $guided {
  puts $file "$name\tclock net routed by the previous pass, rerouted along its guides"
}
set moved 0
dict for {name fingerprint} $held {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [list [[$net getWire] length] [[$net getWire] count]] ne $fingerprint} {
    puts $file "$name\topened by the router"
    incr moved
  }
}
close $file
eco_log "[expr {[dict size $touched] - [dict size $opened]}] touched and [dict size $opened] opened nets routed,\
$moved other nets changed by the router"
write_db $out_dir/$target_odb
