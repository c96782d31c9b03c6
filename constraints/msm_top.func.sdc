# msm_top functional mode (ps, fF)

# Clocks
# axi_clk is the chip's divide-by-two of clk on its own port, with rising edges aligned at the
# ports. Both start at time 0 with the same source latency, so every path between them is timed
# as an ordinary synchronous path.
create_clock -name clk -period 889 [get_ports clk]
create_clock -name axi_clk -period 1778 [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
# The SRAM has only a typical view, so it takes 10% where the kit's cells take 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan enable
# Held low for sign-off. The flow sets flow_scan_free, so that port buffering, repair and hold
# fixing also see the scan enable tree and the shift paths.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Fill and result streams
set stream_inputs [get_ports {fill_valid fill_data[*] res_ready}]
set stream_outputs [get_ports {fill_ready res_valid res_data[*]}]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Pass-through bus
set_input_delay {*}$core -max 356 [get_ports {east_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {east_in[*]}]
set_output_delay {*}$core -max 356 [get_ports {east_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {east_out[*]}]

# AXI4-Lite and its reset, on axi_clk: 889 ps of its 1,778
set axi_inputs [get_ports {s_axi_aresetn s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
    s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 889 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 889 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Core reset and scan
# Chain 15 holds the axi_clk flops, so its ports count from axi_clk.
set core_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
    scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 400 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 400 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$axi -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[15]}]

# Scan enable in the flow
# The flow times the scan enable tree within one clk cycle from the clock edge, so that it is
# buffered and repaired like any other net. Sign-off holds the pin low in func and times it with
# the 4 ns port budget of the shift SDC, so this delay is never used there.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
}
