source [file dirname [info script]]/common.tcl

read_stage 5_gplace.odb

# The flow leaves scan_en free, so that repair buffers its net and shift paths are repaired too.
# Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

# SCAN CHAINS
# Seven chains on clk, gated branches included, and one on aclk. Flops are ordered by location
# and the chains never cross a clock, so no lockup latch is needed.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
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
    switch -glob [[$driver getMaster] getName] {
      ICG* { set iterm [$driver findITerm CLK] }
      BUF* - INV* - CKINV* - HB* { set iterm [$driver findITerm A] }
      default { return "" }
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Up one half of a strip and down the other, so that each chain starts and ends near the south edge
proc strip_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $up $down] {lindex $item 0}]
}

set domain_flops [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_flops $root]} {
    error "[$inst getName] is clocked from '$root', neither clk nor aclk"
  }
  dict lappend domain_flops $root [list $inst {*}[location $inst]]
}

set chains {}
set clk_flops [lsort -real -index 1 [dict get $domain_flops clk]]
set clk_chain_count 7
set total [llength $clk_flops]
for {set chain 0} {$chain < $clk_chain_count} {incr chain} {
  set first [expr {$chain * $total / $clk_chain_count}]
  set last [expr {($chain + 1) * $total / $clk_chain_count - 1}]
  lappend chains [list clk [strip_order [lrange $clk_flops $first $last]]]
}
lappend chains [list aclk [strip_order [dict get $domain_flops aclk]]]

# A chain must not end on a flop that takes data from the other clock, since its scan_out
# would then follow a crossing.
proc takes_crossing {inst clock} {
  set other [expr {$clock eq "clk" ? "aclk" : "clk"}]
  if {[string match -nocase *sync* [$inst getName]]} {
    return 1
  }
  set pin [sta::find_pin "[$inst getName]/D"]
  return [expr {[llength [find_timing_paths -from [get_clocks $other] -to $pin]] > 0}]
}

proc port_buffer {name} {
  global block db
  return [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
}

# The RTL ties scan_out low. A buffer from the last QN of the chain takes the place of the tie.
proc drive_output {chain net} {
  global block
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set buffer [port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

set summary [open $out_dir/scan_chains.txt w]
puts $summary "chain clock length inversions scan_in scan_out"
set order [open $out_dir/scan_order.txt w]
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  set end [lindex $flops end]
  if {[takes_crossing $end $clock]} {
    for {set candidate [expr {[llength $flops] - 2}]} {$candidate >= 0} {incr candidate -1} {
      if {![takes_crossing [lindex $flops $candidate] $clock]} break
    }
    if {$candidate < 0} {
      error "chain $chain has no flop that can end it"
    }
    set flops [concat [lreplace $flops $candidate $candidate] [list [lindex $flops $candidate]]]
  }

  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set in_buffer [port_buffer "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [[$block findBTerm $scan_in] getNet]
  set chain_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $chain_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
    puts $order "$chain [$flop getName]"
  }
  drive_output $chain $chain_net

  # SDFH has only QN, so every flop inverts the shifted bit
  set length [llength $flops]
  puts $summary "$chain $clock $length $length $scan_in $scan_out"
  incr chain
}
close $summary
close $order

# New port buffers start beside their pins
set core_y0 [ord::microns_to_dbu [lindex [ord::get_core_area] 1]]
foreach inst [$block getInsts] {
  if {![regexp {^scan_(in|out)_buffer_([0-9]+)$} [$inst getName] -> side index]} continue
  set port [[$block findBTerm "scan_$side\[$index\]"] getBBox]
  $inst setLocation [$port xMin] $core_y0
  $inst setPlacementStatus PLACED
}
global_connect

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
# Legal positions lengthen a few wires, so repair runs once more and legalizes its own buffers.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/6_place_$net.rpt
}
estimate_parasitics -placement

write_db $out_dir/6_place.odb
write_def $out_dir/6_place.def
write_report 6_place
