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

# Pass-through registers off the tree
# The tree builder reaches the three register windows of the pass channel through the register
# tree's far ends, with wire buffers 91 to 131 um apart where it crosses the south tile row, and
# leaves these port registers its farthest: -22.6 to +68.5 ps around the mean and 132.5 ps of
# clock slew at global route (groute-top-9). They get a branch of their own along the channel
# once the tree is built.
set pass_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match {u_pass_*} [$inst getName]] && [[$inst getMaster] getName] eq $scan_flop_cell} {
    set pin [$inst findITerm CLK]
    lappend pass_clock_pins $pin [[$pin getNet] getName]
    $pin disconnect
  }
}
puts "pass branch: [expr {[llength $pass_clock_pins] / 2}] pass-through registers taken off the tree"

# Clock gates split by location
# A gate's enable must arrive ahead of the gate's own clock, which leads its registers by the depth
# of the gate's subtree. The pass gate's 189 registers over 181 um of the hub and spine gave it a
# subtree over 300 ps deep, and its enable, ten levels of logic from the register block's flags,
# missed setup by 56 ps after CTS (shift-repair-1). A gate whose registers spread further than
# clock_gate_spread um (x plus y) is cloned, with its registers split in halves across their longer
# side until each part lies within that spread or holds fewer than twice clock_gate_part
# registers. Every clone shares the gate's clock, enable and test enable, and stands at the centre
# of its part.
set clock_gate_spread 60
set clock_gate_part 16
set clock_gate_enable_buffer BUFx4f_ASAP7_75t_R
proc sink_spread {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

proc split_sinks {pins limit part} {
  lassign [sink_spread $pins] dx dy
  if {$dx + $dy <= $limit || [llength $pins] < 2 * $part} {
    return [list $pins]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap pin $pins { list [lindex [pin_centre $pin] $axis] $pin }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $part] \
    [split_sinks [lrange $sorted $half end] $limit $part]
}

proc pins_centre {pins} {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    incr sx $x
    incr sy $y
  }
  list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
}

set clone_count 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set registers_only 1
  foreach pin $sinks {
    set sink [[$pin getInst] getMaster]
    if {![$sink isSequential] || [string match ICG* [$sink getName]]} { set registers_only 0 }
  }
  if {!$registers_only} continue
  set parts [split_sinks $sinks [ord::microns_to_dbu $clock_gate_spread] $clock_gate_part]
  if {[llength $parts] < 2} continue
  $gate setLocation {*}[pins_centre [lindex $parts 0]]
  set clones [list $gate]
  foreach part [lrange $parts 1 end] {
    set name "[$gate getName]_clone[incr clone_count]"
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach pin $part {
      $pin disconnect
      $pin connect $net
    }
    $clone setLocation {*}[pins_centre $part]
    $clone setPlacementStatus PLACED
    lappend clones $clone
  }
  # Each gate's enable through a buffer beside it, since timing repair may not rewire the pins of
  # a gate, which is dont_touch with the tree (ODB-0370 on the shared enable net in gate-clones-1)
  foreach clone $clones {
    set name "[$clone getName]_enable"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_enable_buffer] $name]
    set enable [$clone findITerm ENA]
    [$buffer findITerm A] connect [$enable getNet]
    $enable disconnect
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    $enable connect $net
    $buffer setLocation {*}[$clone getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts [format "clock gate %s: %d registers over %.0f um in %d parts of %s" [$gate getName] [llength $sinks] \
    [ord::dbu_to_microns [tcl::mathop::+ {*}[sink_spread $sinks]]] [llength $parts] [join [lmap part $parts { llength $part }] ,]]
}
puts "clock gates: $clone_count clones"
global_connect
detailed_placement -max_displacement {1000 400}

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
    if {$net eq "NULL"} {
      continue
    }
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
source flow/$level/pass_clock.tcl
build_pass_clock_branch clk $pass_clock_pins
global_connect
detailed_placement -max_displacement {1000 400}

# Clock gates beside their loads
# Legalizing the tree's buffers in the hub moves clock gates and their subtrees' root buffers
# apart: an ICGx1 then drove up to 43 um of wire, at 118 to 122 ps of slew at SS on the grid's
# read gate and the bank's grid gate (cts-top-14). A gate whose output reaches a load more than
# 15 um away after legalization gets a BUFx12f beside it that drives the net instead.
estimate_parasitics -placement
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  lassign [pin_centre $output] gx gy
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] x y
    if {abs($x - $gx) + abs($y - $gy) > [ord::microns_to_dbu 15]} { set far 1 }
  }
  if {!$far} continue
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
    -location [list [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy]] -buffer_name gate_drive
  incr gate_buffers
}
puts "clock gates: $gate_buffers gates drive their loads through a buffer beside them"
global_connect
detailed_placement -max_displacement {1000 400}
estimate_parasitics -placement
report_port_register_skew clk
repair_clock_nets -max_wire_length 50

# The repeaters on long clock nets
# repair_clock_nets puts in small buffers (BUFx3 to BUFx6f) that then drive up to 145 um where the
# tree crosses macros, at up to 111 ps of slew at SS (cts-top-14): they take the tree's own
# BUFx12f.
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match {wire*} [$inst getName]] && ![string match {max_length*} [$inst getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {[[$inst getMaster] getName] eq "BUFx12f_ASAP7_75t_L"} continue
  replace_cell [$inst getName] BUFx12f_ASAP7_75t_L
  incr repeaters
}
puts "clock repeaters: $repeaters resized to BUFx12f_ASAP7_75t_L"
global_connect
detailed_placement -max_displacement {1000 400}

# Tile clock pins
# The macro tree balances the tiles on its own estimate of their leaf wires, and the repeaters put
# on a long one afterwards bring that tile in early: tile 6 arrived at 581.5 ps at SS against
# 660.6 to 701.9 ps for the others, and the scan input into it missed setup by 155 ps at global
# route (groute-top-11). A tile more than a buffer's delay ahead of the tiles' median gets delay
# buffers in front of its clock pin.
proc tile_clock_arrivals {pins} {
  estimate_parasitics -placement
  lmap pin $pins { pass_clock_arrival $pin }
}
set tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "msm_tile"} {
    lappend tile_clock_pins [$inst findITerm clk]
  }
}
set tile_delays 0
set arrivals [tile_clock_arrivals $tile_clock_pins]
set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
foreach pin $tile_clock_pins arrival $arrivals {
  set count [expr {int(floor(($median - $arrival) / 22.0))}]
  lassign [pin_centre $pin] x y
  for {set i 0} {$i < $count} {incr i} {
    set feed [$pin getNet]
    $pin disconnect
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $pass_clock_buffer] tile_clock_[incr tile_delays]]
    set net [odb::dbNet_create $block [$delay getName]_net]
    $net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $pin connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
  puts [format "tile clock: %s at %.1f ps, median %.1f ps, %d delay buffers" [[$pin getInst] getName] $arrival $median \
    [expr {max($count, 0)}]]
}
global_connect
detailed_placement -max_displacement {1000 400}
foreach pin $tile_clock_pins arrival [tile_clock_arrivals $tile_clock_pins] {
  puts [format "tile clock: %s at %.1f ps after the delay buffers" [[$pin getInst] getName] $arrival]
}
estimate_parasitics -placement
report_port_register_skew clk
write_db $out/tree.odb
