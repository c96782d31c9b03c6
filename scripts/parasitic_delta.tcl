# Per-net slew and capacitance and per-endpoint slack of msm_top, for one parasitics source.
# Run from the clean checkout (the flow's files use relative paths); writes only under OUT.
#   MODE   estimate (estimate_parasitics -global_routing) or spef (read_spef per corner)
#   ODB    database to read
#   SPEF   SPEF for SS and FF (one file, read once for each corner, as eco.tcl does)
#   TAG    prefix of the output files

set out_dir $::env(OUT)
set mode $::env(MODE)
set tag $::env(TAG)
set t0 [clock seconds]
proc stamp {what} { puts [format "%s: %d s" $what [expr {[clock seconds] - $::t0}]] }

# Flow set-up, as groute.tcl and eco.tcl
set level msm_top
set corners {SS FF}
suppress_message STA 1111
read_db $::env(ODB)
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/common/final.tcl
source flow/$level/config.tcl
set ::clock_tree_built 1
set sdc constraints/$level.func.sdc
stamp "loaded $::env(ODB)"

# Parasitics
# As groute.tcl, the constraints are read before the estimate: estimated without them, the top
# read 38 ps worse setup and 122 ps worse hold than the flow's own groute report.
if {$mode eq "estimate"} {
    read_functional_constraints $sdc 0
    estimate_parasitics -global_routing
} else {
    # The SPEF was written after rename_clashing_nets; the routed database before final.tcl has
    # the old names, so the same renaming is done here (in memory only).
    rename_clashing_nets
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
}
stamp "parasitics ($mode)"

# Constraints are read after the parasitics, since the port budgets take their reference
# register from the clock arrivals at read time (at_mean_arrival), as report_stage_timing does.
read_functional_constraints $sdc 0
puts "flow view (gated clock checks off):"
report_worst_slack -max
report_tns
read_functional_constraints $sdc 1
report_worst_slack -min
sta::set_gated_clk_checks_enabled 1
read_functional_constraints $sdc 0
puts "with gated clock checks:"
report_worst_slack -max
report_tns
stamp "timed"

