# msm_tile views and timing of one corner (env CORNER, SOURCE, VIEWS_DIR): LEF, Liberty, SDC, timing reports
# From the final layout they go to build/msm_tile with its SPEF and reports. From the global route
# they are the early views (VIEWS_DIR build/msm_tile/early), on which the top is placed, its clock
# trees built and its global routes repaired while the tile is routed.

set level msm_tile
set corner $::env(CORNER)
set corners [list $corner]
set out build/$level
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $out}]
file mkdir $views_dir
read_db $::env(SOURCE)
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/final.tcl
source flow/$level/config.tcl

# Parasitics of the routed tile, or estimates from the global routes or the placement
set routed [expr {[file tail $::env(SOURCE)] eq "final.odb"}]
set global_routed [expr {[file tail $::env(SOURCE)] eq "groute.odb"}]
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
    estimate_parasitics [expr {$global_routed ? "-global_routing" : "-placement"}]
}

# Models at several input slews
# write_timing_model gives scalar setup and hold at the one input transition of the session, so
# a model is written at each slew and lib_tables.py turns the arcs into tables over them.
set view_slews {10 40 80 160 320}
set inputs [all_inputs -no_clocks]
file mkdir $views_dir/views
set models {}
foreach slew $view_slews {
    set_input_transition $slew $inputs
    write_timing_model -library_name ${level}_$corner $views_dir/views/${level}_${corner}_$slew.lib
    lappend models $views_dir/views/${level}_${corner}_$slew.lib
}

# Shortest clock-to-output paths
# A model's clock-to-output arc is the longest path to the output, without the derates, which
# the top applies to a macro's arcs itself. That suits setup at SS, but at TT and FF, where hold
# binds, each arc is lowered by its output's spread between the longest and the shortest path,
# both timed here without the derates (pin, rise or fall, shortest and longest arrival in ps).
set arrivals_file $views_dir/views/${level}_${corner}_arrivals.txt
unset_timing_derate
set arrivals [open $arrivals_file w]
foreach port [get_ports -filter "direction == output"] {
    foreach rf {rise fall} {
        set line "[get_full_name $port] $rf"
        foreach min_max {min max} {
            set ends [find_timing_paths -${rf}_to $port -path_delay $min_max -group_path_count 1 \
                -endpoint_path_count 1]
            if {![llength $ends]} {
                utl::error FLW 31 "no $min_max path to [get_full_name $port] $rf"
            }
            set last [lindex [get_property [lindex $ends 0] points] end]
            append line [format " %.3f" [get_property $last arrival]]
        }
        puts $arrivals $line
    }
}
close $arrivals
read_functional_constraints constraints/$level.func.sdc 1
set shortest_args [expr {$corner eq "SS" ? {} : [list --shortest $arrivals_file]}]

# Input pin limits
# The first cells inside the tile need the kit's 320 ps, so each pin may take that less what its
# net inside the tile adds to the slew, rounded down to 0.1 ps and a step below for the timer's
# own rounding.
set cell_slew_limit 320
set_input_transition $cell_slew_limit $inputs
set limits_file $views_dir/views/${level}_${corner}_limits.txt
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
    --output-slew-limit $cell_slew_limit {*}$shortest_args --out $views_dir/${level}_$corner.lib \
    {*}$models >@ stdout

# LEF
# The obstructions cover each occupied layer from the core's lower left corner to the tile's upper
# right one, whatever the routes reach: the early view and the final one are then the same file, and
# the top, routed on the early one, keeps clear of every shape that the tile's routing may add (the
# routed tile of clean-5 reached 59 nm further right and 36 nm further up than its global route).
# The pins lie on the west and south edges only, which the covers leave as the tool writes them.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef.raw
    exec python3 scripts/lef_cover.py $views_dir/$level.lef.raw $views_dir/$level.lef >@ stdout
    file delete $views_dir/$level.lef.raw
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
