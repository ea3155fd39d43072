source [file dirname [info script]]/backend.tcl

read_db $out_dir/6_place.odb
read_corners
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source $rc_tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]]}]
}

# Register clock pins below a pin of the tree, through buffers and clock gates
proc registers_below {iterm} {
  set found {}
  set pending [list $iterm]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pending $load
        }
      }
    }
  }
  return $found
}

proc mean_latency {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own and clocks them far from their flops, so their
# clock pins are taken off here and hung on the leaves of their own branch once the tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# TREE
# Clock nets keep twice the spacing on M5 to M7. Twice the width is not in those layers' width tables
# (24, 120, 216 nm and up on M5), and left 5,250 Rect Only markers that the router never repaired.
set_clock_wire_rc
create_ndr -name clock_spacing -spacing {M5:M7 *2}

# With both corners loaded, the tree builder finds no layout for its dummy loads (CTS-0118), so it
# balances without them.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The tree builder names its clones of a clock gate with a bare slash (clone_1_u_ingress/...), which
# reads as a level of hierarchy that does not exist, and a SPEF of their nets is not read back.
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]]} {
    $inst rename [string map {/ _} [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match clonenet_* [$net getName]]} {
    $net rename [string map {/ _} [$net getName]]
  }
}

# MACRO CLOCKS
# Each macro clock pin gets a BUFx12f beside it, fed one level above the nearest leaf buffer of its
# own branch. The macro then arrives a little before its flops, and the balance below pads it.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set flops 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[$load getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        lappend pending [[[$load getInst] findITerm Y] getNet]
      } elseif {![$master isBlock] && [is_register [$load getInst]]} {
        set flops 1
      }
    }
    set driver [driver_of $net]
    if {$flops && [string match BUF* [[$driver getMaster] getName]]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

set feeds {}
foreach entry $macro_clocks {
  lassign $entry iterm gate_net
  lassign [center [lindex [$iterm getGeometries] 0 1]] pin_x pin_y
  set nearest ""
  set best 1e9
  foreach leaf [leaf_buffers $gate_net] {
    lassign [center [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer below [$gate_net getName] for [[$iterm getInst] getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  set upper [driver_of $feed]
  if {[string match BUF* [[$upper getMaster] getName]]} {
    set feed [[$upper findITerm A] getNet]
  }
  lappend feeds [list $iterm $feed $pin_x $pin_y]
  puts [format "%s/%s: leaf %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$nearest getName] $best]
}

# Beside the pin edge, clear of the macro and its halo
set index 0
set macro_targets {}
foreach feed $feeds {
  lassign $feed iterm feed_net pin_x pin_y
  set box [[$iterm getInst] getBBox]
  if {$pin_x - [um [$box xMin]] > [um [$box xMax]] - $pin_x} {
    set x [expr {[um [$box xMax]] + 2.5}]
  } else {
    set x [expr {[um [$box xMin]] - 3.0}]
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_targets [$buffer findITerm A]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $pin_y]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# TOP LEVEL
# The tree builder roots its top level at the centre of the clock gates, about 100 um from the pins,
# and then pads every gate to the slowest one (405 ps at SS in the first build). Its top level is
# built again here. Each branch below it (a clock gate, or a leaf buffer of ungated registers) is a target,
# and every target is fed from a BUFx16f at the pin through one BUFx16f for its group of targets.
proc trunk_of {net} {
  set trunk {}
  set targets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        lappend targets $load
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set leaf 0
      foreach next [$output getITerms] {
        if {[$next isInputSignal] && [is_register [$next getInst]]} {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend targets $load
      } else {
        lappend trunk $inst
        lappend pending $output
      }
    }
  }
  return [list $trunk $targets]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Plain k-means on the targets' positions, seeded from the points farthest apart
proc group_by_location {iterms count} {
  set points [lmap iterm $iterms {center [[$iterm getInst] getBBox]}]
  set seeds [list [lindex $points 0]]
  while {[llength $seeds] < $count} {
    set farthest ""
    set best -1
    foreach point $points {
      set near 1e9
      foreach seed $seeds {
        set near [expr {min($near, abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1]))}]
      }
      if {$near > $best} {
        set best $near
        set farthest $point
      }
    }
    lappend seeds $farthest
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach iterm $iterms point $points {
      set nearest 0
      set best 1e9
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $seeds $k] x y
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best} {
          set best $distance
          set nearest $k
        }
      }
      lset members $nearest [concat [lindex $members $nearest] [list [list $iterm {*}$point]]]
    }
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {![llength $group]} continue
      set x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
      lset seeds $k [list $x $y]
    }
  }
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    if {[llength [lindex $members $k]]} {
      lappend groups [list [lindex $seeds $k] [lmap member [lindex $members $k] {lindex $member 0}]]
    }
  }
  return $groups
}

