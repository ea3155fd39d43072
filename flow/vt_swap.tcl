source [file dirname [info script]]/backend.tcl

set start_dir $::env(START_DIR)
set started [clock seconds]

# Pinned, so that the swaps repeat exactly from run to run
set_thread_count 4

# START DATABASE
# Slack comes from the start's own extraction. The SPEF is read before the constraints, so that the
# port budgets count from the extracted clock arrival, as in sign-off.
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_corners
source $rc_tcl
set ::clock_tree_built 1
set ::port_budget_corner FF
foreach corner {SS FF} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
read_constraints constraints/func.sdc

# FLOORS
# Sign-off extracts again and times one corner a session, so every floor keeps a margin over its bar.
# Hold at FF starts at +10.2 ps, under the 12 ps floor, so the hold floor is the start's worst where
# that is lower. The slew floor is the Liberty's 320 ps less 20 ps, and a pin that already exceeds it
# may not get worse.
set setup_floor 25.0
set hold_margin 12.0
set slew_floor 300.0
set cap_margin 0.10
set_max_transition $slew_floor [current_design]

# An LVT to RVT swap adds about a third to a cell's delay at SS: the worst register path (897 ps of
# data) grew by 286 ps with every logic cell swapped. A cell whose worst path keeps more than
# 330 ps can go without a look, and the later batches take thinner slack, each timed and undone
# where it breaks a floor.
set thresholds {330 250 190 150 120 95 75 60 48 38 30}

proc scene_worst {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}

proc vt_swap_log {message} {
  global started
  puts [format "vt_swap: %4d s  %s" [expr {[clock seconds] - $started}] $message]
}

# Worst slack over a cell's signal pins, setup or hold
proc cell_slack {inst side} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Timing reports print names without the database's escapes
proc instance_of_pin {pin_name} {
  global instance_by_name
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return NULL
  }
  set name [string range $pin_name 0 [expr {$slash - 1}]]
  if {![dict exists $instance_by_name $name]} {
    return NULL
  }
  return [dict get $instance_by_name $name]
}

# Worst pins of a slew or capacitance check, as {pin value slack} rows
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -digits 2
  set text [sta::redirect_string_end]
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
      lappend rows [list $pin $value $slack]
    }
  }
  return $rows
}

# The cell that drives a pin's net, and the cells that drive that cell's inputs
proc net_drivers {iterm} {
  set drivers {}
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

proc stage_cells {pin_name} {
  set inst [instance_of_pin $pin_name]
  if {$inst eq "NULL"} {
    return {{} {}}
  }
  set iterm [$inst findITerm [string range $pin_name [expr {[string last / $pin_name] + 1}] end]]
  if {$iterm eq "NULL"} {
    return {{} {}}
  }
  set drivers [net_drivers $iterm]
  set upstream {}
  foreach driver $drivers {
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend upstream {*}[net_drivers $input]
      }
    }
  }
  return [list $drivers $upstream]
}

# Drivers first, and the stage before them only where no driver was ours
proc revert_stage {pin_name reason} {
  lassign [stage_cells $pin_name] drivers upstream
  set undone 0
  foreach inst $drivers {
    incr undone [revert $inst $reason]
  }
  if {!$undone} {
    foreach inst $upstream {
      incr undone [revert $inst $reason]
    }
  }
  return $undone
}

