# msm_tile timing ECO on the routed tile: route.odb -> eco_swaps.tcl (swaps found on the extracted layout)

set level msm_tile
set corners {SS}
set out build/$level
read_db $out/route.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/final.tcl
source flow/common/eco.tcl
source flow/$level/config.tcl
set ::clock_tree_built 1

# Parasitics of the routes
# The timer takes the extracted parasitics only from a SPEF, so they are written and read back.
rename_clashing_nets
extract_to_spef $out/eco.spef
read_spef $out/eco.spef
read_functional_constraints constraints/$level.func.sdc 0
sta::set_gated_clk_checks_enabled 1

# Faster Vt on the failing setup paths
# A cell on a path with less than 2 ps of setup slack at SS moves one Vt faster (flow/common/eco.tcl),
# for up to four rounds of 50 paths. Hold is not checked here: it is judged at the fast corner by
# the views and by sign-off.
set swaps [find_vt_swaps 2.0 4 50 ""]

# Timing after the swaps
# Hold is judged at the fast corner by the views and by sign-off.
report_worst_slack -max
report_tns

# The swaps go onto the routed database in a session of its own, since extraction drops the
# router's patches from the database it runs on.
write_vt_swaps $swaps $out/eco_swaps.tcl
