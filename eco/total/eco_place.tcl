source flow/backend.tcl

set start_dir $::env(START_DIR)
set started [clock seconds]
set eco_dir $out_dir/eco
file mkdir $eco_dir

proc eco_log {message} {
  global started
  puts [format "eco: %4d s  %s" [expr {[clock seconds] - $started}] $message]
  flush stdout
}

source eco/total/eco_common.tcl

# START DATABASE
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_corners
source $rc_tcl
set_fast_wire_rc
set_clock_wire_rc
set_dont_use $dont_use
set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
read_port_constraints
eco_log "[summary_line start]"

# The global router starts from the start's guides here, so that every net that this session
# creates or reconnects is routed globally at the end. Opened in a later session, it leaves out
# the nets that the start's guides do not know, which are all the new ones.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental

set start_insts [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_insts $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  dict set by_name [string map {\\ {}} $name] $inst
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# The patch names cells as the netlist does, and the database escapes brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_start_inst {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "eco: no instance $name in the start database"
  }
  return [dict get $by_name $name]
}

# A port's net is followed through its buffers to the net that its loads share
proc port_net {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
  }
  return $net
}

# PATCH
# Lists of cells, new registers and changed registers, with each pin as {pin kind value}
set patch_cells {}
set patch_flops {}
set patch_changed {}
source $::env(PATCH)
set new_nets [dict create]
proc patch_net {kind value} {
  global block new_nets
  switch $kind {
    new {
      set name [db_name $value]
      if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
          error "eco: net $name exists in the start database"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    port {
      return [port_net $value]
    }
    driver {
      lassign $value name pin
      set iterm [[find_start_inst $name] findITerm $pin]
      if {[$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin drives no net in the start database"
      }
      return [$iterm getNet]
    }
  }
  error "eco: unknown net kind $kind"
}

proc connect_pins {inst pins} {
  foreach row $pins {
    lassign $row pin kind value
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect [patch_net $kind $value]
  }
}

proc create_cell {name master_name} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists in the start database"
  }
  return [odb::dbInst_create $block $master $name]
}

# Cones
set groups [dict create]
foreach row $patch_cells {
  lassign $row name master group pins
  set inst [create_cell [db_name $name] $master]
  connect_pins $inst $pins
  dict set groups [$inst getName] $group
}

# New registers become the scan flop of their drive and Vt, as at the scan stage
set new_flops {}
set flop_gate [dict create]
foreach row $patch_flops {
  lassign $row name master group pins gate
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    error "eco: new register $name is a $master"
  }
  set inst [create_cell [db_name $name] SDFHx${drive}_ASAP7_75t_$vt]
  connect_pins $inst $pins
  lappend new_flops $inst
  dict set flop_gate [$inst getName] [find_start_inst $gate]
  dict set groups [$inst getName] $group
}

# Changed registers keep their cell and place and take their new D
set swept_from {}
set lost_pins [dict create]
foreach row $patch_changed {
  lassign $row name pins
  set iterm [[find_start_inst $name] findITerm D]
  lappend swept_from [$iterm getNet]
  dict set lost_pins [[$iterm getNet] getName] 1
  $iterm disconnect
  connect_pins [find_start_inst $name] $pins
}
eco_log "[llength $patch_cells] cone cells, [llength $new_flops] new registers,\
[llength $patch_changed] changed registers, [dict size $new_nets] new nets"

# SWEEP
# Gates whose outputs then drive nothing go, back through their fan-in
proc net_loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# The queue holds names, since a net may be queued twice and destroyed in between
set removed {}
set queue [lmap net $swept_from {$net getName}]
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [net_loaded $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|DECAP|FILLER)} [$master getName]]} continue
  set dead 1
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $other
      if {[net_loaded $other]} {
        set dead 0
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  if {!$dead} continue
  lappend removed [list [$driver getName] [$master getName]]
  foreach other $inputs {
    dict set lost_pins $other 1
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  lappend queue {*}$inputs
}
eco_log "[llength $removed] cells swept"

# The peak units sit in the channel between the first pair of bin-sum banks, which has no room for
# the totals' adders. Every new cell therefore goes west of the banks, beside the register unit,
# so that each cone stays in one piece and only its inputs cross the bank.
set bank_west 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set bank_west [expr {min($bank_west, [[$inst getBBox] xMin])}]
  }
}
set west_limit [expr {$bank_west - 4.0 * $dbu}]


