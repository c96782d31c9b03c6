# msm_top detailed route: gclose.odb -> droute.odb

set level msm_top
set corners {SS}
set out build/$level
read_db $out/gclose.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/$level/config.tcl

detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_db $out/droute.odb
