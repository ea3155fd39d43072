source flow/backend.tcl

# START DATABASE
# Cells, clock leaves, scan links, the loads of every register and the cells on paths near the setup
# floor, for eco/spare/spare_plan.py
set start_dir $::env(START_DIR)
set eco_dir $out_dir/eco
file mkdir $eco_dir
read_db $start_dir/final.odb
set block [ord::get_db_block]
read_corners
source $rc_tcl
set ::clock_tree_built 1
foreach corner {SS FF} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
read_constraints constraints/func.sdc

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# CELLS
set file [open $eco_dir/start_cells.tsv w]
puts $file "instance\tmaster\ttype\tx0\ty0\tx1\ty1\torient\tstatus"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getPlacementStatus]] \t]
}
close $file

# CLOCK LEAVES
# Each register's leaf, and above it the first clock gate and the clock port
set file [open $eco_dir/start_leaves.tsv w]
puts $file "net\tdriver\tgate\tclock\tsinks"
foreach net [$block getNets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [[$iterm getInst] getName]
    }
  }
  if {![llength $sinks]} continue
  set gate free
  set clock ""
  set up $net
  while {$clock eq ""} {
    set driver [driver_of $up]
    if {$driver eq "NULL"} {
      set port [lindex [$up getBTerms] 0]
      if {$port eq ""} {
        error "spare dump: clock net [$up getName] has neither a driver nor a port"
      }
      set clock [$port getName]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq "free"} {
        set gate [$driver getName]
      }
      set up [[$driver findITerm CLK] getNet]
    } else {
      set up [[$driver findITerm A] getNet]
    }
  }
  puts $file [join [list [$net getName] [[driver_of $net] getName] $gate $clock [join $sinks " "]] \t]
}
close $file

# SCAN LINKS AND REGISTER LOADS
set file [open $eco_dir/start_registers.tsv w]
puts $file "register\tscan_from\tscan_enable\tloads"
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set previous [driver_of [[$inst findITerm SI] getNet]]
  set from [expr {$previous ne "NULL" && [string match SDFH* [[$previous getMaster] getName]] ? [$previous getName] : "-"}]
  set loads {}
  # Functional loads only: the next register's SI and the scan output buffers serve the chain
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
    if {[string match scan_out_buffer_* [[$iterm getInst] getName]]} continue
    lappend loads [[$iterm getInst] getName]
  }
  puts $file [join [list [$inst getName] $from [[[$inst findITerm SE] getNet] getName] [join [lsort -unique $loads] " "]] \t]
}
close $file

# NEAR THE SETUP FLOOR
# Cells on paths within 25 ps of the floor of 25 ps at SS
set near [dict create]
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 50 -group_path_count 20000 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set slash [string last / $pin]
    if {$slash > 0} {
      dict set near [string range $pin 0 [expr {$slash - 1}]] 1
    }
  }
}
set file [open $eco_dir/start_near_floor.txt w]
foreach name [lsort [dict keys $near]] {
  puts $file $name
}
close $file
puts "spare dump: [llength [$block getInsts]] cells, [dict size $near] on paths within 25 ps of the setup floor"
