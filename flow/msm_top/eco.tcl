# msm_top timing ECO on the routed top: route.odb -> eco_swaps.tcl (swaps found on the extracted layout)

suppress_message STA 1111
set level msm_top
set corners {SS FF}
set out build/$level
read_db $out/route.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/final.tcl
source flow/common/eco.tcl
source flow/$level/config.tcl
set ::clock_tree_built 1

# Hold buffers that fit the routes, found before extraction rewrites the wires
set hold_fits [find_hold_fits]

# Parasitics of the routes
# The timer takes the extracted parasitics only from a SPEF, so they are written and read back,
# once for each corner (one read for both leaves the fast corner's hold a few ps off).
rename_clashing_nets
extract_to_spef $out/eco.spef
foreach corner $corners {
    read_spef -corner $corner $out/eco.spef
}
read_functional_constraints constraints/$level.func.sdc 0
sta::set_gated_clk_checks_enabled 1
report_searched_slack "before the swaps:"

# Faster Vt on the failing setup paths
# A cell on a path with less than 2 ps of setup slack moves one Vt faster (flow/common/eco.tcl), for
# up to six rounds of 1,000 endpoints. The top's hold cells sit on many of these paths, and a
# faster cell can break the hold it was placed for: each swap is timed at SS and FF together, and
# undone where the hold slack at the cell's output falls below 5 ps. The scan enable is held, as
# in the functional mode; the shift paths run from QN to SI and pass through none of these cells.
set swaps [find_vt_swaps 2.0 6 1000 5.0]

# Slower cells on the failing hold paths
# As on the tile: an endpoint under 3 ps of hold slack gets slower cells of the same footprint,
# each kept where the setup slack at its outputs stays over 10 ps.
lappend swaps {*}[find_hold_swaps 3.0 10.0 1000 $hold_fits]

# Timing after the swaps
report_searched_slack "after the swaps:"
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded \
    > $out/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {fanout cap slew} -format full_clock_expanded \
    > $out/eco_hold.rpt

# The swaps go onto the routed database in a session of its own, since extraction drops the
# router's patches from the database it runs on.
write_vt_swaps $swaps $out/eco_swaps.tcl
