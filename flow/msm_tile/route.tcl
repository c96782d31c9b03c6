# msm_tile fill and checks after routing: droute.odb -> route.odb

set level msm_tile
set corners {SS}
set out build/$level
read_db $out/droute.odb
source flow/common/setup.tcl
source flow/$level/config.tcl

# Fill
# Fill goes in after routing, as in the kit's flow. Each Vt needs fillers of its own implant, and
# decap cells, which have pins, are left out, since added after routing they can break spacing to
# the wires.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# The kit's technology LEF has no antenna rules, so there is nothing for antenna repair to do, and
# the check after routing only confirms it.
check_antennas -report_file $out/antennas.rpt
report_design_area
write_db $out/route.odb
