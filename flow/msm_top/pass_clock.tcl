# The pass-through registers' clock branch (sourced by tree.tcl once the tree is built)
#
# The three windows of pass-through registers lie in the channel along the die's south edge. Each
# window gets leaf buffers of at most 24 registers and a root buffer at its centre; the roots hang
# on buffer chains along the channel (a buffer every 40 um) from a splitter over the window nearest
# the clk pin, and the splitter on a trunk from the clk port's delay chain. Windows that arrive
# early get delay buffers at their roots, and the trunk's tap moves along the delay chain, or gets
# delay buffers, until the registers arrive at the mean of all registers. cts.tcl then balances
# the branch with the rest of the tree.

set pass_clock_buffer BUFx24_ASAP7_75t_L
set pass_clock_leaf BUFx8_ASAP7_75t_L
set pass_clock_hop 40.0
set pass_clock_leaf_size 24
set pass_clock_count 0

# A clock buffer at (x, y) in um, fed by in_net; returns the buffer.
proc pass_clock_buffer {master x y in_net} {
  set block [ord::get_db_block]
  set name pass_clock_[incr ::pass_clock_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pass_clock_output {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# Buffers every hop um on the L-shaped path from (x0, y0) to (x1, y1), vertical first; returns the
# net at the end.
proc pass_clock_chain {x0 y0 x1 y1 in_net} {
  global pass_clock_buffer pass_clock_hop
  set vertical [expr {abs($y1 - $y0)}]
  set length [expr {$vertical + abs($x1 - $x0)}]
  set net $in_net
  for {set d $pass_clock_hop} {$d < $length - 0.5 * $pass_clock_hop} {set d [expr {$d + $pass_clock_hop}]} {
    if {$d <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $d : -$d)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($d - $vertical)}]
      set y $y1
    }
    set net [pass_clock_output [pass_clock_buffer $pass_clock_buffer $x $y $net]]
  }
  return $net
}

# Delay buffers in front of a buffer's input, at its place
proc pass_clock_delay {buffer count} {
  global pass_clock_buffer
  lassign [$buffer getLocation] x y
  set pin [$buffer findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    set feed [$pin getNet]
    $pin disconnect
    set delay [pass_clock_buffer $pass_clock_buffer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $feed]
    $pin connect [pass_clock_output $delay]
  }
}

# Mean latency in ps of the registers at a corner, and of each group of register clock pins
proc pass_clock_means {clock groups} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure $clock] name latencies means
  set corner [lindex [dict keys $means] 0]
  set by_name {}
  dict for {pin corners} $latencies {
    dict set by_name [sta::sta_to_db_pin $pin] [dict get $corners $corner]
  }
  set group_means {}
  dict for {group pins} $groups {
    set total 0.0
    foreach pin $pins {
      if {![dict exists $by_name $pin]} {
        error "pass branch: no clock arrival at [[$pin getInst] getName]/CLK"
      }
      set total [expr {$total + [dict get $by_name $pin]}]
    }
    dict set group_means $group [sta::time_sta_ui [expr {$total / [llength $pins]}]]
  }
  return [list [sta::time_sta_ui [dict get $means $corner]] $group_means]
}

proc pass_clock_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# The nets of the clock port's delay chain, in order from the port: the port's net and the
# output of each buffer that is its net's only load, down to the first branching net.
proc pass_clock_trunk_nets {clock} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock] getNet]
  set nets {}
  while 1 {
    lappend nets $net
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    # The port's net also feeds the tiles' tree: follow the load that leads to the delay chain.
    set next ""
    foreach load $loads {
      if {[string match delaybuf_* [[$load getInst] getName]] || [string match clkbuf_regs_* [[$load getInst] getName]]} {
        set next $load
      }
    }
    if {$next eq "" || ![string match BUF* [[[$next getInst] getMaster] getName]]} break
    set net [[[$next getInst] findITerm Y] getNet]
  }
  return $nets
}

