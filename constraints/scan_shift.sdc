# Read before the clock tree with ideal clocks, and again after it with ::clock_tree_built set to 1.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

set_units -time ps -capacitance fF

# CLOCKS
# The tester shifts both domains at 100 MHz, edges aligned.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both macros have typical views only, so their arcs get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_2048x39}]

# DRIVERS AND LOADS
# The hand-off timing views are written without the drivers, since the top times its own drivers
# and a driver on the clock ports would be counted into every arc of the view.
if {![info exists ::hand_off_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# Scan enable
# The tester switches scan_en between the last shift and the capture edge with the budget of a scan
# input, so its tree to every scan flop and clock gate is timed here at the shift clock.
set_input_delay {*}$clk_outside -max 2500 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]

# Scan chains, seven on clk and the last on aclk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 2500 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 2500 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$aclk_outside -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$aclk_outside -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[7]}]

# Functional ports keep their functional budgets
set sample_inputs [get_ports {smp_valid smp_start smp_data[*]}]
set_input_delay {*}$clk_outside -max 400 $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs
set_output_delay {*}$clk_outside -max 450 [get_ports st_*]
set_output_delay {*}$clk_outside -min 0 [get_ports st_*]
set_input_delay {*}$clk_outside -max 400 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$aclk_outside -max 1100 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max 1100 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs
set_output_delay {*}$aclk_outside -max 1000 [get_ports irq]
set_output_delay {*}$aclk_outside -min 0 [get_ports irq]
set_input_delay {*}$aclk_outside -max 400 [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0 [get_ports aresetn]
