# Simulation models of the kit's cells from their Liberty functions (env OUT)
# The clock gate has no function in Liberty, so benches add tb/tile/icg_model.v.
yosys -import
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach file [list \
            asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] {
        read_liberty -ignore_miss_func $library/$file
    }
}
write_verilog -noattr $::env(OUT)
