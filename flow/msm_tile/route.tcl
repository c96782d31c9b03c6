# msm_tile detailed route and fill: groute.odb -> route.odb

set level msm_tile
set corners {SS}
set out build/$level
read_db $out/groute.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/$level/config.tcl

# Detailed route
# The routes are saved before fill, so that a failure in the steps after keeps them.
detailed_route -output_drc $out/route_drc.rpt -verbose 1
write_db $out/droute.odb

# Fill
# Fill goes in after routing, as in the kit's flow. The fillers have no pins, and decap cells,
# which have, are left out, since added after routing they can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# The kit's technology LEF has no antenna rules, so there is nothing for antenna repair to do, and
# the check after routing only confirms it.
check_antennas -report_file $out/antennas.rpt
report_design_area
write_db $out/route.odb
