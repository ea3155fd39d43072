source flow/backend.tcl

set started [clock seconds]
set eco_dir $out_dir/eco

# ROUTED ECO
# Timed on its own extraction (eco/total/eco_extract.tcl, a session of its own), with the port
# budgets from the mean arrival at FF, as in the threshold swap of release 1.1. The threshold swaps
# keep every footprint, so the extraction stays valid for the final database.
read_db $out_dir/eco_hold.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_corners
source $rc_tcl
set ::clock_tree_built 1
set ::port_budget_corner FF
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/eco_hold_$corner.spef
}
read_constraints constraints/func.sdc

# THRESHOLD PLAN
# New cells follow the swap rules of release 1.1: the procedures of its script, the same floors and
# batches, on the new logic cells alone.
set file [open flow/vt_swap.tcl]
set command ""
foreach line [split [read $file] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc } $command]} {
      eval $command
    }
    set command ""
  }
}
close $file

set setup_floor 25.0
set hold_margin 12.0
set slew_floor 300.0
set cap_margin 0.10
set thresholds {330 250 190 150 120 95 75 60 48 38 30}
set_max_transition $slew_floor [current_design]

set instance_by_name [dict create]
foreach inst [$block getInsts] {
  dict set instance_by_name [string map {\\ {}} [$inst getName]] $inst
}
set candidates {}
set kept [dict create]
set file [open $eco_dir/new_cells.tsv]
set rows [split [read $file] \n]
close $file
foreach stage {fix hold} {
  set file [open $eco_dir/${stage}_new_cells.tsv]
  lappend rows {*}[lrange [split [read $file] \n] 1 end]
  close $file
}
foreach line $rows {
  if {$line eq "" || [string match "instance\t*" $line]} continue
  lassign [split $line \t] name master group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco finish: new cell $name is not in the routed database"
  }
  set master_name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master_name]} continue
  # Spare cells keep the threshold of their plan, since a metal fix cannot change it
  if {[string match spare_* $group]} {
    dict incr kept spare
    continue
  }
  if {[regexp {^(TIE|ICG)} $master_name]} {
    dict incr kept [string range $master_name 0 2]
    continue
  }
  if {[$db findMaster [regsub {_L$} $master_name _R]] eq "NULL"} {
    dict incr kept no_rvt_twin
    continue
  }
  lappend candidates $inst
}
vt_swap_log "[llength $candidates] new LVT logic cells can be swapped, kept: $kept"

set start_slews [dict create]
foreach row [limit_violators max_slew] {
  dict set start_slews [lindex $row 0] [lindex $row 1]
}
set func_before [mode_figures]
set hold_floor(func) [expr {min($hold_margin, [lindex $func_before 1] - 0.1)}]
vt_swap_log "func before: setup SS [format %.1f [lindex $func_before 0]], hold FF [format %.1f [lindex $func_before 1]]"

set original [dict create]
set reverted [dict create]
set batch_cells [dict create]
run_batches func $candidates
set func_untimed {}
foreach inst $candidates {
  if {![dict exists $original [$inst getName]] && ![dict exists $reverted [$inst getName]] && [cell_slack $inst max] > 1e29} {
    lappend func_untimed $inst
  }
}

# Shift mode times the new scan links
unset ::port_budget_corner
unset_case_analysis [get_ports scan_en]
read_sdc constraints/scan_shift.sdc
set shift_before [mode_figures]
set hold_floor(shift) [expr {min($hold_margin, [lindex $shift_before 1] - 0.1)}]
settle shift
run_batches shift $func_untimed
set shift_after [mode_figures]

set ::port_budget_corner FF
read_sdc constraints/func.sdc
settle func

# START CELLS ON SLOW PATHS
# Rerouting the nets that lay over new cells slowed a few start paths under the setup floor. Their
# RVT cells go back to LVT, the same footprint and pins, as the threshold plan allows.
set restored [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes SS -slack_max $setup_floor \
    -group_path_count 500 -endpoint_path_count 1]
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [instance_of_pin [get_full_name [get_property $point pin]]]
      if {$inst eq "NULL" || [dict exists $restored [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $master] || [regexp {^(TIE|ICG)} $master]} continue
      swap_to $inst L
      dict set restored [$inst getName] $master
      incr count
    }
  }
  vt_swap_log "round $round: [llength $paths] paths under the setup floor, $count start cells back to LVT"
  if {!$count} break
}