# ISOLATION BUFFERS
# A start net whose driver lies east of the new cells would carry their loads across the bank on
# the driver's own wire, which slowed the start's paths by up to 158 ps in the first routed trial.
# Each such net gets a buffer beside its driver that drives the new loads alone.

set isolation_master [$db findMaster BUFx4f_ASAP7_75t_L]
set pinned [dict create]
set isolated 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver NULL
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![dict exists $start_insts [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $new_loads]} continue
  set here [inst_center [$driver getInst]]
  if {[lindex $here 0] <= $west_limit} continue
  incr isolated
  set buffer [odb::dbInst_create $block $isolation_master "eco_isolation_$isolated"]
  set branch [odb::dbNet_create $block "eco_isolation_net_$isolated"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set pinned [$buffer getName] $here
  dict set groups [$buffer getName] isolation
}
eco_log "$isolated start nets east of the new cells take an isolation buffer beside their driver"

# PLACEMENT
# Each new cell starts at the mean place of what it connects to, with the start's cells fixed, by
# repeated averaging. Nets with many pins (resets, enables) would pull every cell to the middle, so
# they count only through their driver.
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    lappend new_insts $inst
  }
}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}


# A unit whose leaves all lie east of the new cells' line (the peak units, in the channel between
# the first pair of banks) spreads its new registers evenly over its leaves, in bit order by the
# leaves' height, and each register is pulled towards its leaf, with twelve times the weight of a
# pin. In the first routed ECO, new registers went to the nearest leaf with room after placement, up
# to 70 um from its buffer, and their clock pins had up to 94.5 ps of slew at TT against 60 ps. With
# four times the weight, the carry chain of hypothesis 2 drew four registers 10 um below their leaf,
# which then reached 71.6 ps (run eco-total-2).
proc bit_index {name} {
  if {[regexp {\\?\[([0-9]+)\\?\][^\[]*$} $name -> bit]} {
    return $bit
  }
  return 0
}
set leaf_of [dict create]
set leaf_pull [dict create]
set flops_by_gate [dict create]
foreach inst $new_flops {
  dict lappend flops_by_gate [[dict get $flop_gate [$inst getName]] getName] $inst
}
dict for {gate_name flops} $flops_by_gate {
  set gate [$block findInst $gate_name]
  set leaves {}
  set across 1
  foreach leaf [clock_leaves $gate] {
    lassign $leaf net sinks
    set centre [net_driver_center $net]
    if {[lindex $centre 0] <= $west_limit} {
      set across 0
    }
    lappend leaves [list [lindex $centre 1] $net $sinks $centre]
  }
  if {!$across || ![llength $leaves]} continue
  set leaves [lsort -real -index 0 $leaves]
  set ordered [lsort -command {apply {{a b} {expr {[bit_index [$a getName]] - [bit_index [$b getName]]}}}} $flops]
  set count [llength $leaves]
  set index 0
  foreach inst $ordered {
    set leaf [lindex $leaves [expr {$index * $count / [llength $ordered]}]]
    dict set leaf_of [$inst getName] [lindex $leaf 1]
    dict set leaf_pull [$inst getName] [lindex $leaf 3]
    incr index
  }
  eco_log "$gate_name: [llength $ordered] new registers spread over $count leaves east of the new cells"
}

set position [dict create]
set fixed_pull [dict create]
set neighbours [dict create]
foreach inst $new_insts {
  set name [$inst getName]
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins [$net getITerms]
    set many [expr {[llength $pins] > 16}]
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$many && ![$other isOutputSignal]} continue
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend movable [$other_inst getName]
      } else {
        lappend fixed [inst_center $other_inst]
      }
    }
  }
  if {[dict exists $leaf_pull $name]} {
    lappend fixed {*}[lrepeat 12 [dict get $leaf_pull $name]]
  }
  dict set fixed_pull $name $fixed
  dict set neighbours $name $movable
}

