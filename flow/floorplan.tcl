source [file dirname [info script]]/common.tcl

read_lefs
read_libraries
read_verilog $out_dir/1_synth.v
link_design $top
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set db [ord::get_db]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# OUTLINE
# The outline is frozen with the RTL. The core is as tall as the 2048x39 macros with a halo above
# and below, and the width gave 54% utilization on the frozen netlist.
set halo 2.0
set margin 2.16
set core_width 251.748
set core_height 170.64

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, aspect %.2f, utilization %.1f%% before taps" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# MACROS
# Macro pins are on M4, whose tracks are 48 nm apart, so every origin is a multiple of 48 nm in y.
# R0 and MY keep the pins' y, which are on that grid in the LEF.
set track_y 0.048
set site_width 0.054
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Unit of each top-level instance, written by synthesis. The netlist escapes brackets in
# instance names, and the unit paths don't.
set unit_of [dict create]
set file [open $out_dir/1_synth.units]
foreach line [split [string trim [read $file]] "\n"] {
  dict set unit_of {*}$line
}
close $file

proc macros_of {master unit} {
  global block unit_of
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set path [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
    if {[dict exists $unit_of $path] && [dict get $unit_of $path] eq $unit} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc signal_pins {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Bin-sum banks of hcpd_lag_accum. Each even and odd pair has its pin edges facing a channel
# that holds its read-modify-write logic. The pairs stand back to back, the last one flush with
# the east edge, and the pair with more connected pins sits nearer the logic.
set channel 12.0
set tall_macro [$db findMaster fakeram7_2048x39]
set wide_width [um [$tall_macro getWidth]]
set wide_height [um [$tall_macro getHeight]]
set wide_y [snap [expr {$core_y0 + ($core_height - $wide_height) / 2}] $track_y]
set pairs [dict create]
foreach inst [macros_of fakeram7_2048x39 hcpd_lag_accum] {
  dict lappend pairs [regsub {_(even|odd)\M.*$} [$inst getName] {}] $inst
}
set ranked {}
dict for {name banks} $pairs {
  if {[llength $banks] != 2} {
    error "bank pair $name has [llength $banks] macros"
  }
  lappend ranked [list [tcl::mathop::+ {*}[lmap bank $banks {signal_pins $bank}]] $banks]
}
set east_x [snap [expr {$core_x1 - $wide_width}] $site_width]
foreach entry [lsort -integer -index 0 $ranked] {
  lassign [lindex $entry 1] west_bank east_bank
  set west_x [snap [expr {$east_x - $channel - $wide_width}] $site_width]
  place_macro -macro_name [$east_bank getName] -location [list $east_x $wide_y] -orientation R0
  place_macro -macro_name [$west_bank getName] -location [list $west_x $wide_y] -orientation MY
  set east_x [expr {$west_x - $wide_width}]
}
set band_x0 [expr {$east_x + $wide_width}]

# Delay-line stages, then the moving-sum store, in one column flush with the west edge,
# pin edges facing east toward the correlators
set small_master [$db findMaster fakeregfile_128x64]
set small_height [um [$small_master getHeight]]
set column [concat [macros_of fakeregfile_128x64 hcpd_delay_line] [macros_of fakeregfile_128x64 hcpd_moving_sum]]
set gap 0.48
set stack [expr {[llength $column] * $small_height + ([llength $column] - 1) * $gap}]
set small_y [snap [expr {$core_y0 + ($core_height - $stack) / 2}] $track_y]
foreach inst $column {
  place_macro -macro_name [$inst getName] -location [list $core_x0 $small_y] -orientation MY
  set small_y [expr {$small_y + $small_height + $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    error "macro [$inst getName] was not placed by the floorplan"
  }
}

# PINS
# Vertical pins sit on M5 tracks (offset 12 nm, pitch 48 nm).
proc m5_track {x} {
  return [expr {0.012 + floor(($x - 0.012) / 0.048) * 0.048}]
}
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
set middle [expr {$die_x1 / 2}]
place_pin -pin_name clk -layer M5 -location [list [m5_track [expr {$middle - 1.0}]] $die_y1] -pin_size {0.024 0.2} -force_to_die_boundary
place_pin -pin_name aclk -layer M5 -location [list [m5_track [expr {$middle + 1.0}]] $die_y1] -pin_size {0.024 0.2} -force_to_die_boundary

# Scan pins in chain order along the south edge, west of the bank band
set scan_pins {scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set scan_x0 [expr {$core_x0 + 20}]
set scan_step [expr {($band_x0 - 10 - $scan_x0) / ([llength $scan_pins] - 1)}]
foreach name $scan_pins {
  place_pin -pin_name $name -layer M5 -location [list [m5_track $scan_x0] 0] -pin_size {0.024 0.2} -force_to_die_boundary
  set scan_x0 [expr {$scan_x0 + $scan_step}]
}

set_io_pin_constraint -pin_names [get_ports {smp_* st_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {rst_n aresetn axi_* irq}] -region top:[expr {$core_x0 + 10}]-[expr {$band_x0 - 4}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 4

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

write_db $out_dir/2_floorplan.odb
write_report 2_floorplan
