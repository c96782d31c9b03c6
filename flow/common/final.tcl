# Final database, parasitics and the reports on them

# Extraction with the platform's rules
# The rules hold no via resistance. The cuts keep what the platform's RC settings gave them, which
# are the values the sign-off extraction sets too.
proc extract_to_spef {spef} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}

# A netlist or SPEF cannot hold a net and an instance of one name, as the local clock trees of the
# port-fed gates have, so such nets get a suffix.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
        }
    }
}

# Database, DEF and netlist of the finished layout
# The netlist leaves out the cells that have no logic (taps and fill).
proc write_final_layout {out} {
    global_connect
    rename_clashing_nets
    write_db $out/final.odb
    write_def $out/final.def
    set physical {}
    foreach master [[ord::get_db] getLibs] {
        foreach cell [$master getMasters] {
            if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { lappend physical [$cell getName] }
        }
    }
    write_verilog -remove_cells $physical $out/final.v
}

# Sign-off timing of one corner on the extracted layout
# Setup and the port registers with the scan enable held, hold and the electrical checks with it
# free, the clock slew at the register clock pins and on the whole tree, and the shift mode.
proc report_final_corner {sdc out corner clock clock_port slew_limit} {
    set ::clock_tree_built 1
    sta::set_gated_clk_checks_enabled 1
    read_functional_constraints $sdc 0
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $out/final_${corner}_setup.rpt
    puts "$corner setup"
    report_worst_slack -max
    report_tns
    report_port_register_skew $clock
    report_clock_slew $clock_port $slew_limit
    report_register_clock_slew $slew_limit
    read_functional_constraints $sdc 1
    report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded > $out/final_${corner}_hold.rpt
    puts "$corner hold"
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_${corner}_electrical.rpt
    puts "$corner electrical: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout violations"
    read_shift_constraints $sdc
    report_checks -path_delay min -from [get_ports scan_en] -format full_clock_expanded > $out/final_${corner}_shift_hold.rpt
    puts "$corner shift"
    report_shift_slack
    read_functional_constraints $sdc 0
}

# Worst slew at the register clock pins, which sign-off holds to the limit at the typical corner
proc report_register_clock_slew {limit} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [all_registers -edge_triggered -clock_pins]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "register clock slew: worst %.1f ps at %s, %d of %d register clock pins over %.0f ps" \
        $worst $worst_pin $over [llength $pins] $limit]
}

# A cell to its twin of another Vt. A dont_touch cell (a clock gate) keeps its mark.
proc swap_vt {inst master} {
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $keep
}
