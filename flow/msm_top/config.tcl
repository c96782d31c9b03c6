# msm_top settings by stage of the flow

# floorplan
# The outline was declared at RTL freeze and is placed as given. The spine takes the height
# that the tiles and the pass channel leave, and must hold at least the track count of the
# floorplan document (M4 plus M6 after the power straps, at 70% use).
set die_size {589.248 286.200}
set core_utilization 0.52
set utilization_tolerance 1.0
set utilization_band {50 60}
set min_spine_height 24.84
set pass_channel_height 12.42
set core_margin 1.08
set plain_channel 2.16
# The B-C channel is 0.432 um wider than its track count needs, so that the third column's pin
# edge stands clear of the M7 straps (sram_pin_clearance; floorplan.tcl checks it).
set sram_channels {10.8 6.912}
set sram_pin_clearance 0.5
set sram_gap 1.08
set macro_halo 1.08
set tap_distance 25
set row_pair 0.54
set x_grid 0.432

# pins and macros
set pin_sides {fill_* top res_* top east_in* left east_out* right * bottom}
set pin_layers {M4 M5 M6}
set macro_orientations {*g_tile*u_tile {R0 MX} *u_macro {MY R0}}
set edge_pin_layer M5
set edge_pin_pitch 0.096
set pass_pin_layers {M4 M6}

# power grid
set bump_pitch 50.0
set bump_size 16.0
set supply_volts 0.7
set ir_limit_pct 2.5
set sram_power 3.5e-3
set tile_power 20.0e-3
set cell_power 0.45e-6

# placement
set place_density 0.62
set gate_flag_registers {u_csr.run u_csr.table_pending u_csr.cutoff_pending u_csr.shift_pending}
set pass_window 21.6
# Every east_in bit needs about 100 ps of hold delay at FF in front of the west
# stage, since its budget counts from the mean arrival with 5% derates on the
# whole clock path. Its hold buffers, about seven BUFx2 a bit, get this much
# open channel between the west pins and the west array.
set pass_hold_zone 21.6
set pass_flop_pitch 2.0
set mouth_depth 4.32
set scan_chains 16
set axi_scan_chains 1
set setup_margin 0

# hold repair
# The kit's delay buffers give about 2.5 times the delay of a BUFx2 for 1.4 times its area at
# FF, so hold repair needs fewer cells. The don't-use list bars them with the other *xp* cells,
# and the repair stages free them for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# global route
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# Global-route overflow that goes on to the detailed router (first full pass: the
# east_in pins on the west edge overflow there, groute-top-6); more stops the stage.
set groute_overflow_limit 500
