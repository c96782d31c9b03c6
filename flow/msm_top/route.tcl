# msm_top detailed route and fill: groute.odb -> route.odb

set level msm_top
set corners {SS}
set out build/$level
read_db $out/groute.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/$level/config.tcl

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_db $out/droute.odb

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $out/antennas.rpt
report_design_area
write_db $out/route.odb
