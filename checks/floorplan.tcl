set repository [file dirname [file dirname [file normalize [info script]]]]
set failures {}

proc fail {message} {
  puts "floorplan: FAIL: $message"
  exit 1
}

proc miss {message} {
  global failures
  lappend failures $message
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# DATABASES
# The placed database is judged. The floorplan database gives the starting utilization.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no placed database, set ODB to an existing .odb"
}
set placed_odb $::env(ODB)
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
} else {
  set floorplan_odb [file dirname $placed_odb]/3_pdn.odb
  if {![file exists $floorplan_odb]} {
    set floorplan_odb [file dirname $placed_odb]/2_floorplan.odb
  }
}
if {![file exists $floorplan_odb]} {
  fail "no floorplan database, set FLOORPLAN_ODB to 2_floorplan.odb or 3_pdn.odb"
}
set check_chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 1}]

# Every instance, taps and macros included, over the core. Filler and decap cells are left out, so
# that the final database reads like the placed one.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_utilization [utilization [[$floorplan_db getChip] getBlock]]
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
puts "floorplan: $placed_odb, floorplan from $floorplan_odb"

# OUTLINE AND UTILIZATION
set aspect_limit 1.4
set utilization_target 54.0
set utilization_margin 1.5
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "  die %.3f x %.3f um, die aspect %.3f, core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] $aspect [um [$core dx]] [um [$core dy]]]
if {$aspect < $aspect_limit} {
  miss [format "die aspect (east-west over north-south) is %.3f, under %.1f" $aspect $aspect_limit]
}

# The specification's "about 1.6:1" is read as 1.6 +- 5% on the core. A miss with an outline_aspect
# row in the pending list stays open and does not fail the check, and a row without a miss fails.
set core_aspect_target 1.6
set core_aspect_tolerance 0.05
set core_aspect_min [expr {$core_aspect_target * (1 - $core_aspect_tolerance)}]
set core_aspect_max [expr {$core_aspect_target * (1 + $core_aspect_tolerance)}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set aspect_listed 0
if {[catch {open [file join $repository $pending_file]} handle]} {
  miss "cannot read the pending list $pending_file"
} else {
  foreach line [split [read $handle] \n] {
    if {[regexp {^outline_aspect(\s|$)} $line]} {
      set aspect_listed 1
    }
  }
  close $handle
}
set open_items {}
if {$core_aspect < $core_aspect_min || $core_aspect > $core_aspect_max} {
  set aspect_miss [format "core aspect %.3f (%.3f / %.3f um) is outside %.2f to %.2f (1.6 +- 5%%)" \
    $core_aspect [um [$core dx]] [um [$core dy]] $core_aspect_min $core_aspect_max]
  puts "  outline_aspect: $aspect_miss"
  if {$aspect_listed} {
    lappend open_items "outline_aspect, $aspect_miss, listed in $pending_file"
  } else {
    miss "outline_aspect, $aspect_miss, not listed in $pending_file"
  }
} else {
  puts [format "  core aspect %.3f, within %.2f to %.2f" $core_aspect $core_aspect_min $core_aspect_max]
  if {$aspect_listed} {
    miss "outline_aspect is met, remove its row from $pending_file"
  }
}

set placed_utilization [utilization $block]
puts [format "  utilization %.1f%% at %s, %.1f%% placed" $floorplan_utilization [file tail $floorplan_odb] $placed_utilization]
if {abs($floorplan_utilization - $utilization_target) > $utilization_margin} {
  miss [format "utilization at %s is %.1f%%, outside %.1f +- %.1f%%" [file tail $floorplan_odb] \
    $floorplan_utilization $utilization_target $utilization_margin]
}

# MACROS
set halo [ord::microns_to_dbu 2.0]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  miss "no macros in the database"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    miss "macro $name stands at [$inst getOrient], only R0, MX, MY and R180 are allowed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    miss "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      miss "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Standard cells inside a macro's halo
set halo_boxes [lmap inst $macros {
  set box [$inst getBBox]
  list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach entry $halo_boxes {
    lassign $entry name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      dict lappend intruders $name [$inst getName]
    }
  }
}
dict for {name cells} $intruders {
  miss "[llength $cells] standard cells lie within 2 um of macro $name, such as [lindex $cells 0]"
}
puts "  [llength $macros] macros"

# PIN SIDES
proc expected_side {port} {
  switch -regexp $port {
    {^(smp_|st_)} { return west }
    {^(clk|aclk|rst_n|aresetn|irq)$|^axi_} { return north }
    {^scan_} { return south }
  }
  return ""
}

set sides [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set want [expected_side $port]
  if {$want eq ""} {
    miss "port $port has no assigned side"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss "port $port has no pin"
    continue
  }
  foreach bpin $bpins {
    if {[$bpin getPlacementStatus] eq "NONE"} {
      miss "port $port is not placed"
      continue
    }
    foreach box [$bpin getBoxes] {
      set side ""
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      dict incr sides [expr {$side eq "" ? "inside" : $side}]
      if {$side ne $want} {
        miss "port $port is on the [expr {$side eq {} ? {inside of the die} : "$side edge"}], expected $want"
      }
    }
  }
}
puts "  pins by side: [join [lmap {side count} $sides {list $side $count}] {, }]"

# LAYERS
# Nothing of the block may use M8 or M9, which belong to the top's grid, and signal routing stops at M7.
set top_layer M7
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
proc above_top {layer} {
  global top_level
  return [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above_top [$box getTechLayer]]} {
        miss "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

set special_layers [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        if {$layer ne "NULL" && [above_top $layer]} {
          dict incr special_layers "[$net getName] [$layer getName]"
        }
      }
    }
  }
}
dict for {key count} $special_layers {
  miss "net [lindex $key 0] has $count special wires or vias on [lindex $key 1]"
}

