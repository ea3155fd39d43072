source flow/backend.tcl

set start_dir $::env(START_DIR)
set started [clock seconds]
set eco_dir $out_dir/eco
file mkdir $eco_dir

proc eco_log {message} {
  global started
  puts [format "eco spare: %4d s  %s" [expr {[clock seconds] - $started}] $message]
  flush stdout
}

# START DATABASE
read_db $start_dir/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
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

set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

proc read_table {path} {
  set file [open $path]
  set header [split [gets $file] \t]
  set rows {}
  while {[gets $file line] >= 0} {
    set row [dict create]
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  return $rows
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco spare: no instance $name"
  }
  return $inst
}

# FILL UNDER THE SPARES
set fill_removed {}
foreach row [read_table $eco_dir/spare_fill_removed.tsv] {
  set inst [find_inst [dict get $row instance]]
  if {[[$inst getMaster] getName] ne [dict get $row master] || [[$inst getMaster] getType] ne "CORE_SPACER"} {
    error "eco spare: [dict get $row instance] is not the fill cell of the plan"
  }
  lappend fill_removed [list [$inst getName] [dict get $row master]]
  odb::dbInst_destroy $inst
}
eco_log "[llength $fill_removed] fill and decap cells taken out"

# SPARE CELLS
# Placed where the plan puts them, in the orientation of their row. Ties come first, so that each
# group's gates and each flop's D find their tie net. The gates become dont_touch in the finish,
# after the last repair, since global_connect leaves a dont_touch cell off the supply nets.
set plan [read_table $eco_dir/spare_plan.tsv]
set tie_net [dict create]
set groups [dict create]
foreach pass {tie gate flop} {
  foreach row $plan {
    if {[dict get $row kind] ne $pass} continue
    set name [dict get $row instance]
    set master [$db findMaster [dict get $row master]]
    if {$master eq "NULL"} {
      error "eco spare: no master [dict get $row master]"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row orient]
    $inst setLocation [dict get $row x] [dict get $row y]
    $inst setPlacementStatus PLACED
    set group [dict get $row group]
    dict set groups $name spare_$pass
    switch $pass {
      tie {
        if {[dict get $row type] eq "TIELO"} {
          set net [odb::dbNet_create $block ${name}_net]
          [$inst findITerm L] connect $net
          dict set tie_net $group $net
        }
      }
      gate {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $tie_net $group]
          }
        }
      }
      flop {
        set previous [find_inst [dict get $row scan_from]]
        set next [find_inst [dict get $row scan_to]]
        set link [[$previous findITerm QN] getNet]
        if {[[$next findITerm SI] getNet] ne $link} {
          error "eco spare: [dict get $row scan_to] does not follow [dict get $row scan_from] in its chain"
        }
        set leaf [$block findNet [dict get $row clock_net]]
        set enable [$block findNet [dict get $row scan_enable]]
        if {$leaf eq "NULL" || $enable eq "NULL" || $leaf ne [[$previous findITerm CLK] getNet]} {
          error "eco spare: $name has no leaf or scan enable net of its plan"
        }
        set output [odb::dbNet_create $block ${name}_qn]
        [$inst findITerm CLK] connect $leaf
        [$inst findITerm D] connect [dict get $tie_net $group]
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $link
        [$next findITerm SI] disconnect
        [$next findITerm SI] connect $output
        [$inst findITerm QN] connect $output
      }
    }
  }
}
check_placement -verbose
eco_log "[llength $plan] spare cells placed"

# RECORD
set file [open $eco_dir/new_cells.tsv w]
puts $file "instance\tmaster\tgroup"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name]} continue
  puts $file "$name\t[[$inst getMaster] getName]\t[dict get $groups $name]"
}
close $file
set file [open $eco_dir/new_nets.tsv w]
puts $file "net\tgroup"
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    puts $file "[$net getName]\tspare"
  }
}
close $file

# Nets to route again: the new ones, and the leaves, scan links and scan enables that gained pins
set touched [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $start_nets $name]} {
    dict set touched $name new
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $start_insts [[$iterm getInst] getName]]} {
      dict set touched $name "gained pins"
      break
    }
  }
}

# The changed nets are estimated, the others keep the start's extraction
set file [open $eco_dir/reestimated_nets.txt w]
dict for {name reason} $touched {
  puts $file $name
}
close $file
estimate_parasitics -placement
foreach corner {SS FF} {
  exec python3 eco/total/spef_without.py $start_dir/final_$corner.spef $eco_dir/reestimated_nets.txt \
    $eco_dir/start_kept_$corner.spef >@ stdout
  read_spef -corner $corner $eco_dir/start_kept_$corner.spef
  file delete $eco_dir/start_kept_$corner.spef
}
eco_log "[summary_line spares]"

# Nets whose M1 or M2 wiring lies over a spare are opened too (eco/total/open_nets.py), since the
# router can neither reach the spares' pins nor clear their shapes past another net's wires. The
# start's database keeps guides only for the nets of its last pass, so every net to route again
# loses its wires here and is routed globally, and the others keep their wires.
set file [open $eco_dir/spare_cell_boxes.tsv w]
foreach row $plan {
  set box [[$block findInst [dict get $row instance]] getBBox]
  puts $file "[dict get $row instance]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $file
set file [open $eco_dir/spare_touched_nets.tsv w]
puts $file "net\treason"
dict for {name reason} $touched {
  puts $file "$name\t$reason"
}
close $file
write_def $out_dir/eco_spare_place.def
exec python3 eco/total/open_nets.py $out_dir/eco_spare_place.def $eco_dir/spare_cell_boxes.tsv \
  $eco_dir/spare_touched_nets.tsv $eco_dir/spare_opened_nets.tsv >@ stdout
file delete $out_dir/eco_spare_place.def
set file [open $eco_dir/spare_opened_nets.tsv]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell
  dict set touched $name "opened: its wiring lay over new cell $cell"
}
close $file
set file [open $eco_dir/touched_nets.tsv w]
puts $file "net\treason"
dict for {name reason} $touched {
  puts $file "$name\t$reason"
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $file
set file [open $eco_dir/removed_cells.tsv w]
puts $file "instance\tmaster\treason"
foreach row $fill_removed {
  puts $file "[lindex $row 0]\t[lindex $row 1]\tfill"
}
close $file

set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_report_file $report_dir/eco_congestion.rpt
eco_log "[dict size $touched] nets routed globally"
write_db $out_dir/eco_place.odb
eco_log "written $out_dir/eco_place.odb"
