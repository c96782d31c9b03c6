# msm_top global route and repair on the routes: cts.odb -> groute.odb

set level msm_top
set corners {SS FF}
set out build/$level
suppress_message STA 1111
read_db $out/cts.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
source flow/common/eco_repair.tcl
source flow/$level/config.tcl
source flow/$level/pass.tcl
set ::clock_tree_built 1
# Wall time at each step, for the run's record
set step_start [clock seconds]
proc step_time {label} {
  puts [format "time: %s at %d s" $label [expr {[clock seconds] - $::step_start}]]
}
read_functional_constraints constraints/$level.func.sdc 0
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route; overflow is reported rather than stopping the run
file delete -force $out/congestion.rpt
tee -file $out/groute.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $out/congestion.rpt]

# Overflow in the spine, the band between the two tile rows
set block [ord::get_db_block]
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "msm_tile"} {
    continue
  }
  if {[$inst getOrient] eq "MX"} {
    set spine_bottom [expr {max($spine_bottom, [[$inst getBBox] yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
  }
}
# Overflow of a congestion report, in the spine and over the die, written to groute.rpt; more
# than groute_overflow_limit (config) stops the run, and less is left to the detailed router,
# whose violations the design rule check then counts.
proc check_overflow {report_file label} {
  global out spine_bottom spine_top groute_overflow_limit
  set spine_overflow 0
  set total_overflow 0
  set congested 0
  # The router writes the report only when some gcell overflows.
  set lines {}
  if {[file exists $report_file]} {
    set report [open $report_file]
    set lines [split [read $report] "\n"]
    close $report
  }
  foreach line $lines {
    if {[regexp {overflow: *(\d+)} $line -> overflow]} {
      set last_overflow $overflow
      incr total_overflow $overflow
    }
    if {[regexp {bbox = \( *([-\d.]+), *([-\d.]+)\) - \( *([-\d.]+), *([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      incr congested
      if {[info exists last_overflow] && $y1 >= [ord::dbu_to_microns $spine_bottom] \
          && $y2 <= [ord::dbu_to_microns $spine_top]} {
        incr spine_overflow $last_overflow
      }
    }
  }
  set summary [format "%s: spine %.2f um to %.2f um: overflow %d; die: overflow %d in %d congested gcells" \
    $label [ord::dbu_to_microns $spine_bottom] [ord::dbu_to_microns $spine_top] $spine_overflow \
    $total_overflow $congested]
  puts $summary
  set channel [open $out/groute.rpt a]
  puts $channel $summary
  close $channel
  if {$congested && $total_overflow > $groute_overflow_limit} {
    error "global route left overflow $total_overflow in $congested gcells, over the limit of $groute_overflow_limit"
  }
  if {$congested} {
    puts "Warning: global route left overflow $total_overflow in $congested gcells for the detailed router"
  }
}
check_overflow $out/congestion.rpt "first route"
step_time "first route"

# Timing on the routes
estimate_parasitics -global_routing
report_stage_timing constraints/$level.func.sdc $out groute_before_repair

# Repair on the routes
# Slew and capacitance with the scan enable free: held, it is a constant whose net goes unrepaired,
# and the sequencer's scan-enable pins then read 366 ps against the 320 ps limit in both sign-off
# modes (signoff-top-2). Setup and hold with the scan enable held, as after the tree. Hold endpoints
# that repair leaves under the margin (RSZ-0064) get delay cells of their own. Legalization
# searches further than its default, since cells beside the macros can lie far from a free site.
#
# The margins come from the step between these estimates and the extracted layout of the clean
# rebuild (est-extract-1, every net and endpoint of groute-top-10 against eco-top-3). Long nets in
# the M6 and M7 buses read up to 1.56 times their estimated slew, since the extraction finds 22%
# and 36% more capacitance a micron there, so the slew margin is 35% (1 - 1/1.556); 20% had left
# tile_enable[1] at 335 ps. Endpoints near zero lost up to 44 ps of setup by routing (1 in 100)
# and the Vt swaps won back about 20 ps. D pins lost up to 22 ps of hold (1 in 1,000, and every
# u_csr.pairs_high_held bit by 21 to 22 ps through the clock branches), scan inputs up to 12 ps.
set route_setup_margin 15
set hold_margin 15
set d_pin_hold_margin 25
set slew_margin 35
# The clock gates are held (dont_touch) since the tree, and repair_design stops with RSZ-3006 when
# a scan-enable net that it has to buffer has a gate's SE pin among its loads (the sequencer's
# enable net in clean-2). The gates are released for the slew repairs alone; nothing else about
# them is repaired, since repair_design leaves clock nets alone.
proc repair_slew_with_gates_free {sdc} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend gates $inst
    }
  }
  read_functional_constraints $sdc 1
  repair_design -slew_margin $::slew_margin
  read_functional_constraints $sdc 0
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
}
global_route -start_incremental
repair_slew_with_gates_free constraints/$level.func.sdc
step_time "slew repair"
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
step_time "setup repair"
unset_dont_use [get_lib_cells $hold_cells]
set before_hold [placement_snapshot]
repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 40
step_time "hold repair"
set trim_cells [concat $hold_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}]
puts "hold trim: [trim_hold_cells $before_hold $route_setup_margin $hold_margin $trim_cells] cells resized"
step_time "hold trim"
set before_pads [placement_snapshot]
puts "hold pads: [pad_hold_endpoints $d_pin_hold_margin $hold_cells 4 {} 20] delay cells at D-pin hold endpoints"
step_time "hold pads"
# A pad is sized for the endpoint that called for it, and later pads and resizes can leave it more
# delay than the hold of every path through it needs, on a path that fails setup.
puts "pad trim: [trim_hold_cells $before_pads $route_setup_margin $d_pin_hold_margin $hold_cells] cells resized"
step_time "pad trim"
# Paths between clk and axi_clk and paths from input ports lost up to 24 ps of hold from these
# estimates to the routed layout (rst_n into u_csr.core_ok: +7.0 ps here, -16.7 ps at SS after
# routing; the register block's read data into the axi_clk flops: down to -6.3 ps; droute-top-3),
# so their endpoints are padded to a wider margin, where their setup slack stays over 20 ps.
set wide_hold_margin 30
proc crossing_or_port_path {path} {
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  expr {[get_property [get_property $path startpoint] is_port] \
    || [get_full_name $start_clock] ne [get_full_name $end_clock]}
}
puts "wide hold pads: [pad_hold_endpoints $wide_hold_margin $hold_cells 4 crossing_or_port_path 20] delay cells at crossing and input-port hold endpoints"
step_time "wide hold pads"
# The tile's view gives each output one clock-to-output, its slowest, so the top reads hold from a
# tile output later than the data leave: flat timing found the result registers' paths into the
# column entry words 22.5 ps short at FF where the top's sign-off read +8.0 ps, and a tile's scan
# output into the pass chain 20.7 ps short (flat-timing-1). Their D and scan endpoints are padded
# to a margin wider by about that much.
set tile_output_hold_margin 50
proc tile_output_path {path} {
  set start [get_property $path startpoint]
  expr {![get_property $start is_port] && [get_property [get_cells -of_objects $start] ref_name] eq "msm_tile"}
}
puts "tile output pads: [pad_hold_endpoints $tile_output_hold_margin $hold_cells 4 tile_output_path 20 {D SI}] delay cells at hold endpoints fed from tile outputs"
step_time "tile output pads"
repair_shift_mode constraints/$level.func.sdc $hold_margin
step_time "shift mode"
set_dont_use [get_lib_cells $hold_cells]
# Slew again, since a delay cell that hold repair puts in can drive a long wire: hold24116 (an
# HB cell) read 434.5 ps at SS into a tile-column register against the 320 ps limit
# (signoff-top-3).
repair_slew_with_gates_free constraints/$level.func.sdc
spread_pass_inputs
global_connect
detailed_placement -max_displacement {1000 400}
# The incremental route after repair may end with overflow too (GRT-0116 stopped the rebuild on
# the grid of f0f6565 there): it is counted against the same limit.
file delete -force $out/congestion_repair.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repair.rpt
check_overflow $out/congestion_repair.rpt "after repair"
step_time "route after repair"
estimate_parasitics -global_routing

# Slew on the final routes
# The pass inputs' spread, the legalization and the new routes moved the estimates again, and the
# database of groute-top-10 held 10 pins over 320 ps on its own estimate (est-extract-1), so the
# slew repair runs once more on the routes that detailed routing will follow.
global_route -start_incremental
repair_slew_with_gates_free constraints/$level.func.sdc
global_connect
detailed_placement -max_displacement {1000 400}
file delete -force $out/congestion_slew.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_slew.rpt
check_overflow $out/congestion_slew.rpt "after the last slew repair"
step_time "last slew repair"
estimate_parasitics -global_routing

# Reports
report_clock_skew
report_port_register_skew clk
report_port_register_skew axi_clk
report_clock_slew clk 60
report_clock_slew axi_clk 60
report_stage_timing constraints/$level.func.sdc $out groute
check_placement -verbose
report_design_area
write_db $out/groute.odb
step_time "reports"

# Congestion map, when run with the GUI
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  set die [[ord::get_db_block] getDieArea]
  gui::save_image $out/congestion.png 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] 900 0
}
