source flow/backend.tcl
source eco/total/eco_common.tcl

# FIX OF THE ROUTED ECO
# The last slew, clock slew and hold misses of the routed ECO, found on its extraction, are mended on
# the routed database, in two passes, each routed by eco/total/eco_route.tcl with ECO_STAGE set:
# - fix, on the route of the placement stage: a net over the slew floor drives its far loads
#   through a new buffer beside its driver, new registers over the clock slew floor move to a nearer
#   leaf of their gate, and hold is repaired with the changed nets estimated;
# - hold, on the extraction of the fix: slew as above, and hold repaired on extracted parasitics,
#   since the estimates of the changed clock leaves read up to 11 ps of hold too good.
# Only the new buffers are placed, with every other cell locked. Rerouting the nets that lay over new
# cells made one net longer in the second routed ECO: a scan link from a CORDIC register across both
# bank pairs reached 327 ps at SS against the limit of 320, from an LVT driver.
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "fix"}]
switch $stage {
  fix {set source eco_route}
  hold {set source eco_fix}
  default {error "eco fix: unknown stage $stage"}
}
set started [clock seconds]
set eco_dir $out_dir/eco
proc eco_log {message} {
  global started
  global stage
  puts [format "eco %s: %4d s  %s" $stage [expr {[clock seconds] - $started}] $message]
  flush stdout
}

read_db $out_dir/$source.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_corners
source $rc_tcl
set_clock_wire_rc
set ::clock_tree_built 1
set ::port_budget_corner FF
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/${source}_$corner.spef
}
read_constraints constraints/func.sdc

# The floor of the threshold plan, 20 ps under the limit of 320 ps, which leaves room for the
# sign-off extraction
set slew_floor 300.0
set far_distance [expr {15.0 * $dbu}]
set_max_transition $slew_floor [current_design]

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

set by_name [dict create]
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Nets over the floor, from the pins that report_check_types names
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 2
set text [sta::redirect_string_end]
set nets [dict create]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew]} continue
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  if {![dict exists $by_name $inst_name]} {
    error "eco fix: no instance for pin $pin"
  }
  set iterm [[dict get $by_name $inst_name] findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco fix: pin $pin has no net"
  }
  set net [$iterm getNet]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    error "eco fix: clock or supply net [$net getName] is over the slew floor"
  }
  dict set nets [$net getName] $net
}
eco_log "[dict size $nets] nets over the slew floor of $slew_floor ps: [join [dict keys $nets] {, }]"

set master [$db findMaster BUFx4f_ASAP7_75t_L]
set added {}
set fix_group [dict create]
set touched [dict create]
dict for {name net} $nets {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "eco fix: net $name has no driver"
  }
  set here [inst_center [$driver getInst]]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set there [inst_center [$iterm getInst]]
    if {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1]) > $far_distance} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    error "eco fix: net $name is over the slew floor with no load further than 15 um from its driver"
  }
  # A database that an earlier ECO fixed holds its buffers under the same names, which are skipped
  set index [expr {[llength $added] + 1}]
  while {[$block findInst "eco_${stage}_$index"] ne "NULL" || [$block findNet "eco_${stage}_net_$index"] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block $master "eco_${stage}_$index"]
  set branch [odb::dbNet_create $block "eco_${stage}_net_$index"]
  $buffer setLocation [expr {int([lindex $here 0])}] [expr {int([lindex $here 1])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend added $buffer
  dict set touched $name "lost pins"
  dict set touched [$branch getName] new
  eco_log "$name: [llength $far] loads further than 15 um move behind [$buffer getName]"
}

# CLOCK LEAVES
# A new register whose clock pin is over the clock slew floor moves to the nearest leaf of its gate
# whose buffer is nearer than its own leaf's and whose sinks stay 10 ps under the floor, one register
# at a time from the worst. The slews of changed leaves are not timed again here, so no leaf takes
# more than three moved registers; the extraction after the route judges the result. The floor is 5 ps under the limit of
# 60 ps at TT, and it is applied at SS, where the same wires read about 3% slower. In the second
# routed ECO, one leaf of a peak unit, whose new registers had been placed towards another leaf,
# reached 71.6 ps at TT.
if {$stage eq "fix"} {
  set clock_floor 55.0
  set new_registers {}
  set file [open $eco_dir/new_cells.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name master
    if {[string match SDFH* $master]} {
      lappend new_registers [$block findInst $name]
    }
  }
  close $file
  proc clock_slew {inst} {
    return [get_property [get_pins "[get_name_of $inst]/CLK"] slew_max]
  }
  proc get_name_of {inst} {
    return [string map {\\ {}} [$inst getName]]
  }
  proc leaf_worst {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins -quiet "[get_name_of [$iterm getInst]]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }
  set gate_of [dict create]
  foreach inst $new_registers {
    set net [[$inst findITerm CLK] getNet]
    # the gate: up the tree from the leaf to the first clock gate
    set up $net
    while {1} {
      set driver NULL
      foreach iterm [$up getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} break
      set up [[$driver findITerm A] getNet]
    }
    dict set gate_of [$inst getName] $driver
  }
  set moved_registers {}
  set taken [dict create]
  for {set round 0} {$round < 40} {incr round} {
    set worst ""
    foreach inst $new_registers {
      if {[lsearch -exact $moved_registers [$inst getName]] >= 0} continue
      set slew [clock_slew $inst]
      if {$slew > $clock_floor && ($worst eq "" || $slew > [lindex $worst 0])} {
        set worst [list $slew $inst]
      }
    }
    if {$worst eq ""} break
    lassign $worst slew inst
    set gate [dict get $gate_of [$inst getName]]
    if {$gate eq "NULL"} {
      error "eco fix: no clock gate above [$inst getName]"
    }
    set current [[$inst findITerm CLK] getNet]
    set here [inst_center $inst]
    set own [distance $here [net_driver_center $current]]
    set best ""
    foreach leaf [clock_leaves $gate] {
      set net [lindex $leaf 0]
      if {$net eq $current} continue
      set gap [distance $here [net_driver_center $net]]
      if {$gap >= $own || [leaf_worst $net] > $clock_floor - 10.0} continue
      if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 3} continue
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
    lappend moved_registers [$inst getName]
    if {$best eq ""} {
      eco_log "[$inst getName]: clock slew [format %.1f $slew] ps, no nearer leaf with room"
      continue
    }
    set target [lindex $best 1]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $target
    dict set touched [$current getName] "lost pins"
    dict set touched [$target getName] "gained pins"
    dict incr taken [$target getName]
    eco_log "[$inst getName]: clock slew [format %.1f $slew] ps, moves from [$current getName] to [$target getName]"
  }
}

# HOLD
# Moving registers between leaves makes the receiving leaves later, which takes hold from the start's
# paths into their other sinks: in the third routed ECO a scan link into a peak register fell from
# +11.9 to +3.9 ps at FF. The changed nets are timed on estimates, as in the placement stage, and
# hold is repaired by buffers, in the fix pass with 15 ps, 3 ps over the flow's margin for the
# estimated clock leaves, which proved too few, and in the hold pass, on extracted parasitics, with
# the flow's 12 ps. The check after legalization fails the stage if any start cell changed.
set file [open $eco_dir/${stage}_reestimated_nets.txt w]
dict for {name reason} $touched {
  puts $file $name
}
close $file
estimate_parasitics -placement
foreach corner {SS FF} {
  exec python3 eco/total/spef_without.py $out_dir/${source}_$corner.spef $eco_dir/${stage}_reestimated_nets.txt \
    $eco_dir/${stage}_kept_$corner.spef >@ stdout
  read_spef -corner $corner $eco_dir/${stage}_kept_$corner.spef
  file delete $eco_dir/${stage}_kept_$corner.spef
}
set_dont_use $dont_use
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
eco_log "before hold repair: [summary_line fix]"
repair_timing -hold -hold_margin [expr {$stage eq "fix" ? 15 : 12}] -verbose
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] || [lsearch -exact $added $inst] >= 0} continue
  lappend added $inst
  dict set fix_group [$inst getName] hold_fix
  incr hold_buffers
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $start_nets [$net getName]]} {
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] "gained pins"
      }
    } else {
      dict set touched [$net getName] new
    }
  }
}
eco_log "$hold_buffers hold buffers: [summary_line hold]"

