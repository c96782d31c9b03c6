# msm_top fill and checks after routing: droute.odb -> route.odb

set level msm_top
set corners {SS}
set out build/$level
read_db $out/droute.odb
source flow/common/setup.tcl
source flow/$level/config.tcl

# Fill
# Each Vt needs fillers of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $out/antennas.rpt
report_design_area
write_db $out/route.odb