# THE CELLS THAT STAY
# Flip-flops are swapped where timing allows, since the SDFHx1 alone leaks 29% of the logic cells.
# The RVT flop's clock pin is 0.448 fF at SS against 0.462 fF, so a leaf net loses at most a few
# tenths of a femtofarad, which the clock tree check measures before and after.
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set port_nets [$net getName] 1
  }
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set kept [dict create]
set candidates {}
set instance_by_name [dict create]
set start_counts [logic_counts]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  # Macros have no Vt flavour
  if {[$master isBlock]} {
    dict incr kept macro
    continue
  }
  # Taps, decap and filler are physical only, and fill takes its neighbours' implant
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
  dict set instance_by_name [string map {\\ {}} [$inst getName]] $inst
  if {![string match *_ASAP7_75t_L $name]} continue
  # Tie cells have no timing and next to no leakage, and the flow names their LVT masters
  if {[regexp {^TIE} $name]} {
    dict incr kept tie
    continue
  }
  # Clock gates are stages of the tree and carry gating checks
  if {[regexp {^ICG} $name]} {
    dict incr kept clock_gate
    continue
  }
  set on_port 0
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $port_nets [$net getName]]} {
      set on_port 1
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $name]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [llength [get_property $pin clocks]]} {
        set on_clock 1
      }
    }
  }
  # Tree buffers and inverters, padding and macro clock buffers among them, set insertion and skew
  if {$on_clock} {
    dict incr kept clock_tree
    continue
  }
  # Port buffers (inputN, outputN) carry the port budgets and drive of the hand-off views
  if {$on_port} {
    dict incr kept port_buffer
    continue
  }
  set twin [$db findMaster [regsub {_L$} $name _R]]
  if {$twin eq "NULL"} {
    dict incr kept no_rvt_twin
    continue
  }
  lappend candidates $inst
}
vt_swap_log "[llength $candidates] LVT logic cells can be swapped, kept: $kept"

# START FIGURES
proc leakage_at {scene} {
  global macro_names
  set cells 0.0
  set macros 0.0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(DECAP|FILLER|TAPCELL)} $master]} continue
    set leakage [lindex [sta::instance_power $inst [sta::find_scene $scene]] 2]
    if {$master in $macro_names} {
      set macros [expr {$macros + $leakage}]
    } else {
      set cells [expr {$cells + $leakage}]
    }
  }
  return [list $cells $macros]
}

proc mode_figures {} {
  return [list [scene_worst SS max] [scene_worst FF min] [scene_worst SS min] [scene_worst FF max]]
}

set start_slews [dict create]
foreach row [limit_violators max_slew] {
  dict set start_slews [lindex $row 0] [lindex $row 1]
}
set func_before [mode_figures]
set leakage_before [leakage_at SS]
set hold_floor(func) [expr {min($hold_margin, [lindex $func_before 1] - 0.1)}]
vt_swap_log "func before: setup SS [format %.1f [lindex $func_before 0]], hold FF [format %.1f [lindex $func_before 1]],\
leakage SS [format %.1f [expr {1e6 * [lindex $leakage_before 0]}]] uW in cells"

# SWAP AND UNDO
set original [dict create]
set reverted [dict create]
set batch_cells [dict create]

proc swap_to {inst flavour} {
  global db
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {_(L|R)$} [$master getName] _$flavour]]
  $inst swapMaster $twin
}

proc revert {inst reason} {
  global original reverted
  set name [$inst getName]
  if {![dict exists $original $name]} {
    return 0
  }
  swap_to $inst L
  dict unset original $name
  dict set reverted $name $reason
  return 1
}

# Cells of this session's swaps on the paths that break a timing floor, those of the latest batch
# first
proc undo_on_paths {scene side floor reason} {
  global batch_cells
  set paths [find_timing_paths -path_delay $side -scenes $scene -slack_max $floor \
    -group_path_count 5000 -endpoint_path_count 1]
  set undone 0
  foreach path $paths {
    set insts {}
    foreach point [get_property $path points] {
      lappend insts [instance_of_pin [get_full_name [get_property $point pin]]]
    }
    lappend insts [instance_of_pin [get_full_name [get_property $path endpoint]]]
    set newest {}
    foreach inst $insts {
      if {$inst ne "NULL" && [dict exists $batch_cells [$inst getName]]} {
        lappend newest $inst
      }
    }
    if {![llength $newest]} {
      set newest $insts
    }
    foreach inst $newest {
      if {$inst ne "NULL"} {
        incr undone [revert $inst $reason]
      }
    }
  }
  return [list [llength $paths] $undone]
}

