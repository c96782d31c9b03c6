# msm_top clock trees: place.odb -> tree.odb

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
# Each pin gets a buffer of its own, since the SRAM's clock pin alone loads a leaf more than its
# flops do. The buffer hangs on the net that feeds the leaf buffer of the nearest ungated clk flop,
# and is a BUFx12f, so that the pin arrives with the leaf's flops: a BUFx4 on the leaf net itself
# put the pins 50 to 140 ps after the registers that feed them at FF, and the SRAM's 50 ps hold
# then took up to ten hold buffers on every input pin (cts-top-5).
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
  set leaf [$best getFirstOutput]
  if {$leaf ne "NULL" && [string match BUF* [[[$leaf getInst] getMaster] getName]]} {
    set best [[[$leaf getInst] findITerm A] getNet]
  }
  set driver_name sram_clock_[llength [$block getInsts]]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $driver_name]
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
write_db $out/tree.odb
