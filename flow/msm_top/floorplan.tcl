# msm_top floorplan: synth.v -> floorplan.odb

set level msm_top
set corners {SS}
set out build/$level
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/$level/config.tcl
source flow/$level/pass.tcl

read_verilog $out/synth.v
link_design $level
swap_scan_flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc um {value} {
  expr {round($value * $::dbu)}
}

# instance names as written in the netlist, without the escapes
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# macros by master and instance name
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "msm_tile" && [regexp {^g_tile\[(\d+)\]} [plain_name $inst] -> k]} {
    dict set tiles $k $inst
  }
  if {$master eq "fakeram_256x64" && [regexp {^g_(atom|grid)\[(\d+)\]} [plain_name $inst] -> kind k]} {
    dict set srams $kind$k $inst
  }
}
if {[dict size $tiles] != 12 || [dict size $srams] != 12} {
  utl::error FLW 1 "expected 12 tiles and 12 SRAMs, found [dict size $tiles] and [dict size $srams]"
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set sram_master [[dict get $srams atom0] getMaster]
set sram_w [expr {[$sram_master getWidth] / double($dbu)}]
set sram_h [expr {[$sram_master getHeight] / double($dbu)}]
if {abs($tile_h / $row_pair - round($tile_h / $row_pair)) > 1e-6} {
  utl::error FLW 2 "tile height $tile_h um is not a whole number of row pairs"
}

# columns west to east: three tiles, the hub, three tiles
set column_pitch [snap_up [expr {$tile_w + $plain_channel}] $x_grid]
lassign $sram_channels channel_ab channel_bc
set hub_w [expr {3 * $sram_w + $channel_ab + $channel_bc}]
# The tiles' pins lie on M5 tracks of the tile, so each tile stands a whole number of M5
# pitches from the top's tracks. The west tiles stood half a pitch off, and the detailed
# router found no access point to some of their pins (DRT-0073).
set x0 [snap_up $core_margin $x_grid]
set hub_x [snap_up [expr {$x0 + 3 * $column_pitch}] $x_grid]
set east_x [snap_up [expr {$hub_x + $hub_w + $plain_channel}] $x_grid]
for {set c 0} {$c < 6} {incr c} {
  if {$c < 3} {
    set column_x($c) [expr {$x0 + $c * $column_pitch}]
  } else {
    set column_x($c) [expr {$east_x + ($c - 3) * $column_pitch}]
  }
}
lassign $die_size die_w die_h
set columns_w [snap_up [expr {$column_x(5) + $tile_w + $core_margin}] $x_grid]
if {abs($columns_w - $die_w) > 1e-6} {
  utl::error FLW 12 [format "columns need a die %.3f um wide, the declared outline is %.3f um" $columns_w $die_w]
}

# rows south to north: pass channel, south tiles, spine, north tiles
set y0 $core_margin
set south_y [expr {$y0 + $pass_channel_height}]
set spine_y [expr {$south_y + $tile_h}]
set spine_height [expr {$die_h - 2 * $core_margin - $pass_channel_height - 2 * $tile_h}]
set north_y [expr {$spine_y + $spine_height}]
if {$spine_height < $min_spine_height - 1e-6
    || abs($spine_height / $row_pair - round($spine_height / $row_pair)) > 1e-6} {
  utl::error FLW 13 [format "spine %.3f um: under %.2f um or not whole row pairs" $spine_height $min_spine_height]
}

# starting utilization of the declared outline: the cells of both levels and the SRAMs
source scripts/measure.tcl
set tile_cells [lindex [block_areas [read_other_block build/msm_tile/place.odb]] 0]
lassign [block_areas $block] used macro_areas
dict for {master areas} $macro_areas {
  foreach area $areas {
    set used [expr {$used + ($master eq "msm_tile" ? $tile_cells : $area)}]
  }
}
set core_w [expr {$die_w - 2 * $core_margin}]
set utilization [expr {100.0 * $used / $core_w / ($die_h - 2 * $core_margin)}]
puts [format "cells and SRAMs %.1f um2, spine %.2f um, starting utilization %.2f%%" $used $spine_height $utilization]
if {abs($utilization - 100.0 * $core_utilization) > $utilization_tolerance} {
  utl::error FLW 14 [format "starting utilization %.2f%% is outside %.0f +- %.0f%%" \
    $utilization [expr {100.0 * $core_utilization}] $utilization_tolerance]
}

initialize_floorplan -die_area "0 0 $die_w $die_h" \
  -core_area "$core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]" \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, aspect %.3f, tile %.3f x %.3f, hub %.3f wide" \
  $die_w $die_h [expr {$die_w / $die_h}] $tile_w $tile_h $hub_w]

# tiles: column c holds tile c (north, R0) and tile c+6 (south, MX)
dict for {k inst} $tiles {
  set c [expr {$k % 6}]
  if {$k < 6} {
    $inst setOrient R0
    $inst setLocation [um $column_x($c)] [um $north_y]
  } else {
    $inst setOrient MX
    $inst setLocation [um $column_x($c)] [um $south_y]
  }
  $inst setPlacementStatus FIRM
}

# tile pins on the top's M5 tracks
set m5_tracks [dict create]
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  dict set m5_tracks $x 1
}
set off_track 0
dict for {k inst} $tiles {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {![dict exists $m5_tracks [expr {[lindex [$inst getLocation] 0] + $centre}]]} {
          incr off_track
        }
      }
    }
  }
}
if {$off_track > 0} {
  utl::error FLW 5 "$off_track tile pins lie off the top's M5 tracks"
}

