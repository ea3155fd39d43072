# ASAP7 files as they lie in the installed flow
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set macro_names {fakeregfile_128x64 fakeram7_2048x39}

# Vt flavours, primary first
set vt_flavours {L R SL}
array set vt_name {L LVT R RVT SL SLVT}

# Slow corner (the kit's WC files)
proc corner_libs {corner} {
  global lib_dir vt_flavours vt_name
  set libs {}
  foreach flavour $vt_flavours {
    set vt $vt_name($flavour)
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  return $libs
}
set ss_libs [corner_libs SS]

set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Macros have typical views only
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

set suppressions_tcl $platform_dir/liberty_suppressions.tcl
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# Cells kept out of mapping and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*}
