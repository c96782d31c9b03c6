# Routing steps shared by the levels

# Timing at the slow corner with the scan enable held, hold with it free, as after the tree, and
# the shift mode
proc report_stage_timing {sdc out stage} {
    read_functional_constraints $sdc 0
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $out/${stage}_paths.rpt
    report_worst_slack -max
    report_tns
    read_functional_constraints $sdc 1
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $out/${stage}_hold_paths.rpt
    report_worst_slack -min
    read_shift_constraints $sdc
    report_checks -path_delay min -from [get_ports scan_en] -format full_clock_expanded > $out/${stage}_shift_hold_paths.rpt
    puts "shift setup, and hold of every path"
    report_shift_slack
    read_functional_constraints $sdc 0
}

# Repair on the global routes
# Slew and capacitance with the scan enable free, so that its nets are repaired too, and with a
# slew margin in percent: without one, the tile's 104-pin select net (seg4[2]) passed at these
# estimates and read up to 345 ps at FF after extraction, against the 320 ps limit (clean-tile-1).
# Setup with the scan enable held and hold with it free, as after the tree. The cells that repair
# adds or moves are legalized and their nets routed again incrementally.
proc repair_on_global_routes {sdc setup_margin hold_margin {slew_margin 20}} {
    estimate_parasitics -global_routing
    read_functional_constraints $sdc 1
    global_route -start_incremental
    repair_design -slew_margin $slew_margin
    read_functional_constraints $sdc 0
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    read_functional_constraints $sdc 1
    repair_timing -hold -hold_margin $hold_margin -repair_tns 100
    repair_shift_mode $sdc $hold_margin
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
