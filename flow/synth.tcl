yosys -import
source [file dirname [info script]]/platform.tcl

set top hampi_cpd
set units {hcpd_ingress hcpd_delay_line hcpd_correlator hcpd_moving_sum hcpd_cordic hcpd_lag_accum
           hcpd_peak hcpd_offset_accum hcpd_sequencer hcpd_regs}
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
# read_slang names each instance's module after its unit and path (hcpd_cordic$hampi_cpd...).
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit*
}

# REGISTER ARRAYS
# Arrays of registers become plain flops here, one per element and bit (x[3][16]), before the
# generic passes can merge or widen them. Equivalence with the RTL matches registers by these names.
yosys proc -norom
opt_clean
memory_collect
memory_map

# GENERIC SYNTHESIS
# State registers keep their RTL encoding, with no FSM recoding, so that equivalence with the RTL
# matches them by name.
synth -top $top -flatten -booth -nofsm -run :fine
synth -top $top -booth -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -run fine:check -noabc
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
# ABC maps for the clk period of the functional constraints
set file [open constraints/func.sdc]
regexp -line {^create_clock -name clk -period (\S+)} [read $file] -> clock_period
close $file
set abc_constr $out_dir/abc.constr
set file [open $abc_constr w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file

# When Yosys merges several Liberty files for ABC, the cells of only one survive. ABC therefore
# gets one merged run-time copy of the combinational LVT views.
file mkdir $out_dir/lib
set merged_lib $out_dir/lib/merged_LVT_SS.lib
set merged [open $merged_lib w]
set first 1
foreach lib [lsearch -all -inline -glob $ss_libs *_LVT_*.gz] {
  set text [exec gzip -dc $lib]
  set cells_start [string first "\n  cell (" $text]
  set library_end [string last "\}" $text]
  if {$first} {
    puts $merged [string range $text 0 $cells_start]
    set first 0
  }
  puts $merged [string range $text $cells_start+1 $library_end-1]
}
puts $merged "\}"
close $merged
set liberty_args [list -liberty $merged_lib]
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D [expr {int($clock_period)}] -constr $abc_constr {*}$liberty_args {*}$dont_use_args

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -top $top {*}$liberty_args -liberty $lvt_seq -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped

# Instance path of every unit, for placement queries
set file [open $out_dir/1_synth.units w]
foreach unit $units {
  foreach path [split [string trim [tee -q -s result.string select -list $top/t:$unit*]] "\n"] {
    if {$path ne ""} {
      puts $file [list [string range $path [string length $top/] end] $unit]
    }
  }
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
