# msm_tile views and timing of one corner (env CORNER, SOURCE): LEF, Liberty, SDC, timing reports

set level msm_tile
set corner $::env(CORNER)
set corners [list $corner]
set out build/$level
read_db $::env(SOURCE)
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/final.tcl
source flow/$level/config.tcl

# Parasitics of the routed tile, or estimates from the placement
set routed [expr {[file tail $::env(SOURCE)] eq "final.odb"}]
if {[file tail $::env(SOURCE)] ni {floorplan.odb place.odb}} {
    set ::clock_tree_built 1
}
if {$routed} {
    read_spef $out/${level}_$corner.spef
}

# Liberty from the constraints without the port driver
# The scan enable stays free, so the view has its arcs for the shift mode too.
set ::timing_view 1
read_functional_constraints constraints/$level.func.sdc 1
if {!$routed} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

# Models at several input slews
# write_timing_model gives scalar setup and hold at the one input transition of the session, so
# a model is written at each slew and lib_tables.py turns the arcs into tables over them.
set view_slews {10 40 80 160 320}
set inputs [all_inputs -no_clocks]
file mkdir $out/views
set models {}
foreach slew $view_slews {
    set_input_transition $slew $inputs
    write_timing_model -library_name ${level}_$corner $out/views/${level}_${corner}_$slew.lib
    lappend models $out/views/${level}_${corner}_$slew.lib
}

# Input pin limits
# The first cells inside the tile need the kit's 320 ps, so each pin may take that less what its
# net inside the tile adds to the slew, rounded down to 0.1 ps and a step below for the timer's
# own rounding.
set cell_slew_limit 320
set_input_transition $cell_slew_limit $inputs
set limits_file $out/views/${level}_${corner}_limits.txt
set limits [open $limits_file w]
foreach port $inputs {
    set name [get_full_name $port]
    set worst $cell_slew_limit
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    set limit($name) [expr {floor(10 * (2 * $cell_slew_limit - $worst)) / 10 - 0.1}]
    puts $limits [format "%s %.1f" $name $limit($name)]
}
close $limits
foreach name [array names limit] {
    set_input_transition $limit($name) [get_ports $name]
}
if {$routed && [sta::max_slew_violation_count] > 0} {
    report_check_types -max_slew -violators
    utl::error FLW 30 "slew violations with the input pins at their limits"
}
exec python3 scripts/lib_tables.py --slews [join $view_slews ,] --limits $limits_file \
    --output-slew-limit $cell_slew_limit --out $out/${level}_$corner.lib {*}$models >@ stdout

# LEF
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Timing of the routed tile at this corner, its SDC, GDS and netlist
if {$routed} {
    set ::timing_view 0
    report_final_corner constraints/$level.func.sdc $out $corner clk clk $clock_slew_limit
    if {$corner eq "SS"} {
        write_sdc -no_timestamp $out/$level.sdc
        file copy -force $out/final.gds $out/$level.gds
        file copy -force $out/final.v $out/$level.v
    }
}
