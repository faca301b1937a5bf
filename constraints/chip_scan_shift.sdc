# both clocks come from the tester in shift and capture, at the chip's pins
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axil_clk -period 10000 [get_ports axil_clk]
set_propagated_clock [get_clocks {clk axil_clk}]

# drivers and loads of the block's budgets
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# the chip's registers that face the block are clocked together with the block's own registers, so their
# tree ends at the block's insertion delay, the mean clock arrival at its registers that the views give for the
# corner, with the same 5% variation early and late
source constraints/block_insertion.tcl
set insertion [block_insertion clk]
create_clock -name clk_io -period 10000
set_clock_latency -source -early [expr {0.95 * $insertion}] [get_clocks clk_io]
set_clock_latency -source -late [expr {1.05 * $insertion}] [get_clocks clk_io]
set insertion [block_insertion axil_clk]
create_clock -name axil_clk_io -period 10000
set_clock_latency -source -early [expr {0.95 * $insertion}] [get_clocks axil_clk_io]
set_clock_latency -source -late [expr {1.05 * $insertion}] [get_clocks axil_clk_io]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# the tester's two clock ports may arrive 50 ps apart, which every crossing allows on top
set_clock_uncertainty -setup 85 -from [get_clocks {clk clk_io}] -to [get_clocks {axil_clk axil_clk_io}]
set_clock_uncertainty -setup 85 -from [get_clocks {axil_clk axil_clk_io}] -to [get_clocks {clk clk_io}]
set_clock_uncertainty -hold 60 -from [get_clocks {clk clk_io}] -to [get_clocks {axil_clk axil_clk_io}]
set_clock_uncertainty -hold 60 -from [get_clocks {axil_clk axil_clk_io}] -to [get_clocks {clk clk_io}]

# on-chip variation; the view's checks already hold the block's own, its delays through the block do not
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core ports and chains 0 to 14
set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser rst_n coef_ready side_ready scan_en}]
set outputs [get_ports {s_axis_tready coef_data[*] coef_valid coef_first coef_last side_data[*] side_valid side_first}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay -clock clk_io -max 4000 $inputs
set_input_delay -clock clk_io -min 0 $inputs
set_output_delay -clock clk_io -max 4000 $outputs
set_output_delay -clock clk_io -min 0 $outputs

# AXI4-Lite ports and chain 15
set inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready axil_rst_n scan_in[15]}]
set outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[15]}]
set_input_delay -clock axil_clk_io -max 4000 $inputs
set_input_delay -clock axil_clk_io -min 0 $inputs
set_output_delay -clock axil_clk_io -max 4000 $outputs
set_output_delay -clock axil_clk_io -min 0 $outputs
