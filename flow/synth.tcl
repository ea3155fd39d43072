yosys -import
source [file dirname [info script]]/platform.tcl

set top hampi_cpd
set n_hyp $::env(N_HYP)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# LIBRARIES
foreach lib [concat $ss_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
read_slang -D SYNTHESIS --keep-hierarchy --threads 4 --top $top -G N_HYP=$n_hyp {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Units keep their own modules so that placement and reports can find them by name.
foreach unit {hcpd_ingress hcpd_delay_line hcpd_correlator hcpd_moving_sum hcpd_cordic hcpd_lag_accum
              hcpd_peak hcpd_offset_accum hcpd_sequencer hcpd_regs} {
  setattr -mod -set keep_hierarchy 1 $unit $unit\$*
}

# GENERIC SYNTHESIS
synth -top $top -flatten -booth -run :fine
synth -top $top -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check -noabc
opt -purge

# FLOP MAPPING
# Registers are named after the signal that they drive before mapping, so that scan and reports see RTL names.
yosys rename -wire t:*DFF*
set lvt_seq [lsearch -inline -glob $ss_libs *SEQ_LVT*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lvt_seq {*}$dont_use_args
opt

# LOGIC MAPPING
set abc_constr $out_dir/abc.constr
set file [open $abc_constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

# ABC reads no compressed Liberty, so it gets unpacked run-time copies
file mkdir $out_dir/lib
set liberty_args {}
foreach lib [lsearch -all -inline -glob $ss_libs *_LVT_*] {
  if {[file extension $lib] eq ".gz"} {
    set copy $out_dir/lib/[file rootname [file tail $lib]]
    exec gzip -dc $lib > $copy
    set lib $copy
  }
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D [expr {int($::env(CLOCK_PERIOD_PS))}] -constr $abc_constr {*}$liberty_args {*}$dont_use_args

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -top $top {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped

# Instance path of every unit, for placement queries
set file [open $out_dir/1_synth.units w]
foreach unit {hcpd_ingress hcpd_delay_line hcpd_correlator hcpd_moving_sum hcpd_cordic hcpd_lag_accum
              hcpd_peak hcpd_offset_accum hcpd_sequencer hcpd_regs} {
  foreach path [split [string trim [tee -q -s result.string select -list $top/t:$unit $top/t:$unit\$*]] "\n"] {
    if {$path ne ""} {
      puts $file "[string map [list $top/ {}] $path] $unit"
    }
  }
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
