# msm_tile final layout and parasitics: eco.odb -> final.odb, final.def, final.v, SPEF

set level msm_tile
set corners {SS}
set out build/$level
read_db $out/eco.odb
source flow/common/setup.tcl
source flow/common/final.tcl
source flow/$level/config.tcl

# Layout and parasitics
# The platform has one set of extraction rules, so the three corners get the same parasitics.
write_final_layout $out
extract_to_spef $out/$level.spef
foreach corner {SS TT FF} {
    file copy -force $out/$level.spef $out/${level}_$corner.spef
}

# Layout picture
gui::show "" false
save_image -resolution 0.1 $out/final.png
