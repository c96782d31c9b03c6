# ECO swaps onto the routed layout of one level (env LEVEL): route.odb, eco_swaps.tcl -> eco.odb

set level $::env(LEVEL)
set out build/$level
read_db $out/route.odb
source flow/common/final.tcl
source flow/common/eco.tcl
check_hold_fits $out/eco_swaps.tcl
apply_vt_swaps $out/eco_swaps.tcl
write_db $out/eco.odb
