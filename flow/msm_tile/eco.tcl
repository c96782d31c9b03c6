# msm_tile timing ECO on the routed tile: route.odb -> eco_swaps.tcl (swaps found on the extracted layout)

suppress_message STA 1111
set level msm_tile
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
# once for each corner.
rename_clashing_nets
extract_to_spef $out/eco.spef
foreach corner $corners {
    read_spef -corner $corner $out/eco.spef
}
read_functional_constraints constraints/$level.func.sdc 0
sta::set_gated_clk_checks_enabled 1

report_searched_slack "before the swaps:"

# Faster Vt on the failing setup paths
# A cell on a path with less than 2 ps of setup slack moves one Vt faster (flow/common/eco.tcl),
# for up to four rounds of 50 paths, timed at SS and FF together.
set swaps [find_vt_swaps 2.0 4 50 ""]

# Slower cells on the failing hold paths
# An endpoint with less than 3 ps of hold slack gets slower cells of the same footprint on its path
# (flow/common/eco.tcl), each kept only where the setup slack at its outputs stays over 10 ps.
# Global route left one scan path at the fast corner 0.94 ps short (clean-2); 3 ps covers the
# difference between this extraction and sign-off's.
lappend swaps {*}[find_hold_swaps 3.0 10.0 200 $hold_fits]

# Timing after the swaps
report_searched_slack "after the swaps:"

# The swaps go onto the routed database in a session of its own, since extraction drops the
# router's patches from the database it runs on.
write_vt_swaps $swaps $out/eco_swaps.tcl
