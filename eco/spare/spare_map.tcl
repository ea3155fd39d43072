# SPARE MAP
# Every spare cell of the database with its type, threshold, place and the net that a metal fix
# starts from: the clock leaf of a flop, the tie net of a gate's inputs, the output of a tie cell
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_source {net} {
  set gate free
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      if {$port eq ""} {
        error "spare map: clock net [$net getName] has neither a driver nor a port"
      }
      return [list [$port getName] $gate]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq "free"} {
        set gate [string map {\\ {}} [$driver getName]]
      }
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(g\d+|ff\d+)} $name -> group]} continue
  set master [[$inst getMaster] getName]
  regexp {^([A-Z]+[0-9]*?)(x[0-9p]+f?)?_ASAP7_75t_(L|R|SL)$} $master -> type size flavour
  set vt [dict get {L LVT R RVT SL SLVT} $flavour]
  set box [$inst getBBox]
  set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
  set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set clock -
  set gate -
  set net -
  if {[string match SDFH* $master]} {
    set kind flop
    set leaf [[$inst findITerm CLK] getNet]
    lassign [clock_source $leaf] clock gate
    set net [$leaf getName]
  } elseif {[string match TIE* $master]} {
    set kind tie
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [[$iterm getNet] getName]
      }
    }
  } else {
    set kind gate
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [[$iterm getNet] getName]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        error "spare map: spare $name drives [[$iterm getNet] getName]"
      }
    }
  }
  lappend rows [join [list $name $master $type $vt $x $y $group $kind $clock $gate $net] \t]
}
if {![llength $rows]} {
  error "spare map: no spare cell in the database"
}
set file [open $::env(MAP) w]
puts $file [join {instance master type vt x_um y_um group kind clock gate net} \t]
puts $file [join [lsort $rows] \n]
close $file
puts "spare map: [llength $rows] spare cells written to $::env(MAP)"