# Signal wires, decoded shape by shape. After a via the decoder's layer is the via's top layer.
set routed_nets 0
set signal_layers [dict create]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [above_top $layer]} {
      dict incr signal_layers [$layer getName]
    }
  }
}
dict for {layer count} $signal_layers {
  miss "$count signal wire shapes on $layer"
}
set recorded [$block getMaxRoutingLayer]
if {$recorded > 0 && $recorded != $top_level} {
  miss "the database's maximum routing layer is level $recorded, not $top_layer"
}

# The flow's own setting of the routing layers
set flow_top ""
foreach file [concat [glob -nocomplain $repository/flow/*.tcl] [list $repository/Makefile]] {
  if {![file exists $file]} continue
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match layer} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+\S+-(M[0-9]+)} $text] {
    lappend flow_top $layer
  }
  foreach {match layer} [regexp -all -inline {MAX_ROUTING_LAYER\s*[:?]?=\s*(M[0-9]+)} $text] {
    lappend flow_top $layer
  }
}
if {![llength $flow_top]} {
  miss "the flow sets no maximum routing layer (set_routing_layers -signal ...-$top_layer)"
}
foreach layer [lsort -unique $flow_top] {
  if {$layer ne $top_layer} {
    miss "the flow routes signals up to $layer, the limit is $top_layer"
  }
}
puts "  layers: $routed_nets routed nets, flow's top routing layer [expr {[llength $flow_top] ? [lsort -unique $flow_top] : {unset}}]"

# SCAN CHAINS
# Chains are traced from each scan_in port through buffers and inverters to the next SI pin, and from
# that flop's QN onwards, until a scan_out port is reached.
set chain_count 8
set chain_clocks {clk clk clk clk clk clk clk aclk}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc inverts {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Next chain elements behind a net: {flop INST inversions} or {port NAME inversions}
proc chain_targets {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_targets [$output getNet] [expr {$inversions + [inverts $inst]}]]
        }
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[passes_through $driver]} {
      set iterm [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

if {$check_chains} {
  set scan_flops [dict create]
  set plain_flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      lappend plain_flops [$inst getName]
    }
  }
  if {[llength $plain_flops]} {
    miss "[llength $plain_flops] flops or latches have no scan, such as [lindex $plain_flops 0]"
  }
  if {![dict size $scan_flops]} {
    miss "no scan flops (SDFH) in the database"
  }

  set stitched 0
  set chained 0
  set chain_misses {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend chain_misses "scan chain $chain: port scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$scan_in getNet]
    set inversions 0
    set length 0
    set clocks {}
    set end ""
    while {1} {
      set targets [chain_targets $net $inversions]
      if {[llength $targets] != 1} {
        if {![llength $targets]} {
          set end [expr {$length ? "breaks after $length flops" : "reaches no flop"}]
        } else {
          set end "forks after $length flops"
        }
        break
      }
      lassign [lindex $targets 0] kind target inversions
      if {$kind eq "port"} {
        set end $target
        break
      }
      set name [$target getName]
      if {[dict get $scan_flops $name]} {
        set end "meets $name a second time"
        break
      }
      dict set scan_flops $name 1
      incr length
      incr inversions
      set root [clock_root [$target findITerm CLK]]
      if {$root ni $clocks} {
        lappend clocks $root
      }
      set net [[$target findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "breaks at $name, whose QN is unconnected"
        break
      }
    }
    incr chained $length
    if {$length} {
      incr stitched
      puts [format "  scan chain %d: %s, %d flops, %d inversions, ends %s" $chain [join $clocks /] $length $inversions $end]
    }
    set want_clock [lindex $chain_clocks $chain]
    if {$end ne "scan_out\[$chain\]"} {
      lappend chain_misses "scan chain $chain from scan_in\[$chain\] $end"
    } elseif {[llength $clocks] > 1} {
      lappend chain_misses "scan chain $chain crosses clocks ([join $clocks {, }])"
    } elseif {$clocks ne $want_clock} {
      lappend chain_misses "scan chain $chain is on [expr {$clocks eq {} ? {no clock} : $clocks}], the constraints time it on $want_clock"
    }
  }

  # A stage before stitching fails once, not once a chain
  if {!$stitched} {
    miss "scan chains are not stitched"
  } else {
    foreach message $chain_misses {
      miss $message
    }
    set unchained {}
    dict for {name seen} $scan_flops {
      if {!$seen} {
        lappend unchained $name
      }
    }
    if {[llength $unchained]} {
      miss "[llength $unchained] of [dict size $scan_flops] scan flops are in no chain, such as [lindex $unchained 0]"
    }
  }
  puts "  $chained of [dict size $scan_flops] scan flops in chains"
} else {
  puts "  scan chains not checked (SCAN_CHAINS=0)"
}

# VERDICT
foreach item $open_items {
  puts "floorplan: OPEN: $item"
}
foreach failure $failures {
  puts "floorplan: FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
set chain_summary [expr {$check_chains ? "$chain_count scan chains over $chained flops" : "scan chains not checked"}]
set open_summary [expr {[llength $open_items] ? ", [llength $open_items] listed miss open" : ""}]
puts [format "floorplan: pass, die aspect %.3f, core aspect %.3f, utilization %.1f%% (placed %.1f%%), %d macros, pins on their sides, %s%s" \
  $aspect $core_aspect $floorplan_utilization $placed_utilization [llength $macros] $chain_summary $open_summary]
