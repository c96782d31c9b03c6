# msm_tile functional mode (ps, fF)

# clk
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Held low for sign-off. The flow sets flow_scan_free, so that port buffering, repair and the
# timing views also see the scan enable tree and the shift paths.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The timing views are written without the driver, which would count into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every port is registered in the tile and in the top's column stage. The column stage takes
# 589 ps of each port path and the tile 300 ps, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 589 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 589 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Scan enable in the flow
# The flow times the scan enable tree within one clk cycle from the clock edge, so that it is
# buffered and repaired like any other net. Sign-off holds the pin low in func and times it with
# the 4 ns port budget of the shift SDC, so this delay is never used there.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}