set window [expr {int(3.0 * $dbu)}]
set bin_size [expr {10 * $dbu}]
set fill_removed {}
eco_log "[remove_fill_near $added] fill cells taken out around the new buffers"
lock_start 1
detailed_placement -max_displacement {50 10}
lock_start 0
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [lrange [dict get $start_insts $name] 0 2] ne \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco fix: start cell $name moved or changed"
  }
}

set file [open $eco_dir/${stage}_new_cells.tsv w]
puts $file "instance\tmaster\tgroup"
foreach inst $added {
  set group [expr {[dict exists $fix_group [$inst getName]] ? [dict get $fix_group [$inst getName]] : "slew_fix"}]
  puts $file "[$inst getName]\t[[$inst getMaster] getName]\t$group"
}
close $file
proc write_touched {} {
  global eco_dir touched stage
  set file [open $eco_dir/${stage}_touched_nets.tsv w]
  puts $file "net\treason"
  dict for {name reason} $touched {
    puts $file "$name\t$reason"
  }
  close $file
}
write_touched

# Nets whose M1 or M2 wiring lies over a new buffer are opened, as in the route of the placement
# stage (eco/total/open_nets.py). The global router routes only nets without wires, so the touched
# and opened nets lose theirs here, and every other net keeps its wires and its guides. A pass that
# added nothing opens no net.
if {[llength $added]} {
  set file [open $eco_dir/${stage}_cell_boxes.tsv w]
  foreach inst $added {
    set box [$inst getBBox]
    puts $file "[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }
  close $file
  write_def $out_dir/eco_${stage}_place.def
  exec python3 eco/total/open_nets.py $out_dir/eco_${stage}_place.def $eco_dir/${stage}_cell_boxes.tsv \
    $eco_dir/${stage}_touched_nets.tsv $eco_dir/${stage}_opened_nets.tsv >@ stdout
  file delete $out_dir/eco_${stage}_place.def
  set file [open $eco_dir/${stage}_opened_nets.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell
    dict set touched $name "opened: its wiring lay over new cell $cell"
  }
  close $file
}
write_touched
dict for {name reason} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set file [open $eco_dir/${stage}_removed_cells.tsv w]
puts $file "instance\tmaster\treason"
foreach row $fill_removed {
  puts $file "[lindex $row 0]\t[lindex $row 1]\tfill"
}
close $file

global_route -congestion_report_file $report_dir/eco_${stage}_congestion.rpt
write_db $out_dir/eco_${stage}_place.odb
eco_log "written $out_dir/eco_${stage}_place.odb"
