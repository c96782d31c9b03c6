# msm_top placement: floorplan.odb -> place.odb (GLOBAL_ONLY=1: gplace.odb after global placement)

set level msm_top
set corners {SS}
set out build/$level
read_db $out/floorplan.odb
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/$level/config.tcl
source flow/$level/chains.tcl
set ::flow_scan_free 1
read_constraints constraints/$level.func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global placement, tiles and SRAMs fixed by the floorplan
# Routability-driven, since the hub's logic beside the SRAMs packed to 80% and overflowed at global route
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Core reset's pin register
# Global placement puts it beside its pin in the pass channel, which the register tree reaches
# only across the south tile row: a clock wire of 140 um at 193 ps of slew, and the register
# 80 ps from the mean at FF (groute-top-11). It moves to the spine straight above its pin, among
# the hub's clock leaves, and its input keeps the port's 400 ps for the wire.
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
set pin_register [$block findInst {pin_rst_n$_DFF_P_}]
if {$pin_register eq "NULL"} {
  utl::error FLW 31 "no pin register pin_rst_n in the netlist"
}
$pin_register setLocation [[[$block findBTerm rst_n] getBBox] xMin] [expr {($spine_bottom + $spine_top) / 2}]
puts [format "pin register at %.1f %.1f um" {*}[lmap v [$pin_register getLocation] {ord::dbu_to_microns $v}]]

# Register block flags beside the clock gates they enable
# The register block sits at the south edge by the AXI pins, while RUN and the pending table,
# cutoff and shift loads feed the enables of the sequencer's and the grid engine's clock gates on
# the spine, 130 to 200 um away. A gate's enable must arrive ahead of the gate's own clock, which
# leads its registers by the depth of its subtree (310 ps for the pass gate at groute-top-12), so
# each flag moves to the centre of the gates it reaches, kept on the spine, and the long wire goes
# into its input, which has the whole cycle.
foreach name $gate_flag_registers {
  set flag [lindex [get_cells -quiet "${name}\$*"] 0]
  if {$flag eq ""} {
    utl::error FLW 32 "no register $name in the netlist"
  }
  set output [get_pins -of_objects $flag -filter "direction == output"]
  set xs {}
  set ys {}
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "ENA"} continue
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    utl::error FLW 33 "register $name reaches no clock gate enable"
  }
  set inst [$block findInst [get_full_name $flag]]
  set y [expr {min(max([tcl::mathop::+ {*}$ys] / [llength $ys], $spine_bottom), $spine_top - [ord::microns_to_dbu 1.08])}]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round($y)}]
  puts [format "%s beside %d clock gates at %.1f %.1f um" [get_full_name $flag] [llength $xs] \
    {*}[lmap v [$inst getLocation] {ord::dbu_to_microns $v}]]
}

# Scan chains by location
stitch_top_chains $scan_chains $axi_scan_chains

# Flow checks
global_connect
check_constrained
check_macros
check_supplies 0
estimate_parasitics -placement
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} {
  report_worst_slack -max
  report_tns
  write_verilog $out/gplace.v
  write_db $out/gplace.odb
  exit
}

# Repair at the slow corner
buffer_ports -buffer_cell $port_buffer_cell

# East output buffers beside their flops
# buffer_ports packs the 288 east_out buffers against the east pins, about 10 W/mm2 over the
# channel's last 4 um, which set the top's worst static IR drop (ir-top-4). Each buffer goes
# into the free span that the east array leaves beside its own flop, and drives the wire to
# its pin from there.
foreach port [[ord::get_db_block] getBTerms] {
  if {![string match "east_out*" [$port getName]]} {
    continue
  }
  set buffer [[[$port getNet] getFirstOutput] getInst]
  set flop ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [[[$iterm getNet] getFirstOutput] getInst]
    }
  }
  if {![string match "u_pass_east.*" [$flop getName]]} {
    utl::error FLW 21 "[$port getName] is not driven through one buffer from u_pass_east"
  }
  lassign [$flop getLocation] flop_x flop_y
  $buffer setOrient [$flop getOrient]
  $buffer setLocation [expr {$flop_x + [[$flop getMaster] getWidth]}] $flop_y
  $buffer setPlacementStatus PLACED
}

repair_design
estimate_parasitics -placement

# Setup with the scan enable held low
# The enable is a constant in the functional mode and has a 4 ns budget in shift, so timing it
# within one clk cycle would only spend repair on a tree that is never that fast.
set ::flow_scan_free 0
read_constraints constraints/$level.func.sdc
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Detailed placement
# The pass-through arrays were placed by the floorplan over the row taps;
# they are legalized here with the rest. The taps are locked too, and stay.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
  }
}
# Repeaters that repair put over a tile are far from any row, so they may move
# further than the default.
global_connect
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

# Reports
# Where each column stage landed, against the column above it
set block [ord::get_db_block]
for {set c 0} {$c < 6} {incr c} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[string first "g_col\\\[$c\\\].u_col." [$inst getName]] == 0} {
      lappend xs [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    }
  }
  set tile [[$block findInst "g_tile\\\[$c\\\].u_tile"] getBBox]
  set xs [lsort -real $xs]
  puts [format "column stage %d: %d cells, x %.1f to %.1f (10%% to 90%%), tile x %.1f to %.1f" $c [llength $xs] \
    [lindex $xs [expr {[llength $xs] / 10}]] [lindex $xs [expr {9 * [llength $xs] / 10}]] \
    [ord::dbu_to_microns [$tile xMin]] [ord::dbu_to_microns [$tile xMax]]]
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $out/place_paths.rpt
report_worst_slack -max
report_tns
report_design_area
write_verilog $out/place.v
write_db $out/place.odb

# Density map, when run with the GUI (single cells are below a pixel at this scale)
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::set_heatmap Placement ShowLegend 1
  set die [[ord::get_db_block] getDieArea]
  gui::save_image $out/place.png 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]] 1200 0
}
