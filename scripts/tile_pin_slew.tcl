# Slew at every msm_tile input pin of the final top, one corner and mode a session
# (env TOP_NETLIST, TOP_SPEF with %s for the corner, CORNER, MODE, LIMIT_PS)
#
# The tile's Liberty views give its pins no max_transition, so neither the top's repair nor
# the sign-off command's electrical check holds the top's nets into the tiles to a limit. The
# views' setup and hold constraints are scalars, so a slow edge at a tile pin does not show in
# the top's timing either. This check holds each tile input pin to the kit cells' own
# max_transition (320 ps), which the first cell inside the tile has to meet.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [setting CORNER SS]
set mode [setting MODE func]
set limit [setting LIMIT_PS 320]
set label "tile_pin_slew: $mode $corner"
set top_netlist [setting TOP_NETLIST build/signoff/msm_top/layout/final.v]
set top_spef [format [setting TOP_SPEF build/signoff/msm_top/parasitics/%s.spef] $corner]
set tile_lib [setting TILE_LIB build/msm_tile/msm_tile_$corner.lib]
set sdc constraints/msm_top.$mode.sdc

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries \
        $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has only a typical view, which every corner reads.
lappend libraries $library_dir/fakeram_256x64.lib $tile_lib
foreach file [list {*}$libraries $top_netlist $top_spef $sdc] {
    if {![file exists $file]} {
        puts "$label: FAIL, missing $file"
        exit 1
    }
}

# The kit's Liberty has output-pin timing groups that OpenSTA reports and ignores.
suppress_msg 1212
foreach library $libraries { read_liberty $library }
# Slews are read in the session's time unit, which the kit's Liberty sets to ps.
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} {
    puts "$label: FAIL, the time unit is not 1ps: [string trim $units]"
    exit 1
}
read_verilog $top_netlist
link_design msm_top
read_spef $top_spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "$label: FAIL, parasitic annotation report not read"
    exit 1
}
set ::clock_tree_built 1
read_sdc $sdc

set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == msm_tile" *] \
    -filter "direction == input"]
if {![llength $pins]} {
    puts "$label: FAIL, no msm_tile input pin in $top_netlist"
    exit 1
}
set rows {}
foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend rows [list $slew [get_full_name $pin]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set over {}
foreach row $rows {
    if {[lindex $row 0] > $limit} { lappend over $row }
}
puts [format "%s: %d tile input pins, worst %.1f ps at %s, %d over %s ps" $label [llength $rows] \
    {*}[lindex $rows 0] [llength $over] $limit]
foreach row [lrange $over 0 19] {
    puts [format "%s: miss: %.1f ps at %s" $label {*}$row]
}
if {[llength $over]} {
    puts "$label: FAIL"
    exit 1
}
puts "$label: PASS"