# Start at the fixed neighbours' mean, else at the unit's gate or the core's middle
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
foreach inst $new_insts {
  set name [$inst getName]
  set fixed [dict get $fixed_pull $name]
  if {[llength $fixed]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 0}]] / [llength $fixed]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $fixed {lindex $point 1}]] / [llength $fixed]}]
    dict set position $name [list $x $y]
  } else {
    dict set position $name $middle
  }
  if {[dict exists $pinned $name]} {
    dict set position $name [dict get $pinned $name]
  }
}
for {set round 0} {$round < 60} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $pinned $name]} {
      dict set next $name [dict get $pinned $name]
      continue
    }
    set points [dict get $fixed_pull $name]
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $position $other]
    }
    if {![llength $points]} {
      dict set next $name [dict get $position $name]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set next $name [list [expr {min($x, $west_limit)}] $y]
  }
  set position $next
}
# SPREADING
# The mean places crowd the new cells against the line west of the banks, and the first routed
# trial of such a placement converged slowly (2,592 violations after six iterations, nearly all
# between rerouted nets). Each 4 um square may take new cells up to 60% of the fill that it holds.
# Cells are taken from the bank westwards, and one that finds its square full goes to the nearest
# square with room, no further east than the line.
set grid [expr {4.0 * $dbu}]
set room [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  set key [expr {[$box xMin] / int($grid)}],[expr {[$box yMin] / int($grid)}]
  dict incr room $key [expr {int(0.6 * [$box getDX] * [$box getDY])}]
}
set east_column [expr {int($west_limit / $grid)}]
set order [lsort -real -decreasing -index 0 [lmap inst $new_insts {
  list [lindex [dict get $position [$inst getName]] 0] $inst
}]]
set moved_by_spreading 0
foreach row $order {
  set inst [lindex $row 1]
  set name [$inst getName]
  if {[dict exists $pinned $name]} continue
  lassign [dict get $position $name] x y
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set column [expr {int($x / $grid)}]
  set line [expr {int($y / $grid)}]
  set found ""
  for {set ring 0} {$ring <= 40 && $found eq ""} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} continue
        set bx [expr {$column + $dx}]
        set by [expr {$line + $dy}]
        if {$bx > $east_column} continue
        set key $bx,$by
        if {![dict exists $room $key] || [dict get $room $key] < $area} continue
        set gap [expr {hypot($dx, $dy)}]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $key $bx $by]
        }
      }
    }
    if {$best ne ""} {
      set found [lrange $best 1 end]
    }
  }
  if {$found eq ""} {
    error "eco: no room for $name near its place"
  }
  lassign $found key bx by
  dict incr room $key [expr {-$area}]
  if {$bx != $column || $by != $line} {
    incr moved_by_spreading
    set x [expr {($bx + 0.5) * $grid}]
    set y [expr {($by + 0.5) * $grid}]
    dict set position $name [list $x $y]
  }
}
eco_log "$moved_by_spreading new cells moved to squares with room"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {int(($x - $width / 2.0) / $site_width) * $site_width}]
  set y [expr {int($y / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Fill goes only where the new cells land: every filler and decap within a few microns of one.
# The boxes are binned on a coarse grid, since there are about 100,000 fill cells.
set window [expr {int(3.0 * $dbu)}]
set bin_size [expr {10 * $dbu}]
set fill_removed {}
remove_fill_near $new_insts
eco_log "[llength $fill_removed] fill cells taken out around the new cells"

# Every start cell is locked, so that only new cells move
lock_start 1
detailed_placement -max_displacement {200 40}
lock_start 0
check_placement -verbose
eco_log "new cells legalized"

# CLOCKS
# A new register joins the leaf that it was placed for, or else the nearest leaf of its unit's
# clock gate, and no leaf takes more than twice its sinks or 20, whichever is more, so that no
# clock buffer is added.
set leaf_load [dict create]
set leaf_limit [dict create]
foreach inst $new_flops {
  set gate [dict get $flop_gate [$inst getName]]
  set here [inst_center $inst]
  set best ""
  foreach leaf [clock_leaves $gate] {
    lassign $leaf net sinks
    set key [$net getName]
    if {![dict exists $leaf_load $key]} {
      dict set leaf_load $key $sinks
      dict set leaf_limit $key [expr {max(2 * $sinks, 20)}]
    }
    if {[dict get $leaf_load $key] >= [dict get $leaf_limit $key]} continue
    if {[dict exists $leaf_of [$inst getName]]} {
      if {[dict get $leaf_of [$inst getName]] eq $net} {
        set best [list 0 $net]
      }
      continue
    }
    set gap [distance $here [net_driver_center $net]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of [[dict get $flop_gate [$inst getName]] getName] can take [$inst getName]"
  }
  set net [lindex $best 1]
  [$inst findITerm CLK] connect $net
  dict incr leaf_load [$net getName]
}
eco_log "new registers on [dict size $leaf_load] leaves of their gates"

# SCAN
# SE joins the scan enable net of the nearest start register. The new registers of a unit go into
# one link of a chain through that unit, ordered from its start by nearest neighbour, so that the
# chain keeps its clock and its ends.
set start_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    lappend start_flops $inst
  }
}
proc nearest_flop {here candidates} {
  set best ""
  foreach inst $candidates {
    set gap [distance $here [inst_center $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  return [lindex $best 1]
}
# The new registers of a unit take scan enable in groups of eight, in chain order, each group from
# a BUFx2 at its middle. The buffer's input joins the scan enable net of the nearest start
# register, and no such net takes more than three: with six new flops a net, the first trial broke
# the slew limit of 320 ps at SS on the nets' own weak buffers.
set enable_master [$db findMaster BUFx2_ASAP7_75t_L]
set enable_added [dict create]
set enable_buffers 0
proc enable_source {here} {
  global start_flops enable_added
  set ranked [lsort -real -index 0 [lmap flop $start_flops {list [distance $here [inst_center $flop]] $flop}]]
  foreach row $ranked {
    set net [[[lindex $row 1] findITerm SE] getNet]
    if {![dict exists $enable_added [$net getName]] || [dict get $enable_added [$net getName]] < 3} {
      dict incr enable_added [$net getName]
      return $net
    }
  }
  error "eco: no scan enable net can take another load"
}

# Links whose next register takes SI straight from the QN net
set link_after [dict create]
foreach inst $start_flops {
  set si_net [[$inst findITerm SI] getNet]
  foreach iterm [$si_net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      dict set link_after [[$iterm getInst] getName] $inst
    }
  }
}

set unit_flops [dict create]
foreach inst $new_flops {
  regexp {^(.*)/[^/]+$} [$inst getName] -> unit
  dict lappend unit_flops $unit $inst
}
set chain_links {}
dict for {unit members} $unit_flops {
  set centre [list [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [inst_center $inst] 0}]] / [llength $members]}] \
    [expr {[tcl::mathop::+ {*}[lmap inst $members {lindex [inst_center $inst] 1}]] / [llength $members]}]]
  set candidates {}
  foreach inst $start_flops {
    if {[string first "$unit/" [$inst getName]] == 0 && [dict exists $link_after [$inst getName]]} {
      lappend candidates $inst
    }
  }
  if {![llength $candidates]} {
    error "eco: no chain link starts in $unit"
  }
  set head [nearest_flop $centre $candidates]
  set tail [dict get $link_after [$head getName]]
  set order {}
  set left $members
  set here [inst_center $head]
  while {[llength $left]} {
    set next [nearest_flop $here $left]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set here [inst_center $next]
  }
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $inst
  }
  set si [$tail findITerm SI]
  dict set lost_pins [[$si getNet] getName] 1
  $si disconnect
  $si connect [[$previous findITerm QN] getNet]
  lappend chain_links [list $unit [$head getName] [$tail getName] [llength $order]]
  for {set first 0} {$first < [llength $order]} {incr first 8} {
    set group [lrange $order $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [inst_center $inst] 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap inst $group {lindex [inst_center $inst] 1}]] / [llength $group]}]
    incr enable_buffers
    set buffer [odb::dbInst_create $block $enable_master "eco_scan_enable_$enable_buffers"]
    set branch [odb::dbNet_create $block "eco_scan_enable_net_$enable_buffers"]
    [$buffer findITerm A] connect [enable_source [list $x $y]]
    [$buffer findITerm Y] connect $branch
    foreach inst $group {
      [$inst findITerm SE] connect $branch
    }
    $buffer setLocation [expr {int($x / $site_width) * $site_width}] [expr {int($y / $row_height) * $row_height}]
    $buffer setPlacementStatus PLACED
    dict set groups [$buffer getName] scan
  }
  eco_log "chain link [$head getName] -> [$tail getName] takes [llength $order] registers of $unit"
}

