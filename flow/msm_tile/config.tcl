# msm_tile settings by stage of the flow

# Floorplan
# The outline was declared at RTL freeze and is placed as given; the cells after the scan swap
# must fill its core to within utilization_tolerance points of core_utilization.
set die_size {84.240 117.720}
set core_utilization 0.58
set utilization_tolerance 1.0
set utilization_band {56 68}
set core_margin_x 0.864
set core_margin_y 1.080
set pin_layers {M5}
set pin_sides {* bottom}
set macro_orientations {}
set scan_chains 4

# Pin groups along the south edge, west to east, as shares of the edge
# Broadcast, stall and clock sit in the middle, opposite the column stage, with the crossbar
# input on the west and the result group on the east. The straps take the west end.
set pin_groups {
    {0.02 0.08 {tile_id[3:0] tile_en}}
    {0.08 0.38 {xb_valid xb_data[63:0]}}
    {0.38 0.495 {bc_valid bc_cmd[2:0] bc_tag[5:0] bc_data[31:0]}}
    {0.495 0.505 {clk}}
    {0.505 0.62 {bc_data[63:32] stall rst_n scan_en}}
    {0.62 0.98 {rs_credit rs_valid rs_last rs_kind[1:0] rs_data[63:0]}}
}

# Scan pins of chain k, as shares of the k-th quarter of the edge
set scan_pin_shares {scan_in 0.1 scan_out 0.9}

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set tap_distance 25

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.66
set setup_margin 0

# Clock tree
# RVT buffers, as for the flops. The limit is signoff's clock-pin slew at the typical corner, which
# the tree report holds the slow corner to.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_wire_layer M5
set clock_buffer_distance 30
set clock_branch_distance 15
set clock_slew_limit 60
set cts_setup_margin 10
set clock_delay_buffer BUFx4_ASAP7_75t_R

# Port-fed clock gates
# Each drives its registers through a buffer and two leaf buffers. Its latest register may sit
# this far after the mean arrival (slow corner), inside the port window of 44 ps (5% of the
# period), so that the enables from the port inputs get the most time.
set port_gate_root BUFx12f_ASAP7_75t_R
set port_gate_leaf BUFx16f_ASAP7_75t_R
set port_gate_parts 2
set port_gate_limit 38

# Hold margin
# Flat timing at the top reads hold inside the tile 4 to 6 ps worse than the tile alone.
set hold_margin 8

# Routing
# Signals on M2 to M6 and the clock on M4 to M6, as set for placement. The lower layers keep some
# room for the pins and the rails.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set route_setup_margin 5
