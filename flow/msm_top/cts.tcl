# msm_top clock tree balancing and repair: tree.odb -> cts.odb

set level msm_top
set corners {SS FF}
set out build/$level
read_db $out/tree.odb
source flow/common/setup.tcl
source flow/$level/config.tcl
source flow/$level/chains.tcl
source flow/common/cts.tcl
source flow/$level/pass.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Port registers toward the mean
# The builder pads small branches past the mean, and leaves some port registers early. Padding is
# trimmed where every register below arrives late. A port register that arrives more than 25 ps
# before the mean then gets a buffer in front of its clock pin, one a round, since the port
# budgets count from the mean in both directions.
set ::clock_tree_built 1
read_functional_constraints constraints/$level.func.sdc 0
trim_clock_padding clk

# Subtrees toward the mean
# The builder hangs the clock gates on the tiles' tree and balances them coarsely, so whole
# gated subtrees and the far ends of the register tree arrive up to 165 ps before or 90 ps after
# the mean. A subtree whose registers all arrive late moves up past its parent buffer, or loses
# a delay buffer of an earlier round; one whose registers all arrive early gets delay buffers in
# front of it. Cells above a tile's clock pin keep their place, since the tiles are balanced
# against the registers already. A clock gate never moves up, since its enable would then have
# to arrive earlier. The new feed may lie up to 100 um away, two steps of the wire buffers
# that reach the west end of the pass channel.
set clock_balance_count 0
proc clock_input_pin {inst} {
  set pin [$inst findITerm A]
  if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
  return $pin
}

proc clock_parent {inst} {
  set input [clock_input_pin $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "NULL" }
  set net [$input getNet]
  if {[llength [$net getBTerms]]} { return "NULL" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  return [$driver getInst]
}

proc plain_clock_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]]}
}

# A clock gate (ICGx1) drives only its own root buffer: a cell moved up onto its output made it
# drive buffers 30 um apart, at up to 250 ps of slew (cts-top-7).
proc gate_driven {net} {
  set driver [$net getFirstOutput]
  expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}
}

proc balance_clock_tree {clock late_limit early_limit buffer_cell buffer_delay hoist_distance rounds} {
  set block [ord::get_db_block]
  set hoisted 0
  set removed 0
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name latencies means
    set corner [lindex [dict keys $means] 0]
    set mean [dict get $means $corner]
    # The SRAM clock pins are balanced with the registers, against the registers' mean.
    dict for {pin corners} [dict get [::clock_arrival::latencies msm_tile] $name] {
      if {[[[$pin instance] cell] name] eq "fakeram_256x64"} { dict set latencies $pin $corners }
    }

    # Earliest and latest register below each tree cell
    array unset parent
    array unset low
    array unset high
    array unset held
    array unset depth
    set offsets {}
    set direct {}
    dict for {pin corners} $latencies {
      set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
      lappend offsets $offset
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      dict lappend direct [$inst getName] [list $offset [sta::sta_to_db_pin $pin]]
      while {$inst ne "NULL"} {
        set key [$inst getName]
        if {[info exists low($key)]} {
          set low($key) [expr {min($low($key), $offset)}]
          set high($key) [expr {max($high($key), $offset)}]
        } else {
          set low($key) $offset
          set high($key) $offset
        }
        if {![info exists parent($key)]} { set parent($key) [clock_parent $inst] }
        set inst $parent($key)
      }
    }
    # Cells above a macro's clock pin stay as they are
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "msm_tile"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        set cell [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        while {$cell ne "NULL"} {
          set held([$cell getName]) 1
          set cell [clock_parent $cell]
        }
      }
    }
    set offsets [lsort -real $offsets]
    puts [format "clock tree, round %d: registers %+.1f to %+.1f ps around the mean %.1f ps" \
      $round [lindex $offsets 0] [lindex $offsets end] [sta::time_sta_ui $mean]]

    # Topmost cells whose registers are all late or all early
    set late {}
    set early {}
    foreach key [array names low] {
      if {[info exists held($key)]} continue
      set up $parent($key)
      set up_key [expr {$up eq "NULL" ? "" : [$up getName]}]
      if {$low($key) > $late_limit && !($up_key ne "" && [info exists low($up_key)] && $low($up_key) > $late_limit && ![info exists held($up_key)])} {
        lappend late $key
      }
      if {$high($key) < -$early_limit && !($up_key ne "" && [info exists high($up_key)] && $high($up_key) < -$early_limit && ![info exists held($up_key)])} {
        lappend early $key
      }
    }

    set changes 0
    set used {}
    set selected {}
    foreach key [concat $late $early] { dict set selected $key 1 }
    foreach key $late {
      set inst [$block findInst $key]
      if {$inst eq "NULL"} continue
      set input [clock_input_pin $inst]
      if {[string match clock_balance_delay* $key]} {
        set in_net [$input getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
          if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $in_net }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
        incr changes
        continue
      }
      if {![plain_clock_buffer $inst]} continue
      set up $parent($key)
      if {$up eq "NULL" || ![plain_clock_buffer $up]} continue
      set up_input [clock_input_pin $up]
      set grand_net [$up_input getNet]
      if {$grand_net eq "NULL" || [dict exists $used [$grand_net getName]]} continue
      set grand_driver [$grand_net getFirstOutput]
      if {[gate_driven $grand_net]} continue
      if {$grand_driver ne "NULL"} {
        lassign [[$grand_driver getInst] getLocation] gx gy
      } else {
        lassign [[lindex [$grand_net getBTerms] 0] getFirstPinLocation] found gx gy
      }
      lassign [$inst getLocation] x y
      if {abs($gx - $x) + abs($gy - $y) > [ord::microns_to_dbu $hoist_distance]} continue
      dict set used [$grand_net getName] 1
      $input disconnect
      $input connect $grand_net
      incr hoisted
      incr changes
    }
    foreach key $early {
      set inst [$block findInst $key]
      if {$inst eq "NULL"} continue
      set count [expr {max(1, int(-$high($key) / $buffer_delay))}]
      lassign [$inst getLocation] x y
      set pin [clock_input_pin $inst]
      for {set i 0} {$i < $count} {incr i} {
        set name clock_balance_delay_[incr ::clock_balance_count]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set feed [$pin getNet]
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr added
      }
      incr changes
    }

    # Registers on one net that arrive all late or all early, where their subtree is mixed
    set groups 0
    dict for {key items} $direct {
      set inst [$block findInst $key]
      if {$inst eq "NULL"} continue
      set skip 0
      for {set cell $inst} {$cell ne "NULL"} {set cell $parent([$cell getName])} {
        if {[dict exists $selected [$cell getName]] || [info exists held([$cell getName])]} { set skip 1; break }
        if {![info exists parent([$cell getName])]} break
      }
      if {$skip} continue
      set values [lmap item $items { lindex $item 0 }]
      set pins [lmap item $items { lindex $item 1 }]
      set low_direct [tcl::mathfunc::min {*}$values]
      set high_direct [tcl::mathfunc::max {*}$values]
      # An SRAM's clock pin stays on the BUFx12f of its own: moved up onto that buffer's feed, two
      # SRAMs of the hub hung on a 150 um tree net behind a BUFx6f, at up to 129 ps of slew at SS,
      # and left their own buffers driving nothing (cts-top-14).
      set macro_pins 0
      foreach pin $pins {
        if {[[[$pin getInst] getMaster] isBlock]} { incr macro_pins }
      }
      if {$low_direct > $late_limit && [plain_clock_buffer $inst] && !$macro_pins} {
        set feed [[clock_input_pin $inst] getNet]
        if {$feed eq "NULL" || [dict exists $used [$feed getName]] || [gate_driven $feed]} continue
        dict set used [$feed getName] 1
        foreach pin $pins { $pin disconnect; $pin connect $feed }
        incr hoisted
        incr changes
        incr groups
      } elseif {$high_direct < -$early_limit} {
        set count [expr {max(1, int(-$high_direct / $buffer_delay))}]
        set x 0
        set y 0
        foreach pin $pins {
          lassign [$pin getAvgXY] found pin_x pin_y
          incr x $pin_x
          incr y $pin_y
        }
        set x [expr {$x / [llength $pins]}]
        set y [expr {$y / [llength $pins]}]
        for {set i 0} {$i < $count} {incr i} {
          set name clock_balance_delay_[incr ::clock_balance_count]
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
          set net [odb::dbNet_create $block ${name}_net]
          $net setSigType CLOCK
          set feed [[lindex $pins 0] getNet]
          [$buffer findITerm A] connect $feed
          [$buffer findITerm Y] connect $net
          foreach pin $pins { $pin disconnect; $pin connect $net }
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
          incr added
        }
        incr changes
        incr groups
      }
    }
    puts "clock tree, round $round: [llength $late] late and [llength $early] early subtrees, $groups register groups, $changes changed"
    if {!$changes} break
    global_connect
    detailed_placement -max_displacement {1000 400}
  }
  puts "clock tree: $hoisted cells moved up a buffer, $removed delay buffers taken out, $added delay buffers added"
}
balance_clock_tree clk 15 20 BUFx4_ASAP7_75t_L 35 100 6