set core_y1 [lindex [ord::get_core_area] 3]
set all_targets {}
set targets_of [dict create]
foreach port {clk aclk} {
  set port_net [[$block findBTerm $port] getNet]
  lassign [trunk_of $port_net] trunk targets
  set nets {}
  foreach buffer $trunk {
    lappend nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach target $targets {
    $target disconnect
    $target connect $port_net
  }
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "$port: [llength $trunk] buffers of the top level removed, [llength $targets] branches below it"

  lassign [center [[$block findBTerm $port] getBBox]] x
  insert_buffer -net $port -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x [expr {$core_y1 - 1.0}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_root
  foreach group [group_by_location $targets [expr {max(1, round([llength $targets] / 5.0))}]] {
    lassign $group location members
    insert_buffer -load_pins [lmap member $members {sta_pin $member}] -buffer_cell BUFx16f_ASAP7_75t_L \
      -location $location -buffer_name ${port}_group_buffer -net_name ${port}_group
  }
  lappend all_targets {*}$targets
  dict set targets_of $port $targets
}

# BALANCE
# Every target is brought near the slowest target's mean register latency, so that aclk also comes
# to clk's mean. Delay that all targets of a clock lack goes in once, between the port and its pin
# buffer, and the rest in front of each target. Both are LVT buffers, which track the tree at both
# corners. One buffer adds 20 to 25 ps at SS, so a target is padded only while it lacks more than
# 15 ps, and no target ends more than about 10 ps after the slowest.
estimate_parasitics -placement
set registers [dict create]
set latest 0.0
foreach target $all_targets {
  dict set registers $target [registers_below $target]
  set latest [expr {max($latest, [mean_latency [dict get $registers $target]])}]
}
set tolerance 15.0
foreach port {clk aclk} {
  set location [center [[$block findBTerm $port] getBBox]]
  lset location 1 [expr {$core_y1 - 1.0}]
  for {set added 0} {$added < 20} {incr added} {
    set lacking [tcl::mathfunc::min {*}[lmap target [dict get $targets_of $port] {
      expr {$latest - [mean_latency [dict get $registers $target]]}
    }]]
    if {$lacking < $tolerance + 20.0} break
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -location $location \
      -buffer_name ${port}_padding_buffer -net_name ${port}_padding
    estimate_parasitics -placement
  }
  puts "$port: $added padding buffers at the pin"
}

# The clock gates and leaf branches first, then the macro buffers below them. Buffers and nets get
# different names, since a net named like an instance is read as that instance's pin from a SPEF.
foreach target $macro_targets {
  dict set registers $target [registers_below $target]
}
foreach targets [list $all_targets $macro_targets] {
  for {set round 0} {$round < 20} {incr round} {
    set padded 0
    foreach target $targets {
      if {[mean_latency [dict get $registers $target]] >= $latest - $tolerance} continue
      insert_buffer -load_pins [sta_pin $target] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [center [[$target getInst] getBBox]] -buffer_name clock_padding_buffer -net_name clock_padding
      incr padded
    }
    if {!$padded} break
    estimate_parasitics -placement
  }
}
foreach target [concat $all_targets $macro_targets] {
  puts [format "branch %s/%s: %d registers, mean %.1f ps, slowest %.1f ps" [[$target getInst] getName] \
    [[$target getMTerm] getName] [llength [dict get $registers $target]] \
    [mean_latency [dict get $registers $target]] $latest]
}

foreach clock {clk aclk} {
  foreach scene {SS FF} {
    puts [format "mean insertion %s at %s: %.1f ps" $clock $scene [mean_clock_arrival $clock $scene]]
  }
}

# Non-default rule on every clock net, buffers and padding included
assign_ndr -ndr clock_spacing -all_clocks

# TIMING REPAIR
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# SLVT is allowed for setup only. Hold buffers come from LVT and RVT.
repair_timing -setup -repair_tns 100 -verbose
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 12 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/7_cts.odb
write_corner_report 7_cts