eco_log "$enable_buffers scan enable buffers on [dict size $enable_added] scan enable nets"

# REPAIR
# Only new cells may change. Start cells are untouchable, and so are the start's nets, except those
# that gained data loads, which may take buffers against slew. Clock leaves and scan
# enable nets keep their buffers. Setup is repaired with 40 ps to spare, because the start's nets
# keep their extracted parasitics here while new nets are estimated from placement, and with every
# net estimated the new paths read up to 75 ps worse. Hold repair touches new nets
# first, with 25 ps since the first routed trial read up to 15 ps less than the placement estimate. SLVT
# stays out, as in the threshold plan of release 1.1.
set boundary_nets {}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} continue
  set pins [$net getITerms]
  if {[llength [lsearch -all -inline -regexp [lmap iterm $pins {[$iterm getMTerm] getName}] {^(CLK|SE)$}]]} continue
  foreach iterm $pins {
    if {[dict exists $is_new [[$iterm getInst] getName]]} {
      lappend boundary_nets $net
      break
    }
  }
}
proc hold_start {nets insts} {
  global block start_insts start_nets
  foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
      $inst setDoNotTouch $insts
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} {
      $net setDoNotTouch $nets
    }
  }
}
hold_start 1 1
foreach net $boundary_nets {
  $net setDoNotTouch 0
}
eco_log "[llength $boundary_nets] start nets gained loads"