proc undo_on_limits {} {
  global start_slews cap_margin
  set undone 0
  foreach row [limit_violators max_slew] {
    lassign $row pin value
    if {[dict exists $start_slews $pin] && $value <= [dict get $start_slews $pin] + 0.5} continue
    incr undone [revert_stage $pin slew]
  }
  sta::redirect_string_begin
  report_check_types -max_capacitance -digits 2
  set text [sta::redirect_string_end]
  if {[regexp -line {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> pin limit value slack]} {
    if {$slack < $cap_margin * $limit} {
      incr undone [revert_stage $pin capacitance]
    }
  }
  return $undone
}

# Undo until every floor holds again. Each round takes back the swaps on the failing paths.
proc settle {mode} {
  global setup_floor hold_floor
  for {set round 1} {$round <= 20} {incr round} {
    lassign [undo_on_paths SS max $setup_floor setup_$mode] setup_paths setup_undone
    lassign [undo_on_paths FF min $hold_floor($mode) hold_$mode] hold_paths hold_undone
    set limit_undone [undo_on_limits]
    set undone [expr {$setup_undone + $hold_undone + $limit_undone}]
    if {$undone == 0} {
      if {$setup_paths || $hold_paths} {
        vt_swap_log "$mode: $setup_paths setup and $hold_paths hold paths under the floors with no swap of ours on them"
      }
      return
    }
    vt_swap_log "$mode round $round: undid $setup_undone on $setup_paths setup paths, $hold_undone on $hold_paths hold paths,\
$limit_undone for slew or capacitance"
  }
  error "vt_swap: $mode did not settle in 20 rounds"
}

proc run_batches {mode pool} {
  global thresholds original reverted batch_cells
  foreach threshold $thresholds {
    set batch {}
    foreach inst $pool {
      set name [$inst getName]
      if {[dict exists $original $name] || [dict exists $reverted $name]} continue
      if {[[$inst getMaster] getName] ne [regsub {_R$} [[$inst getMaster] getName] _L]} continue
      set setup [cell_slack $inst max]
      if {$setup < 1e29 && $setup > $threshold} {
        lappend batch $inst
      }
    }
    set batch_cells [dict create]
    foreach inst $batch {
      dict set original [$inst getName] [[$inst getMaster] getName]
      dict set batch_cells [$inst getName] 1
      swap_to $inst R
    }
    set kept_before [dict size $original]
    settle $mode
    set undone 0
    foreach inst $batch {
      if {![dict exists $original [$inst getName]]} {
        incr undone
      }
    }
    vt_swap_log "$mode batch over $threshold ps: [llength $batch] swapped, $undone of them undone,\
[expr {$kept_before - [dict size $original] - $undone}] earlier ones undone, setup SS [format %.1f [scene_worst SS max]],\
hold FF [format %.1f [scene_worst FF min]]"
  }
}

# FUNCTIONAL MODE
# A cell on no timed path here (the scan enable tree under its case analysis) waits for shift mode.
run_batches func $candidates
set func_after [mode_figures]
set func_untimed {}
foreach inst $candidates {
  if {![dict exists $original [$inst getName]] && ![dict exists $reverted [$inst getName]] && [cell_slack $inst max] > 1e29} {
    lappend func_untimed $inst
  }
}
vt_swap_log "[llength $func_untimed] cells are on no timed path in func mode"

# SHIFT MODE
# The shift constraints are read over the functional ones: the case analysis on scan_en is lifted,
# the clocks are defined again at 100 MHz, and every port budget is set again. This times the scan
# enable tree, whose cells are swapped here by the same batches, with the slew floor in force.
unset ::port_budget_corner
unset_case_analysis [get_ports scan_en]
read_sdc constraints/scan_shift.sdc
set shift_before [mode_figures]
set hold_floor(shift) [expr {min($hold_margin, [lindex $shift_before 1] - 0.1)}]
vt_swap_log "shift mode, after the functional swaps: setup SS [format %.1f [lindex $shift_before 0]],\
hold FF [format %.1f [lindex $shift_before 1]]"
settle shift
run_batches shift $func_untimed
set shift_after [mode_figures]

# FUNCTIONAL MODE AGAIN
set ::port_budget_corner FF
read_sdc constraints/func.sdc
settle func
set func_after [mode_figures]
set leakage_after [leakage_at SS]

# Unconstrained in both modes
set unconstrained 0
foreach inst $func_untimed {
  if {![dict exists $original [$inst getName]] && ![dict exists $reverted [$inst getName]]} {
    incr unconstrained
  }
}

# REPORT
set swapped_by_master [dict create]
dict for {name master} $original {
  dict incr swapped_by_master $master
}
set reverted_by_reason [dict create]
dict for {name reason} $reverted {
  dict incr reverted_by_reason $reason
}
set slack_left [dict create]
foreach inst $candidates {
  set name [$inst getName]
  if {[dict exists $original $name] || [dict exists $reverted $name]} continue
  set setup [cell_slack $inst max]
  if {$setup > 1e29} continue
  set bin [expr {$setup < 30 ? "under 30 ps" : "30 ps and over"}]
  dict incr slack_left $bin
}
set end_counts [logic_counts]

set report [open $report_dir/vt_swap.rpt w]
puts $report "Vt swap of $start_dir/final.odb, [clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M}] UTC"
puts $report [format "floors: setup >= %.1f ps at SS, hold >= %.1f ps (func) and %.1f ps (shift) at FF,\
slew <= %.0f ps or the start's, capacitance slack >= %.0f%% of the limit" $setup_floor $hold_floor(func) $hold_floor(shift) \
  $slew_floor [expr {100 * $cap_margin}]]
puts $report "batches over [join $thresholds {, }] ps of setup slack, in func mode, then in shift mode"
puts $report ""
puts $report [format "%-28s %10s %10s" figure before after]
foreach {label index} {"setup SS, func (ps)" 0 "hold FF, func (ps)" 1 "hold SS, func (ps)" 2 "setup FF, func (ps)" 3} {
  puts $report [format "%-28s %10.1f %10.1f" $label [lindex $func_before $index] [lindex $func_after $index]]
}
puts $report "shift mode, before: after the functional swaps"
foreach {label index} {"setup SS, shift (ps)" 0 "hold FF, shift (ps)" 1} {
  puts $report [format "%-28s %10.1f %10.1f" $label [lindex $shift_before $index] [lindex $shift_after $index]]
}
puts $report [format "%-28s %10.1f %10.1f" "cell leakage SS (uW)" [expr {1e6 * [lindex $leakage_before 0]}] [expr {1e6 * [lindex $leakage_after 0]}]]
puts $report [format "%-28s %10.1f %10.1f" "macro leakage SS (uW)" [expr {1e6 * [lindex $leakage_before 1]}] [expr {1e6 * [lindex $leakage_after 1]}]]
foreach vt {LVT RVT SLVT} {
  puts $report [format "%-28s %10d %10d" "$vt cells" [dict get $start_counts $vt] [dict get $end_counts $vt]]
}
puts $report ""
puts $report "swapped to RVT, by start master: [dict size $original] cells"
foreach master [lsort [dict keys $swapped_by_master]] {
  puts $report [format "  %-28s %6d" $master [dict get $swapped_by_master $master]]
}
puts $report ""
puts $report "left LVT"
foreach {reason text} {
  clock_tree "clock tree buffers and inverters (insertion and skew)"
  clock_gate "clock gates (part of the tree)"
  port_buffer "port buffers (port budgets and drive)"
  tie "tie cells (no timing, negligible leakage)"
  no_rvt_twin "no RVT master"
} {
  if {[dict exists $kept $reason]} {
    puts $report [format "  %6d  %s" [dict get $kept $reason] $text]
  }
}
foreach reason [lsort [dict keys $reverted_by_reason]] {
  puts $report [format "  %6d  swapped and taken back: %s" [dict get $reverted_by_reason $reason] $reason]
}
dict for {name reason} $reverted {
  if {![string match setup_* $reason]} {
    puts $report [format "          %s (%s), taken back for %s" $name [[[$block findInst $name] getMaster] getName] $reason]
  }
}
dict for {bin count} $slack_left {
  puts $report [format "  %6d  not swapped, worst setup slack %s" $count $bin]
}
puts $report [format "  %6d  on no timed path in either mode" $unconstrained]
puts $report ""
puts $report "runtime of the swap: [expr {[clock seconds] - $started}] s"
close $report
vt_swap_log "report written to $report_dir/vt_swap.rpt"

# Only masters may differ from the start
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $placed]} {
  error "vt_swap: $moved cells were added, removed or moved"
}

# VIEWS
# The Liberty's own slew limit again for the final report
set_max_transition 320 [current_design]
write_final_views
vt_swap_log "done"
