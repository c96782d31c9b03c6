# Top scan chains: the clk flops and the tiles' chains threaded by location,
# and the axi_clk flops in a chain of their own, so that no chain changes clock

# The clock port that reaches a pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# South edge pin tracks
# Pins stand on the M5 tracks (0.048 um pitch from 0.012 um) and keep two tracks apart, as the
# floorplan spaces them. The tracks that other south pins hold are taken.
proc south_track_x {track} {
  expr {$track * 0.048 + 0.012}
}

proc south_pin_tracks {} {
  set block [ord::get_db_block]
  set taken {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] == 0} {
          lappend taken [expr {round(([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - 0.012) / 0.048)}]
        }
      }
    }
  }
  return $taken
}

proc free_south_track {x_dbu taken} {
  set track [expr {round(([ord::dbu_to_microns $x_dbu] - 0.012) / 0.048)}]
  for {set step 0} {1} {incr step} {
    foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < 2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
}

# Chain element: {in_iterm x y out_iterm}
proc is_tile_element {element} {
  expr {[[[[lindex $element 0] getInst] getMaster] getName] eq "msm_tile"}
}

# Top flops at both ends of a chain
# A chain that starts on a tile's pin gives the port's 400 ps functional budget to the wire across
# the die and the tile's own input path (scan_in[14] into tile 11 was the worst setup endpoint at
# groute-top-13, -55.3 ps). Where an end is a tile pin, the top flop nearest that end's port moves
# there, so the port meets a flop by the south edge and the tile is reached from a register.
proc flops_at_ends {ordered} {
  foreach end {0 end} {
    if {![is_tile_element [lindex $ordered $end]]} {
      continue
    }
    set port_x [lindex $ordered $end 1]
    set best -1
    set best_distance 0
    set index 0
    foreach element $ordered {
      if {![is_tile_element $element]} {
        set distance [expr {abs([lindex $element 1] - $port_x) + [lindex $element 2]}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      error "a chain holds only tile chains"
    }
    set flop [lindex $ordered $best]
    set ordered [lreplace $ordered $best $best]
    if {$end eq "0"} {
      set ordered [linsert $ordered 0 $flop]
    } else {
      lappend ordered $flop
    }
  }
  return $ordered
}

proc stitch_top_chains {chains axi_chains {column_width 6.0}} {
  global scan_flop_cell edge_pin_layer
  set block [ord::get_db_block]
  set column_dbu [expr {int($column_width * [$block getDbUnitsPerMicron])}]

  set core_elements {}
  set axi_elements {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $scan_flop_cell} {
      set element [list [$inst findITerm SI] {*}[pin_centre [$inst findITerm CLK]] [$inst findITerm QN]]
      switch [clock_source [$inst findITerm CLK]] {
        clk { lappend core_elements [linsert $element 0 1] }
        axi_clk { lappend axi_elements $element }
        default { error "scan flop [$inst getName] has no clock port behind it" }
      }
    } elseif {$master eq "msm_tile"} {
      for {set j 0} {$j < 4} {incr j} {
        set scan_in [$inst findITerm "scan_in\[$j\]"]
        lappend core_elements [list 0 $scan_in {*}[pin_centre $scan_in] [$inst findITerm "scan_out\[$j\]"]]
      }
    }
  }

  # clk chains: equal stripes west to east, tile chains spread among them
  set core_chains [expr {$chains - $axi_chains}]
  set core_elements [lsort -integer -index 2 $core_elements]
  set flops [lsearch -all -inline -index 0 $core_elements 1]
  set tiles [lsearch -all -inline -index 0 $core_elements 0]
  set groups {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lrange $flops [expr {$chain * [llength $flops] / $core_chains}] \
      [expr {($chain + 1) * [llength $flops] / $core_chains - 1}]]
    lappend members {*}[lrange $tiles [expr {$chain * [llength $tiles] / $core_chains}] \
      [expr {($chain + 1) * [llength $tiles] / $core_chains - 1}]]
    lappend groups [lmap member $members { lrange $member 1 end }]
  }
  for {set chain 0} {$chain < $axi_chains} {incr chain} {
    lappend groups [lrange [lsort -integer -index 1 $axi_elements] \
      [expr {$chain * [llength $axi_elements] / $axi_chains}] \
      [expr {($chain + 1) * [llength $axi_elements] / $axi_chains - 1}]]
  }

  set dropped {}
  set taken [south_pin_tracks]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered {}
    foreach element [order_chain [lmap e [lindex $groups $chain] { list $e [lindex $e 1] [lindex $e 2] }] $column_dbu] {
      lappend ordered [lindex $element 0]
    }
    if {$chain < $core_chains} {
      set ordered [flops_at_ends $ordered]
    }

    # The chain's ports go on the south edge below its two ends, which lie at the foot of its
    # stripe. Left at the hub, the ends of the outer stripes were 300 um from their ports, too
    # far for the functional mode's port budget.
    foreach {port element} [list "scan_in\[$chain\]" [lindex $ordered 0] "scan_out\[$chain\]" [lindex $ordered end]] {
      set track [free_south_track [lindex $element 1] $taken]
      lappend taken $track
      place_pin -pin_name $port -layer $edge_pin_layer -location "[south_track_x $track] 0" \
        -pin_size {0.024 0.2} -force_to_die_boundary
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach element $ordered {
      lassign $element input x y output
      set old [$input getNet]
      if {$old ne "NULL"} {
        $input disconnect
        lappend dropped $old
      }
      $input connect $previous
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[[$output getInst] getName]_[[$output getMTerm] getName]_scan"]
        $output connect $previous
      }
    }

    # scan_out was tied low in the RTL
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    lappend dropped $tied
    $scan_out connect $previous
    puts "Scan chain $chain: [llength $ordered] elements"
  }

  # tie cells and nets left without a load
  foreach net [lsort -unique $dropped] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
}

