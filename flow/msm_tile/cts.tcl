# msm_tile clock tree: place.odb -> cts.odb

set level msm_tile
set corners {SS FF}
set out build/$level
# The FF and SS Liberty differ in the arcs of a few cells, which OpenSTA reports for each cell when
# both are loaded.
suppress_message STA 1111
read_db $out/place.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/$level/config.tcl
read_functional_constraints constraints/$level.func.sdc 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port-fed clock gates
# The broadcast and crossbar port registers are gated by enables formed from their port inputs, so
# the gate's clock pin must run only a little ahead of its registers. Each such gate drives its
# registers through a small tree of its own, which the tree builder leaves alone.
set port_gates [port_fed_clock_gates]
set direct_nets {}
foreach gate $port_gates {
    lappend direct_nets {*}[drive_gate_directly $gate $port_gate_root $port_gate_leaf $port_gate_parts]
}

# Clock tree from the clk pin through the clock gates
# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the tree runs on (19).
# Buffers every 30 um and at branch points keep the slew of the long nets from the root and the
# gates' first buffers under the limit. Dummy loads stop the builder with two corners loaded
# (CTS-0118), so there are none.
set_wire_rc -clock -layer $clock_wire_layer
set_cts_config -skip_nets $direct_nets
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -distance_between_buffers $clock_buffer_distance -branching_point_buffers_distance $clock_branch_distance
global_connect
detailed_placement

# Arrivals
# Trim the builder's padding where it overshoots, then hold the port-fed gates back so that their
# registers arrive late in the port window, which leaves their enables the most time.
set ::clock_tree_built 1
read_functional_constraints constraints/$level.func.sdc 0
trim_clock_padding clk
foreach gate $port_gates {
    delay_clock_gate $gate clk $port_gate_limit $clock_delay_buffer
}
global_connect
detailed_placement
estimate_parasitics -placement

# Tree before repair
report_clock_skew
report_port_register_skew clk
report_clock_slew clk $clock_slew_limit
report_worst_slack -max
report_tns

# Repair
repair_after_tree constraints/$level.func.sdc $cts_setup_margin $hold_margin

# Reports
report_clock_skew
report_port_register_skew clk
report_clock_slew clk $clock_slew_limit
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $out/cts_paths.rpt
report_worst_slack -max
report_tns
read_functional_constraints constraints/$level.func.sdc 1
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $out/cts_hold_paths.rpt
report_worst_slack -min
report_design_area
write_db $out/cts.odb
