# msm_tile placement: floorplan.odb -> place.odb (GLOBAL_ONLY=1: gplace.odb after global placement)

set level msm_tile
set corners {SS}
set out build/$level
read_db $out/floorplan.odb
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/$level/config.tcl
set ::flow_scan_free 1
read_constraints constraints/$level.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Scan chains by location
stitch_scan_chains $scan_chains

# Flow checks
global_connect
check_constrained
check_macros
check_supplies 0
estimate_parasitics -placement
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
    report_worst_slack -max
    report_tns
    write_verilog $out/gplace.v
    write_db $out/gplace.odb
    exit
}

# Repair at the slow corner
buffer_ports -buffer_cell $port_buffer_cell
repair_design

# Setup with the scan enable held
# The scan enable is a constant in the functional mode and is timed with a 4 ns budget in the shift
# mode, so setup repair and the setup reports hold it at 0. Electrical repair above saw it free, which
# buffers its tree.
set ::flow_scan_free 0
read_constraints constraints/$level.func.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Detailed placement
# Legalization costs the repaired paths a few ps, so a second repair and legalization follow.
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $out/place_paths.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
write_verilog $out/place.v
write_db $out/place.odb

# Layout picture
gui::show "" false
save_image -resolution 0.15 $out/place.png
