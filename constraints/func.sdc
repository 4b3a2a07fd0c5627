# CLOCKS
create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name reg_clk -period 1666.6 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The parent may deliver reg_clk up to 40 ps away from core_clk at the pins, so paths between the two
# clocks carry that phase error on top of the clocks' own uncertainty.
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks core_clk] -setup 65
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks core_clk] -hold 48
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk] -setup 65
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks reg_clk] -hold 48
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift is off in functional mode. The same pin is the clock gates' test enable, so the gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05
# The SRAM has only a typical view, so it carries twice the margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# pixel streams, luma stream and scan chains 0 to 14 on core_clk
set core_inputs [get_ports {s_mono_tdata[*] s_mono_tvalid s_mono_tuser s_mono_tlast s_color_tdata[*] s_color_tvalid s_color_tuser s_color_tlast m_luma_tready scan_en}]
set core_outputs [get_ports {s_mono_tready s_color_tready m_luma_tdata[*] m_luma_tvalid m_luma_tuser m_luma_tlast}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 330 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max 330 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 375 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max 375 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# register interface and scan chain 15 on reg_clk
set reg_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set reg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$reg -max 830 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 830 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs
set_input_delay {*}$reg -max 330 [get_ports {scan_in[15]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg -max 375 [get_ports {scan_out[15]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[15]}]

# resets
set_input_delay {*}$core -max 250 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg -max 250 [get_ports reg_rst_n]
set_input_delay {*}$reg -min 0 [get_ports reg_rst_n]
