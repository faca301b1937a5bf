# both clocks come from the tester in shift and capture
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the tester's skew between the two clock ports is held within 50 ps, and every crossing allows that much on top
set_clock_uncertainty -setup 85 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 85 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 60 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 60 -from [get_clocks axil_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axil_clock [at_mean_arrival axil_clk]

# core ports and chains 0 to 14
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser* rst_n coef_ready side_ready scan_en}]
set outputs [get_ports {s_axis_tready coef_data[*] coef_valid coef_first coef_last side_data[*] side_valid side_first}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 4000 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# AXI4-Lite ports and chain 15
set inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axil_rst_n scan_in[15]}]
set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[15]}]
set_input_delay {*}$axil_clock -max 4000 $inputs
set_input_delay {*}$axil_clock -min 0 $inputs
set_output_delay {*}$axil_clock -max 4000 $outputs
set_output_delay {*}$axil_clock -min 0 $outputs
