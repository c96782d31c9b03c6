# msm_top closing repair on the global routes: groute.odb -> gclose.odb
#
# The global-route stage repairs setup before its hold repair, hold pads, pass-input spread,
# legalization, two incremental routes and last slew repair, and none of those steps looks at
# setup or hold again. In chain-ends-1 (groute-top-14) they took the setup slack from -13.6 ps
# after the setup repair to -69.5 ps at the stage's end (u_fill.queue_head into
# u_grid.readout_second, every cell on the path still RVT; u_grid.row_last into read_rows), and the
# last slew repair left -22.7 ps of hold at an SRAM data pin with no hold repair after it. This
# stage repairs setup and hold once more on the routes that detailed routing will follow, moves
# only the cells that it adds or resizes, and routes their nets again incrementally.

set level msm_top
set corners {SS FF}
set out build/$level
suppress_message STA 1111
read_db $out/groute.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/common/eco_repair.tcl
source flow/$level/config.tcl
set ::clock_tree_built 1
set step_start [clock seconds]
proc step_time {label} {
  puts [format "time: %s at %d s" $label [expr {[clock seconds] - $::step_start}]]
}
read_functional_constraints constraints/$level.func.sdc 0
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global-route stage's margins (est-extract-1): 15 ps of setup for the step from these
# estimates to the extracted layout. Hold repair and the pads here take only endpoints under
# close_hold_margin, the new misses that the steps after the global-route stage's hold repair
# made: its pads already hold every D pin that they could to 25 ps, and 5,811 endpoints stayed
# under that there, most of them held back by their setup. The SRAM pins are no D pins, so
# repair_timing takes them. Setup and hold are repaired with the scan enable held, as at the
# global-route stage.
set route_setup_margin 15
set d_pin_hold_margin 25
set close_hold_margin 10
set close_setup_floor 15
set trim_cells [concat $hold_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}]

# A new global route of the stage's placement. The routes that read_db restores from the stored
# guides gave the same worst slack as the global-route stage's end (-69.95 against -69.50 ps) but
# twice its total (-7.41 against -3.44 ns); the new route is the one detailed routing follows.
# The router writes a congestion report only where a gcell overflows, and any overflow stops here.
file delete -force $out/congestion_close.rpt
global_route -allow_congestion -congestion_report_file $out/congestion_close.rpt
if {[file exists $out/congestion_close.rpt]} {
  error "global route left overflow, see $out/congestion_close.rpt"
}
step_time "route"
estimate_parasitics -global_routing
report_stage_timing constraints/$level.func.sdc $out gclose_before
step_time "timing before repair"

global_route -start_incremental
set before [placement_snapshot]
# Buffer removal stays off: in the first run of this stage it took out 153 hold pads and 16 hold
# buffers as setup moves, and the hold repair after it put an HB4 in front of a 22-load branch of
# res_ready (-92.8 ps of setup at u_collect.res_data[102]).
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
step_time "setup repair"
# Delay cells on paths still short of setup whose hold has room are made faster, and setup is
# repaired again on what that frees: on the new routes, fill_data[67] into u_fill.beat[195] ran
# through three delay cells in series. A cell resized ahead of the first repair_timing in the
# incremental route stops that repair with EST-0104.
puts "delay cell trim: [trim_hold_cells [dict create] $route_setup_margin $d_pin_hold_margin $hold_cells] cells resized"
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffer_removal
step_time "delay cell trim"
unset_dont_use [get_lib_cells $hold_cells]
set before_hold [placement_snapshot]
repair_timing -hold -hold_margin $close_hold_margin -repair_tns 100 -max_buffer_percent 5
step_time "hold repair"
puts "pads: [pad_hold_endpoints $close_hold_margin $hold_cells 3 {} $close_setup_floor {D SI}] delay cells at endpoints under $close_hold_margin ps of hold"
step_time "hold pads"
puts "hold trim: [trim_hold_cells $before_hold $route_setup_margin $close_hold_margin $trim_cells] cells resized"
set_dont_use [get_lib_cells $hold_cells]
step_time "hold trim"
# Slew on the new routes
# The clock gates are released for these repairs alone, as at the global-route stage (RSZ-3006
# on a gate's SE pin). gclose-3 ended with u_grid.stage_tile[0]/D at 342 ps against 320.
proc repair_slew {sdc} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend gates $inst
    }
  }
  read_functional_constraints $sdc 1
  repair_design -slew_margin 35
  read_functional_constraints $sdc 0
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
}
repair_slew constraints/$level.func.sdc
step_time "slew repair"

# Shift mode after the slew repair, which buffers the scan-enable tree too (gclose-4: shift setup
# 5.5 ps before it, -14.8 ps after)
repair_shift_mode constraints/$level.func.sdc $close_hold_margin
step_time "shift mode"

# Only the cells that the repairs added or resized move; the incremental route stops on overflow.
set changed [changed_instances $before]
puts "closing repair: [llength $changed] cells added, resized or moved"
global_connect
legalize_changed_cells $before
global_route -end_incremental
step_time "route after repair"
estimate_parasitics -global_routing

# Slew on the final routes
# The new routes of the repaired nets moved the estimates again (gclose-4: place14569/A at 347 ps).
set before_last [placement_snapshot]
global_route -start_incremental
repair_slew constraints/$level.func.sdc
global_connect
legalize_changed_cells $before_last
global_route -end_incremental
step_time "last slew repair"
estimate_parasitics -global_routing

# Reports
report_clock_skew
report_port_register_skew clk
report_port_register_skew axi_clk
report_clock_slew clk 60
report_clock_slew axi_clk 60
report_check_types -max_slew -max_capacitance -violators
report_stage_timing constraints/$level.func.sdc $out gclose
check_placement -verbose
report_design_area
write_db $out/gclose.odb
step_time "reports"