# hub: three SRAM columns, A (MY) facing B (R0) across the wider channel,
# C (R0) facing the back of B, the atom banks nearest the spine
set sram_x(A) $hub_x
set sram_x(B) [expr {$hub_x + $sram_w + $channel_ab}]
set sram_x(C) [expr {$hub_x + 2 * $sram_w + $channel_ab + $channel_bc}]
set sram_orient(A) MY
set sram_orient(B) R0
set sram_orient(C) R0
set near_north [expr {$north_y}]
set far_north [expr {$north_y + $sram_h + $sram_gap}]
set near_south [expr {$spine_y - $sram_h}]
set far_south [expr {$spine_y - 2 * $sram_h - $sram_gap}]
set hub_slots {
  atom0 A near_north  atom1 B near_north  grid0 C near_north
  grid1 A far_north   grid2 B far_north   grid3 C far_north
  atom2 A near_south  atom3 B near_south  grid4 C near_south
  grid5 A far_south   grid6 B far_south   grid7 C far_south
}
foreach {bank column row} $hub_slots {
  set inst [dict get $srams $bank]
  $inst setOrient $sram_orient($column)
  $inst setLocation [um [snap_up $sram_x($column) 0.054]] [um [snap_up [set $row] 0.048]]
  $inst setPlacementStatus FIRM
}

# rows: cut around the macros, with taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pass channel: windows for the three stages at the west end, under the hub
# and at the east end; the west window stands pass_hold_zone from the west
# pins, where the hold buffers of east_in go
# The channel has no blockage: a soft one kept the hub's southern logic from
# spreading, and global placement diverged at 20% overflow.
set channel_top [expr {$south_y - $macro_halo}]
set hub_mid [expr {$hub_x + $hub_w / 2}]
set window_left(u_pass_west) [expr {$x0 + $macro_halo + $pass_hold_zone}]
set window_left(u_pass_hub) [expr {$hub_mid - $pass_window / 2}]
set window_left(u_pass_east) [expr {$die_w - $core_margin - $macro_halo - $pass_window}]

# channel mouths: keep the spine clear where the SRAM channels open into it
foreach {left width} [list [expr {$sram_x(A) + $sram_w}] $channel_ab [expr {$sram_x(B) + $sram_w}] $channel_bc] {
  foreach {bottom top} [list [expr {$north_y - $mouth_depth}] $north_y $spine_y [expr {$spine_y + $mouth_depth}]] {
    set blockage [odb::dbBlockage_create $block [um $left] [um $bottom] [um [expr {$left + $width}]] [um $top]]
    $blockage setSoft
  }
}

source flow/$level/pdn.tcl

