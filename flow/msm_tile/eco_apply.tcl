# msm_tile ECO swaps onto the routed tile: route.odb, eco_swaps.tcl -> eco.odb

set level msm_tile
set out build/$level
read_db $out/route.odb
source flow/common/final.tcl
source $out/eco_swaps.tcl
foreach {name master} $swaps {
  swap_vt [[ord::get_db_block] findInst $name] $master
}
puts "eco: [expr {[llength $swaps] / 2}] cells swapped"
write_db $out/eco.odb
