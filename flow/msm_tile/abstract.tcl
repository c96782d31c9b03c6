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
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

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
