# msm_tile ECO swaps onto the routed tile: route.odb, eco_swaps.tcl -> eco.odb

set level msm_tile
set out build/$level
read_db $out/route.odb
source $out/eco_swaps.tcl
foreach {name master} $swaps {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}
puts "eco: [expr {[llength $swaps] / 2}] cells swapped"
write_db $out/eco.odb