# Early port registers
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

# Scan chains by clock, now that the tree is built (chains.tcl)
order_chains_by_clock $scan_chains $axi_scan_chains
global_connect

# Tree before repair
estimate_parasitics -placement
report_clock_skew
report_port_register_skew clk
report_port_register_skew axi_clk
report_clock_slew clk 60
report_clock_slew axi_clk 60
report_worst_slack -max
report_tns

# SRAM clock pins against the mean of the registers
proc report_sram_clock_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set all [::clock_arrival::latencies msm_tile]
  foreach corner [dict keys $means] {
    set offsets {}
    dict for {pin corners} [dict get $all $name] {
      if {[[[$pin instance] cell] name] ne "fakeram_256x64"} continue
      lappend offsets [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $means $corner]}]]
    }
    set offsets [lsort -real $offsets]
    puts [format "SRAM clock pins at %s: %d pins %+.1f to %+.1f ps around the registers' mean" \
      $corner [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
  }
}
report_sram_clock_offsets clk
write_db $out/cts_balanced.odb

# Setup and hold repair with the scan enable held, hold at both corners, then the shift mode
# Held low, the scan enable still leaves every SI pin's hold check in place, so the shift paths
# are repaired too. The scan enable's own paths to the SE pins are repaired in the shift mode,
# the one sign-off mode that times them (4 ns port budget at 10 ns); in the functional SDC with
# the enable free and a 0 ps budget, they had ended the repair of cts-top-6 at -58 ps. The hold margin covers flat timing, which reads hold inside
# a block a few ps worse than its view. The clock cells are connected to the supplies before
# they are held, since global_connect skips a dont_touch cell, and the parasitics are estimated
# again after global_connect (EST-0104 in cts-top-7). Hold repair may add buffers up to 40% of the
# cells: at FF the balanced tree leaves 2,744 scan paths between registers, 752 functional ones,
# 361 SRAM inputs and about 650 input ports short of hold, and the default 20% (12,887 buffers)
# stopped the repair in cts-top-8.
global_connect
hold_clock_tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 40
repair_shift_mode constraints/$level.func.sdc 10
set_dont_use [get_lib_cells $hold_cells]
spread_pass_inputs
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