proc csv_field {value} {
    if {[string match {*[,"]*} $value]} {
        return "\"[string map {\" \"\"} $value]\""
    }
    return $value
}
proc csv_line {channel fields} {
    set out {}
    foreach field $fields { lappend out [csv_field $field] }
    puts $channel [join $out ,]
}

# Clock nets: every net on the clock networks of clk and axi_clk, and nets marked CLOCK
set block [ord::get_db_block]
set clock_nets [dict create]
foreach port {clk axi_clk} {
    foreach name [clock_network_pins $port] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} continue
        set net [$pin net]
        if {$net ne "NULL"} { dict set clock_nets [get_full_name $net] 1 }
    }
}
foreach dbnet [$block getNets] {
    if {[$dbnet getSigType] eq "CLOCK"} { dict set clock_nets [$dbnet getName] 1 }
}
puts "clock nets: [dict size $clock_nets]"

# Per-net sweep at SS, scan enable free so that its nets have slews too
read_functional_constraints $sdc 1
set ss [sta::find_scene SS]
set ff [sta::find_scene FF]
set channel [open $out_dir/${tag}_nets.csv w]
csv_line $channel {net driver_kind driver_pin driver_cell fanout hpwl_um routed_um clock
    driver_slew_ss worst_sink_slew_ss worst_sink worst_sink_cell sink_slew_ff
    cap_total_ss cap_wire_ss}
set count 0
foreach net [get_nets *] {
    set name [get_full_name $net]
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL" || [$dbnet getSigType] in {POWER GROUND}} continue
    set drivers [sta::net_driver_pins $net]
    set loads [sta::net_load_pins $net]
    if {![llength $drivers] || ![llength $loads]} continue
    set driver [lindex $drivers 0]
    if {[$driver is_top_level_port]} {
        set kind port
        set driver_cell port
    } else {
        set driver_cell [get_name [[$driver instance] cell]]
        set kind [expr {[string match *_ASAP7_75t_* $driver_cell] ? "cell" : "macro"}]
    }
    if {[llength $drivers] > 1} { set kind "${kind}_multi" }

    # Half-perimeter of the pins
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$dbnet getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set hpwl 0.0
    if {[llength $xs]} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set hpwl [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
    }
    # dbWire getLength returns an unusable uint64 handle in Tcl: routed lengths come from lengths.py
    set routed ""

    # Driver slew and the worst slew over the sinks, rise or fall, late, at SS (and FF)
    set driver_slew 0.0
    foreach vertex [$driver vertices] {
        foreach edge {rise fall} {
            set slew [$vertex slew_scenes_string $edge [list $ss] max 0 3]
            if {$slew > $driver_slew} { set driver_slew $slew }
        }
    }
    set worst 0.0
    set worst_ff 0.0
    set worst_pin ""
    set worst_cell ""
    foreach load $loads {
        foreach vertex [$load vertices] {
            foreach edge {rise fall} {
                set slew [$vertex slew_scenes_string $edge [list $ss] max 0 3]
                if {$slew > $worst || $worst_pin eq ""} {
                    set worst $slew
                    set worst_pin [get_full_name $load]
                    set worst_cell [expr {[$load is_top_level_port] ? "port" : [get_name [[$load instance] cell]]}]
                }
                set slew [$vertex slew_scenes_string $edge [list $ff] max 0 3]
                if {$slew > $worst_ff} { set worst_ff $slew }
            }
        }
    }
    set total [format %.3f [expr {[$net capacitance $ss max] * 1e15}]]
    set wire_cap [format %.3f [expr {[$net wire_capacitance $ss max] * 1e15}]]
    csv_line $channel [list $name $kind [get_full_name $driver] $driver_cell [llength $loads] \
        [format %.2f $hpwl] $routed [dict exists $clock_nets $name] $driver_slew $worst $worst_pin \
        $worst_cell $worst_ff $total $wire_cap]
    incr count
}
close $channel
stamp "nets: $count"

# Per-endpoint slack: one path to each endpoint, worst first within each group
proc write_endpoints {file path_delay corner} {
    set channel [open $file w]
    csv_line $channel {endpoint slack startpoint start_clock end_clock}
    set path_ends [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path_end $path_ends {
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock [get_property $path_end endpoint_clock]
        csv_line $channel [list [get_full_name [get_property $path_end endpoint]] \
            [format %.3f [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
            [expr {$start_clock eq "NULL" || $start_clock eq "" ? "" : [get_full_name $start_clock]}] \
            [expr {$end_clock eq "NULL" || $end_clock eq "" ? "" : [get_full_name $end_clock]}]]
    }
    close $channel
    return [llength $path_ends]
}

# Setup with the scan enable held, hold with it free, as in the flow's repairs
read_functional_constraints $sdc 0
puts "setup SS endpoints: [write_endpoints $out_dir/${tag}_setup_SS.csv max SS]"
report_checks -path_delay max -corner SS -through {g_tile[8].u_tile/scan_in[1]} -fields {fanout cap slew} \
    -format full_clock_expanded > $out_dir/${tag}_scan_in6.rpt
report_checks -path_delay max -corner SS -through {tile_enable[1]} -fields {fanout cap slew} \
    -format full_clock_expanded > $out_dir/${tag}_tile_enable1.rpt
read_functional_constraints $sdc 1
puts "hold FF endpoints: [write_endpoints $out_dir/${tag}_hold_FF.csv min FF]"
puts "hold SS endpoints: [write_endpoints $out_dir/${tag}_hold_SS.csv min SS]"
stamp "endpoints"

# The two nets named in the question
foreach name {tile_enable[1]} {
    report_net -corner SS $name
    foreach pin [sta::net_load_pins [get_nets $name]] { report_slews $pin }
}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins {g_tile[8].u_tile/scan_in[1]}]]] {
    report_slews $pin
}
report_net -corner SS [get_full_name [get_nets -of_objects [get_pins {g_tile[8].u_tile/scan_in[1]}]]]
stamp "done"
