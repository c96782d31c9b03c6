# msm_top hand-off views of one corner (env CORNER): LEF, Liberty, SDC, timing reports

set level msm_top
set corner $::env(CORNER)
set corners [list $corner]
set out build/$level
read_db $out/final.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/final.tcl
source flow/$level/config.tcl
set ::clock_tree_built 1
read_spef $out/$level.spef

# Liberty from the constraints without the port drivers
# A driving cell would count into every arc of the view, so the inputs get an ideal edge instead.
set ::timing_view 1
read_functional_constraints constraints/$level.func.sdc 1
set_input_transition 0 [all_inputs]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# LEF
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}

# Timing of the routed top at this corner, its SDC, GDS and netlist
set ::timing_view 0
read_functional_constraints constraints/$level.func.sdc 1
report_final_corner constraints/$level.func.sdc $out $corner clk clk 60
if {$corner eq "SS"} {
  write_sdc -no_timestamp $out/$level.sdc
  file copy -force $out/final.gds $out/$level.gds
  file copy -force $out/final.v $out/$level.v
}