# SRAM pin edges clear of the M7 straps
# Where an M7 strap stands beside an SRAM's pin edge, its via stack to M4 ends an M4 stripe at the
# edge, and the wires that enter the pins there break M4 end-of-line spacing: with 0.104 um between
# the third column's pins and a strap, droute-top-2 ended on 8 such violations. The channels are
# sized so that every pin edge stands clear of the straps by sram_pin_clearance.
set m7_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
set crowded {}
dict for {bank inst} $srams {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  foreach strap $m7_straps {
    lassign $strap x1 x2 y1 y2
    if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} {
      continue
    }
    set gap [expr {$x2 < $edge ? $edge - $x2 : ($x1 > $edge ? $x1 - $edge : 0)}]
    if {$gap < [um $sram_pin_clearance]} {
      lappend crowded [format "%s pin edge at %.3f um, M7 strap %.3f to %.3f um" $bank \
        [expr {$edge / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
    }
  }
}
if {[llength $crowded]} {
  utl::error FLW 6 "SRAM pin edges within $sram_pin_clearance um of an M7 strap: [join [lsort -unique $crowded] {; }]"
}

# pins: streams north and control south, both centred on the hub
set centre [expr {$die_w / 2}]
set north_pins [concat [get_ports fill_*] [get_ports res_*]]
set south_pins [concat [get_ports s_axi_*] [get_ports scan_*] [get_ports rst_n]]
set south_pins [concat [lrange $south_pins 0 [expr {[llength $south_pins] / 2 - 1}]] \
  [get_ports clk] [get_ports axi_clk] [lrange $south_pins [expr {[llength $south_pins] / 2}] end]]
foreach {pins y} [list $north_pins $die_h $south_pins 0] {
  set x [expr {$centre - ([llength $pins] - 1) * $edge_pin_pitch / 2}]
  foreach port $pins {
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name [get_full_name $port] -layer $edge_pin_layer -location "$x $y" \
      -pin_size {0.024 0.2} -force_to_die_boundary
    set x [expr {$x + $edge_pin_pitch}]
  }
}

# pass-through pins: bit i at the same height on both edges, on M4 and M6
# tracks of the pass channel that the power straps leave free
set free {}
foreach layer_name $pass_pin_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set keep_out [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set blocked {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && ![$box isVia]} {
          lappend blocked [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}]
        }
      }
    }
  }
  foreach y [$grid getGridY] {
    if {$y < [um [expr {$y0 + 0.2}]] || $y > [um [expr {$channel_top - 0.2}]]} {
      continue
    }
    set clear 1
    foreach {low high} $blocked {
      if {$y > $low && $y < $high} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free [list $y $layer_name]
    }
  }
}
set free [lsort -integer -index 0 $free]
set width [llength [get_ports east_in*]]
if {[llength $free] < $width} {
  utl::error FLW 3 "pass channel has [llength $free] free pin tracks for $width bits"
}
for {set i 0} {$i < $width} {incr i} {
  lassign [lindex $free [expr {$i * [llength $free] / $width}]] y layer_name
  set size [expr {$layer_name eq "M4" ? "0.2 0.024" : "0.2 0.032"}]
  place_pin -pin_name "east_in\[$i\]" -layer $layer_name -location "0 [expr {$y / double($dbu)}]" \
    -pin_size $size -force_to_die_boundary
  place_pin -pin_name "east_out\[$i\]" -layer $layer_name -location "$die_w [expr {$y / double($dbu)}]" \
    -pin_size $size -force_to_die_boundary
}

# pass-through stages: each stage a flop array in its window, bit i in the
# row of its pins, found by tracing east_in[i] through the three stages
# Each flop takes twice its width. Packed side by side, the west array left
# no room for the bus's wires past its pins, and global routing overflowed there.
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
for {set i 0} {$i < $width} {incr i} {
  set pin_y [[lindex [[$block findBTerm "east_in\[$i\]"] getBPins] 0] getBBox]
  set row [expr {int(([$pin_y yMin] - [um $y0]) / [um 0.27])}]
  set stage ""
  foreach inst [east_in_chain $block $i 1] {
    if {[[$inst getMaster] getName] eq $scan_flop_cell} {
      regexp {^(u_pass_\w+)\.} [plain_name $inst] -> stage
    }
    if {$stage eq ""} {
      continue
    }
    set key $stage,$row
    if {![info exists filled($key)]} {
      set filled($key) 0.54
    }
    set cell_w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    if {$stage eq "u_pass_east"} {
      set x [expr {$window_left($stage) + $pass_window - $filled($key) - $cell_w}]
    } else {
      set x [expr {$window_left($stage) + $filled($key)}]
    }
    set filled($key) [expr {$filled($key) + $pass_flop_pitch * $cell_w}]
    set row_y [um [expr {$y0 + $row * 0.27}]]
    $inst setOrient $row_orient($row_y)
    $inst setLocation [um [expr {floor($x / 0.054) * 0.054}]] $row_y
    $inst setPlacementStatus LOCKED
  }
}

set unplaced [lsearch -all -inline -not [lmap bterm [$block getBTerms] {
  expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : ""}
}] ""]
foreach net {VDD VSS} { set unplaced [lsearch -all -inline -not $unplaced $net] }
if {[llength $unplaced] > 0} {
  utl::error FLW 4 "pins left unplaced: [lrange $unplaced 0 9]"
}

report_design_area
write_db $out/floorplan.odb