# Start nets whose pins changed are estimated like the new ones: their extracted parasitics knew
# nothing of the new loads. In the first routed ECO they kept them, and an INVx1 of u_lag_accum
# that drives an isolation buffer read 9.4 fF and 148 ps of slew routed against far less here.
set file [open $eco_dir/reestimated_nets.txt w]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_nets $name]} continue
  set changed [dict exists $lost_pins $name]
  foreach iterm [$net getITerms] {
    if {$changed} break
    if {![dict exists $start_insts [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {$changed} {
    puts $file $name
  }
}
close $file
estimate_parasitics -placement
foreach corner {SS FF} {
  exec python3 eco/total/spef_without.py $start_dir/final_$corner.spef $eco_dir/reestimated_nets.txt \
    $eco_dir/start_kept_$corner.spef >@ stdout
  read_spef -corner $corner $eco_dir/start_kept_$corner.spef
  file delete $eco_dir/start_kept_$corner.spef
}
eco_log "[summary_line patched]"
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# A start net that the new loads take over a slew or capacitance limit cannot be buffered by
# repair_design while its start loads are untouchable (RSZ-3006). Its new loads move to a branch
# behind a BUFx4f at their middle, which repair_design may then buffer as it likes.
proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set split 0
set is_boundary [dict create]
foreach net $boundary_nets {
  dict set is_boundary [$net getName] $net
}
proc split_net {net} {
  global block is_boundary start_insts isolation_master split site_width row_height groups
  if {![dict exists $is_boundary [$net getName]]} {
    return 0
  }
  dict unset is_boundary [$net getName]
  set new_loads {}
  foreach other [$net getITerms] {
    if {[$other isInputSignal] && ![dict exists $start_insts [[$other getInst] getName]]} {
      lappend new_loads $other
    }
  }
  if {![llength $new_loads]} {
    return 0
  }
  incr split
  set buffer [odb::dbInst_create $block $isolation_master "eco_split_$split"]
  set branch [odb::dbNet_create $block "eco_split_net_$split"]
  set xs [lmap other $new_loads {lindex [inst_center [$other getInst]] 0}]
  set ys [lmap other $new_loads {lindex [inst_center [$other getInst]] 1}]
  $buffer setLocation [expr {int(([tcl::mathop::+ {*}$xs] / [llength $xs]) / $site_width) * $site_width}] \
    [expr {int(([tcl::mathop::+ {*}$ys] / [llength $ys]) / $row_height) * $row_height}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach other $new_loads {
    $other disconnect
    $other connect $branch
  }
  dict set groups [$buffer getName] isolation
  return 1
}
foreach pin [concat [limit_violators max_slew] [limit_violators max_capacitance]] {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  if {![dict exists $by_name $inst_name]} continue
  set iterm [[dict get $by_name $inst_name] findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  split_net [$iterm getNet]
}
eco_log "$split start nets over a limit with their new loads take a branch buffer"
# repair_design may still stop on a start net that it would buffer for its length ahead of the
# start's untouchable loads (RSZ-3006, with its name): that net is held as it is, and the repair
# runs again. The sign-off run judges its slew and capacitance.
set held_nets {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {repair_design} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 20 || ![regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $output -> net_name]} {
    error $message
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name [string map {\\ {}} $net_name]]]
  }
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    error $message
  }
  $net setDoNotTouch 1
  lappend held_nets $net_name
}
eco_log "[llength $held_nets] start nets that repair_design would buffer ahead of untouchable loads keep their\
wiring: [join $held_nets {, }]"
foreach net $boundary_nets {
  $net setDoNotTouch 1
}
repair_timing -setup -setup_margin 40 -repair_tns 100 -verbose
# The scan links' ends may take hold buffers: ahead of the tail register's SI, and on the head
# register's QN net for the first new register
foreach link $chain_links {
  lassign $link unit head tail
  [[[$block findInst $head] findITerm QN] getNet] setDoNotTouch 0
  [$block findInst $tail] setDoNotTouch 0
}
repair_timing -hold -hold_margin 25 -verbose

# New registers on leaves that gained sinks clock later, which takes hold from the start's paths
# into their neighbours. Start nets may now take hold buffers too, to the repair margin of the flow.
hold_start 0 0
repair_timing -hold -hold_margin 12 -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} {
    error "eco: repair changed the master of start cell $name"
  }
}