# START CELLS ON NETS OVER THE SLEW FLOOR
# Nets rerouted around the new cells can come out longer: in the first routed ECO a scan link of a
# CORDIC register reached 341 ps at SS against the limit of 320. The drivers of such nets go back
# from RVT to LVT, the same footprint, as above.
for {set round 1} {$round <= 5} {incr round} {
  set count 0
  foreach row [limit_violators max_slew] {
    set pin [lindex $row 0]
    set inst [instance_of_pin $pin]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    if {$iterm eq "NULL"} continue
    set drivers [expr {[$iterm isOutputSignal] ? [list $inst] : [net_drivers $iterm]}]
    foreach driver $drivers {
      set master [[$driver getMaster] getName]
      if {[dict exists $restored [$driver getName]] || ![string match *_ASAP7_75t_R $master] || [regexp {^(TIE|ICG)} $master]} continue
      swap_to $driver L
      dict set restored [$driver getName] $master
      incr count
    }
  }
  vt_swap_log "slew round $round: $count drivers back to LVT"
  if {!$count} break
}
set func_after [mode_figures]

# REPORT
set reverted_by_reason [dict create]
dict for {name reason} $reverted {
  dict incr reverted_by_reason $reason
}
set report [open $report_dir/eco_vt.rpt w]
puts $report "Threshold plan of the new cells of $out_dir/eco_hold.odb"
puts $report [format "floors: setup >= %.1f ps at SS, hold >= %.1f ps (func) and %.1f ps (shift) at FF" \
  $setup_floor $hold_floor(func) $hold_floor(shift)]
puts $report ""
puts $report [format "%-28s %10s %10s" figure before after]
foreach {label index} {"setup SS, func (ps)" 0 "hold FF, func (ps)" 1 "hold SS, func (ps)" 2 "setup FF, func (ps)" 3} {
  puts $report [format "%-28s %10.1f %10.1f" $label [lindex $func_before $index] [lindex $func_after $index]]
}
foreach {label index} {"setup SS, shift (ps)" 0 "hold FF, shift (ps)" 1} {
  puts $report [format "%-28s %10.1f %10.1f" $label [lindex $shift_before $index] [lindex $shift_after $index]]
}
puts $report ""
puts $report "new LVT logic cells: [llength $candidates], swapped to RVT: [dict size $original]"
puts $report "start cells back to LVT on paths under the setup floor: [dict size $restored]"
dict for {name master} $restored {
  puts $report "  $name ($master)"
}
foreach reason [lsort [dict keys $reverted_by_reason]] {
  puts $report [format "  %6d  swapped and taken back: %s" [dict get $reverted_by_reason $reason] $reason]
}
dict for {reason count} $kept {
  puts $report [format "  %6d  kept LVT: %s" $count $reason]
}
close $report
vt_swap_log "report written to $report_dir/eco_vt.rpt"

# The ECO's new cells and nets of the placement stage and the two passes of the fix, for the
# project's checks
set file [open $eco_dir/final_new_cells.tsv w]
puts $file "instance\tmaster\tgroup"
foreach list {new_cells fix_new_cells hold_new_cells} {
  set rows [open $eco_dir/$list.tsv]
  gets $rows
  while {[gets $rows line] >= 0} {
    lassign [split $line \t] name master group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco finish: new cell $name is not in the routed database"
    }
    puts $file "$name\t[[$inst getMaster] getName]\t$group"
  }
  close $rows
}
close $file
set file [open $eco_dir/final_new_nets.tsv w]
puts $file "net\tgroup"
set rows [open $eco_dir/new_nets.tsv]
gets $rows
while {[gets $rows line] >= 0} {
  if {[$block findNet [lindex [split $line \t] 0]] ne "NULL"} {
    puts $file $line
  }
}
close $rows
foreach stage {fix hold} {
  set rows [open $eco_dir/${stage}_touched_nets.tsv]
  gets $rows
  while {[gets $rows line] >= 0} {
    lassign [split $line \t] name reason
    if {$reason eq "new" && [$block findNet $name] ne "NULL"} {
      puts $file "$name\t${stage}_pass"
    }
  }
  close $rows
}
close $file

# Spare gates are dont_touch from here on, so that no later repair or fill takes them. Spare flops
# stay free, since a dont_touch flop stops the tree and repair tools.
set file [open $eco_dir/final_new_cells.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master group
  if {$group eq "spare_gate"} {
    [$block findInst $name] setDoNotTouch 1
  }
}
close $file

set_max_transition 320 [current_design]
write_final_views
vt_swap_log "done"