proc build_pass_clock_branch {clock pin_pairs} {
  global pass_clock_buffer pass_clock_leaf pass_clock_leaf_size level
  set block [ord::get_db_block]
  set pins {}
  foreach {pin net_name} $pin_pairs { lappend pins $pin }
  set windows {}
  foreach pin $pins {
    if {![regexp {^(u_pass_\w+)\.} [[$pin getInst] getName] -> window]} {
      error "pass branch: [[$pin getInst] getName] lies in no pass window"
    }
    dict lappend windows $window $pin
  }
  set port [$block findBTerm $clock]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
  set port_net [$port getNet]

  # Window centres, the channel's middle line and the hub window
  set centres {}
  set channel_y 0.0
  set hub ""
  dict for {window window_pins} $windows {
    set xs {}
    set ys {}
    foreach pin $window_pins {
      lassign [pin_centre $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set cx [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    set cy [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    dict set centres $window [list $cx $cy]
    set channel_y [expr {$channel_y + $cy / [dict size $windows]}]
    if {$hub eq "" || abs($cx - $port_x) < abs([lindex [dict get $centres $hub] 0] - $port_x)} {
      set hub $window
    }
  }
  lassign [dict get $centres $hub] hub_x

  # Splitter over the hub window, first fed from the clock port
  set splitter [pass_clock_buffer $pass_clock_buffer $hub_x $channel_y $port_net]
  set roots {}
  dict for {window window_pins} $windows {
    lassign [dict get $centres $window] cx cy
    set feed [pass_clock_chain $hub_x $channel_y $cx $channel_y [pass_clock_output $splitter]]
    set root [pass_clock_buffer $pass_clock_buffer $cx $cy $feed]
    dict set roots $window $root
    set sorted [lsort -command {apply {{a b} {
      expr {[lindex [pin_centre $a] 0] - [lindex [pin_centre $b] 0]}
    }}} $window_pins]
    set leaves 0
    for {set i 0} {$i < [llength $sorted]} {incr i $pass_clock_leaf_size} {
      set group [lrange $sorted $i [expr {$i + $pass_clock_leaf_size - 1}]]
      set sx 0.0
      set sy 0.0
      foreach pin $group {
        lassign [pin_centre $pin] px py
        set sx [expr {$sx + $px}]
        set sy [expr {$sy + $py}]
      }
      set leaf [pass_clock_buffer $pass_clock_leaf [ord::dbu_to_microns [expr {round($sx / [llength $group])}]] \
        [ord::dbu_to_microns [expr {round($sy / [llength $group])}]] [pass_clock_output $root]]
      foreach pin $group { $pin connect [pass_clock_output $leaf] }
      incr leaves
    }
    puts [format "pass branch: %s, %d registers on %d leaves, root at %.1f %.1f um" \
      $window [llength $window_pins] $leaves $cx $cy]
  }

  set ::clock_tree_built 1
  read_functional_constraints constraints/$level.func.sdc 0

  # Windows against each other: delay buffers at the roots of the early ones
  for {set round 0} {$round < 3} {incr round} {
    lassign [pass_clock_means $clock $windows] mean window_means
    set latest [tcl::mathfunc::max {*}[dict values $window_means]]
    set changed 0
    dict for {window arrival} $window_means {
      puts [format "pass branch, window round %d: %s at %.1f ps, %+.1f ps from the mean %.1f ps" \
        $round $window $arrival [expr {$arrival - $mean}] $mean]
      set count [expr {int(round(($latest - $arrival) / 22.0))}]
      if {$count > 0} {
        pass_clock_delay [dict get $roots $window] $count
        incr changed
      }
    }
    if {!$changed} break
  }

  # The splitter's tap on the delay chain
  # The splitter needs an arrival of the mean less the branch's own latency. It moves to the
  # latest chain net that arrives no later than that, on a trunk of buffers from that net's
  # driver down to the channel; the rest is made up by delay buffers at the splitter.
  set chain [pass_clock_trunk_nets $clock]
  set all_pins [list all $pins]
  lassign [pass_clock_means $clock $all_pins] mean branch_means
  set branch [expr {[dict get $branch_means all] - [pass_clock_arrival [$splitter findITerm A]]}]
  set need [expr {$mean - $branch}]
  set tap [lindex $chain 0]
  foreach net $chain {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[pass_clock_arrival $driver] <= $need} { set tap $net }
  }
  set splitter_pin [$splitter findITerm A]
  $splitter_pin disconnect
  set driver [$tap getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] tx ty
    set feed [pass_clock_chain [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] $hub_x $channel_y $tap]
  } else {
    set feed $tap
  }
  $splitter_pin connect $feed
  puts [format "pass branch: %.1f ps of latency below the splitter, the splitter needs %.1f ps: tap on %s" \
    $branch $need [$tap getName]]
  for {set round 0} {$round < 4} {incr round} {
    lassign [pass_clock_means $clock $all_pins] mean branch_means
    set gap [expr {$mean - [dict get $branch_means all]}]
    puts [format "pass branch, tap round %d: registers %+.1f ps from the mean %.1f ps" $round [expr {-$gap}] $mean]
    # The count rounds down: the branch's buffers gain on the tree from SS to FF, and two buffers
    # for a gap of 33.5 ps left the registers +11.4 ps late at SS but +32.3 ps at FF after routing
    # (eco-top-3), over the 30 ps that port registers may stand from the mean.
    set count [expr {int(floor($gap / 22.0))}]
    if {$count <= 0} break
    pass_clock_delay $splitter $count
  }
  lassign [pass_clock_means $clock $windows] mean window_means
  dict for {window arrival} $window_means {
    puts [format "pass branch: %s at %+.1f ps from the mean %.1f ps" $window [expr {$arrival - $mean}] $mean]
  }
  puts "pass branch: $::pass_clock_count buffers"
}
