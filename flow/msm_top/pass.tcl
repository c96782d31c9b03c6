# Pass-through bus: the cells of each east_in bit and their rows

# Cells from east_in[bit] down its single-load nets, up to and including the first scan flop,
# or through the flops of all three stages
proc east_in_chain {block bit {through_flops 0} {limit 32}} {
  global scan_flop_cell
  set cells {}
  set net [[$block findBTerm "east_in\[$bit\]"] getNet]
  while {$net ne "NULL" && [llength $cells] < $limit} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    lappend cells $next
    if {!$through_flops && [[$next getMaster] getName] eq $scan_flop_cell} {
      break
    }
    set net "NULL"
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $cells
}

# Spread each bit's port and hold buffers evenly along its own row, between the west pins and
# its flop in the west array. Hold repair and legalization otherwise pile them against the pins,
# where the bits' wires then cross (groute-top-6: 44 of 46 congested gcells there). Legalization
# follows.
proc spread_pass_inputs {} {
  global scan_flop_cell
  set block [ord::get_db_block]
  set width [llength [get_ports east_in*]]
  set left [ord::microns_to_dbu 1.0]
  set site_width [ord::microns_to_dbu 0.054]
  foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
  }
  set moved 0
  for {set bit 0} {$bit < $width} {incr bit} {
    set cells [east_in_chain $block $bit]
    set flop [lindex $cells end]
    if {[[$flop getMaster] getName] ne $scan_flop_cell} {
      utl::warn FLW 20 "east_in\[$bit\] reaches no scan flop"
      continue
    }
    set chain [lrange $cells 0 end-1]
    if {[llength $chain] == 0} {
      continue
    }
    lassign [$flop getLocation] flop_x row_y
    set step [expr {($flop_x - $left) / double([llength $chain] + 1)}]
    set lane [expr {($bit % 4) * 2 * $site_width}]
    set position 1
    foreach inst $chain {
      set x [expr {$left + round($position * $step) + $lane}]
      set x [expr {$x - $x % $site_width}]
      $inst setLocation $x $row_y
      $inst setOrient $row_orient($row_y)
      $inst setPlacementStatus PLACED
      incr position
      incr moved
    }
  }
  puts "pass-through inputs: $moved buffers spread along their rows"
}