# Chains ordered by clock after the tree
# Stitched by location before the tree, neighbours on a chain often hang on different gated
# subtrees up to 80 ps apart, and at FF 2,744 scan paths between flops fell short of hold
# (cts-top-8). After the tree, each clk chain keeps its members and its two ends, and its flops
# are grouped by the net on their clock pins, the groups in the order in which the chain first
# reached them, the flops of a group in their order on the chain. Only the first flop of a group
# then follows a flop on another net. On the balanced tree of cts-top-8 this left 458 such paths
# short of hold at FF, for 18 mm more scan wire (42 to 60 mm). Buffers that served only the old
# scan links are removed.
proc scan_load {net} {
  global scan_flop_cell
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master eq $scan_flop_cell && $pin eq "SI"} { return [list flop $iterm] }
    if {$master eq "msm_tile" && [string match scan_in* $pin]} { return [list tile $iterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [scan_load [[$inst findITerm Y] getNet]]]} {
      return [list buffer $iterm]
    }
  }
  return {}
}

proc scan_output {kind iterm} {
  set inst [$iterm getInst]
  switch $kind {
    flop { return [$inst findITerm QN] }
    tile {
      regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> j
      return [$inst findITerm "scan_out\[$j\]"]
    }
    default { return [$inst findITerm Y] }
  }
}

proc order_chains_by_clock {chains axi_chains} {
  set block [ord::get_db_block]
  set moved 0
  set buffers {}
  for {set chain 0} {$chain < $chains - $axi_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
      set next [scan_load $net]
      if {![llength $next]} break
      lassign $next kind iterm
      if {$kind eq "buffer"} {
        lappend buffers [$iterm getInst]
      } else {
        lappend elements $next
      }
      set net [[scan_output $kind $iterm] getNet]
    }
    if {[llength $elements] < 3} {
      error "chain $chain: only [llength $elements] elements found from scan_in\[$chain\]"
    }
    set groups {}
    foreach element [lrange $elements 1 end-1] {
      lassign $element kind iterm
      if {$kind eq "flop"} {
        set key [[[[$iterm getInst] findITerm CLK] getNet] getName]
      } else {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      dict lappend groups $key $element
    }
    set ordered [list [lindex $elements 0]]
    dict for {key members} $groups { lappend ordered {*}$members }
    lappend ordered [lindex $elements end]
    # The first element keeps its link from scan_in, the last its link to scan_out.
    lassign [lindex $ordered 0] kind iterm
    set previous [[scan_output $kind $iterm] getNet]
    foreach element [lrange $ordered 1 end] {
      lassign $element kind iterm
      if {[$iterm getNet] ne $previous} {
        $iterm disconnect
        $iterm connect $previous
        incr moved
      }
      set previous [[scan_output $kind $iterm] getNet]
    }
    puts "scan chain $chain: [llength $elements] elements in [dict size $groups] clock groups"
  }
  # buffers of the old links that now drive nothing, and the nets they leave
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
        incr loads [llength [$output getBTerms]]
      }
      if {$loads == 0} {
        set buffers [lsearch -all -inline -not -exact $buffers $inst]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set again 1
        break
      }
    }
  }
  puts "scan chains by clock: $moved scan inputs moved, $removed buffers removed"
}