set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend repair_insts $inst
  }
}
eco_log "[llength $repair_insts] repair cells, [remove_fill_near $repair_insts] more fill cells taken out"
lock_start 1
detailed_placement -max_displacement {200 40}
lock_start 0
check_placement -verbose
eco_log "[summary_line repaired]"

# RECORD
set file [open $eco_dir/new_cells.tsv w]
puts $file "instance\tmaster\tgroup"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} continue
  set group [expr {[dict exists $groups $name] ? [dict get $groups $name] : "repair"}]
  puts $file "$name\t[[$inst getMaster] getName]\t$group"
}
close $file
set file [open $eco_dir/new_nets.tsv w]
puts $file "net\tgroup"
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} continue
  set group repair
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $groups [[$iterm getInst] getName]]} {
      set group [dict get $groups [[$iterm getInst] getName]]
    }
  }
  puts $file "[$net getName]\t$group"
}
close $file
# Nets to route again: new ones, and start nets that gained or lost pins
set file [open $eco_dir/touched_nets.tsv w]
puts $file "net\treason"
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_nets $name]} {
    puts $file "$name\tnew"
    continue
  }
  set gained 0
  foreach iterm [$net getITerms] {
    if {![dict exists $start_insts [[$iterm getInst] getName]]} {
      set gained 1
      break
    }
  }
  if {$gained} {
    puts $file "$name\tgained pins"
  } elseif {[dict exists $lost_pins $name]} {
    puts $file "$name\tlost pins"
  }
}
close $file
set file [open $eco_dir/removed_cells.tsv w]
puts $file "instance\tmaster\treason"
foreach row $removed {
  puts $file "[lindex $row 0]\t[lindex $row 1]\tswept"
}
foreach row $fill_removed {
  puts $file "[lindex $row 0]\t[lindex $row 1]\tfill"
}
close $file
set file [open $eco_dir/chain_links.tsv w]
puts $file "unit\tafter\tbefore\tregisters"
foreach link $chain_links {
  puts $file [join $link \t]
}
close $file

global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
eco_log "changed nets routed globally"
write_db $out_dir/eco_place.odb
eco_log "written $out_dir/eco_place.odb"
