# msm_tile global route: cts.odb -> groute.odb

set level msm_tile
set corners {SS FF}
set out build/$level
suppress_message STA 1111
read_db $out/cts.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/$level/config.tcl
set ::clock_tree_built 1
read_functional_constraints constraints/$level.func.sdc 0
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_report_file $out/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing constraints/$level.func.sdc $out groute_before_repair

# Repair on the routes
repair_on_global_routes constraints/$level.func.sdc $route_setup_margin $hold_margin

# Reports
report_clock_skew
report_port_register_skew clk
report_clock_slew clk $clock_slew_limit
report_stage_timing constraints/$level.func.sdc $out groute
report_design_area
write_db $out/groute.odb

