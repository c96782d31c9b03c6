# msm_top clock trees and repair: place.odb -> cts.odb

set level msm_top
set corners {SS FF}
set out build/$level
read_db $out/place.odb
source flow/common/setup.tcl
source flow/$level/config.tcl
source flow/$level/chains.tcl
source flow/common/cts.tcl
read_functional_constraints constraints/$level.func.sdc 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tree settings
# LVT buffers, and the tree's wires estimated on M5, where the tree is routed
set clock_root_cell BUFx24_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 50
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers around them. They join the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# Trees of clk and axi_clk
# The tiles are macro sinks, balanced with the insertion delay that their Liberty gives.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
  -distance_between_buffers 30 -branching_point_buffers_distance 15 \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -dont_use_dummy_load

# SRAM clock pins on the register tree
# Each pin gets a buffer of its own on the leaf net of the nearest ungated clk flop, since the
# SRAM's clock pin alone loads a leaf more than its flops do.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}
foreach {pin net_name} $sram_clock_pins {
  lassign [pin_centre $pin] x y
  set best "NULL"
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_cell} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {![ungated $net] || [clock_source $clock_pin] ne "clk"} {
      continue
    }
    lassign [pin_centre $clock_pin] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf net found for [[$pin getInst] getName]/clk"
  }
  set driver_name sram_clock_[llength [$block getInsts]]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $driver_name]
  set net [odb::dbNet_create $block ${driver_name}_net]
  $net setSigType CLOCK
  [$driver findITerm A] connect $best
  [$driver findITerm Y] connect $net
  $pin connect $net
  $driver setLocation [expr {$x - 2000}] $y
  $driver setPlacementStatus PLACED
  if {[clock_source $pin] ne "clk"} {
    error "[[$pin getInst] getName]/clk landed on [$best getName], which is not on clk"
  }
  puts "[[$pin getInst] getName]/clk on [$best getName], [ord::dbu_to_microns $best_distance] um from the nearest flop"
}
global_connect
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50
estimate_parasitics -placement

# Port registers toward the mean
# The builder pads small branches past the mean, and leaves some port registers early. Padding is
# trimmed where every register below arrives late. A port register that arrives more than 25 ps
# before the mean then gets a buffer in front of its clock pin, one a round, since the port
# budgets count from the mean in both directions.
set ::clock_tree_built 1
read_functional_constraints constraints/$level.func.sdc 0
trim_clock_padding clk
proc delay_early_port_registers {clock limit buffer_cell} {
  set ports [lmap pin [port_register_clock_pins] { get_full_name $pin }]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name latencies means
    set corner [lindex [dict keys $means] 0]
    set mean [dict get $means $corner]
    set by_name {}
    dict for {pin corners} $latencies {
      dict set by_name [get_full_name $pin] [dict get $corners $corner]
    }
    set early {}
    foreach name $ports {
      if {![dict exists $by_name $name]} {
        continue
      }
      if {[sta::time_sta_ui [expr {[dict get $by_name $name] - $mean}]] < -$limit} {
        set pin [sta::find_pin $name]
        dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
      }
    }
    if {![dict size $early]} {
      break
    }
    dict for {net pins} $early {
      set x 0.0
      set y 0.0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set x [ord::dbu_to_microns [expr {round($x / [llength $pins])}]]
      set y [ord::dbu_to_microns [expr {round($y / [llength $pins])}]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
        -buffer_name port_clock_delay
      incr added
    }
  }
  puts "port registers: $added delay buffers in front of early clock pins"
}
delay_early_port_registers clk 25 BUFx4_ASAP7_75t_L
global_connect
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
report_port_register_skew clk

# axi_clk against clk
# The register block's clk flops and the axi_clk flops exchange data every cycle, so delay
# buffers go in at the axi_clk root until its mean arrival is within 30 ps of theirs. Each round
# adds four fifths of the estimated count, so the delay closes in from below.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
set csr_pins {}
set axi_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop_cell} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set source [clock_source $clock_pin]
  if {$source eq "axi_clk"} {
    lappend axi_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  } elseif {[string match "u_csr.*" [$inst getName]]} {
    lappend csr_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  }
}
report_worst_slack -max
set axi_root [[$block findBTerm axi_clk] getNet]
lassign [pin_centre [lindex [$axi_root getITerms] 0]] root_x root_y
proc delay_axi_clock {count} {
  global axi_root root_x root_y delay_buffers
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$axi_root getName] \
      -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
      -buffer_name axi_clk_delay_$delay_buffers -net_name axi_clk_delayed_$delay_buffers
    incr delay_buffers
  }
  estimate_parasitics -placement
}
set delay_buffers 0
set gap [expr {[mean_arrival $csr_pins] - [mean_arrival $axi_pins]}]
set count 1
for {set round 0} {$round < 8 && $gap > 15} {incr round} {
  puts [format "axi_clk arrives %.1f ps before the register block's clk flops, %d delay buffers" \
    $gap $delay_buffers]
  delay_axi_clock $count
  set next_gap [expr {[mean_arrival $csr_pins] - [mean_arrival $axi_pins]}]
  set buffer_delay [expr {max(1.0, ($gap - $next_gap) / $count)}]
  set gap $next_gap
  set count [expr {max(1, int(0.8 * $gap / $buffer_delay))}]
}
puts [format "axi_clk arrives %.1f ps before the register block's clk flops, %d delay buffers" \
  $gap $delay_buffers]
if {abs($gap) > 30} {
  error [format "axi_clk is %.1f ps from the register block's clk flops, over 30 ps" $gap]
}

# Tree before repair
estimate_parasitics -placement
report_clock_skew
report_port_register_skew clk
report_port_register_skew axi_clk
report_clock_slew clk 60
report_clock_slew axi_clk 60
report_worst_slack -max
report_tns

# Setup repair with the scan enable held, hold repair at both corners with it free
# The hold margin covers flat timing, which reads hold inside a block a few ps worse than its view.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
read_functional_constraints constraints/$level.func.sdc 1
repair_timing -hold -hold_margin 10 -repair_tns 100
global_connect
detailed_placement -max_displacement {1000 400}
check_placement -verbose
check_supplies
estimate_parasitics -placement

# Reports
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $out/cts_hold_paths.rpt
read_functional_constraints constraints/$level.func.sdc 0
report_clock_skew
report_port_register_skew clk
report_port_register_skew axi_clk
report_clock_slew clk 60
report_clock_slew axi_clk 60
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -format full_clock_expanded > $out/cts_paths.rpt
report_worst_slack -max
report_tns
report_design_area
write_verilog $out/cts.v
write_db $out/cts.odb
