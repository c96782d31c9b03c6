# msm_tile ECO swaps onto the routed tile: route.odb, eco_swaps.tcl -> eco.odb

set level msm_tile
set out build/$level
read_db $out/route.odb
source flow/common/final.tcl
source flow/common/eco.tcl
apply_vt_swaps $out/eco_swaps.tcl
write_db $out/eco.odb
