# msm_tile floorplan: synth.v -> floorplan.odb

set level msm_tile
set corners {SS}
set out build/$level
source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/pins.tcl
source flow/$level/config.tcl

read_verilog $out/synth.v
link_design $level

# Scan flops
swap_scan_flops

# Declared outline, and the starting utilization of its core by the cells after the swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site_width 0.054
set row_pair 0.54
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
# The core holds whole placement sites and row pairs, and the tile's pins need whole M5 pitches.
foreach {name length step} [list "core width" $core_width 0.432 "core height" $core_height $row_pair] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        utl::error FLW 15 [format "%s %.3f um is not a multiple of %.3f um" $name $length $step]
    }
}
set utilization [expr {100.0 * $cell_area / $core_width / $core_height}]
puts [format "Tile: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.2f%%" \
    $cell_area $core_width $core_height $die_width $die_height $utilization]
if {abs($utilization - 100.0 * $core_utilization) > $utilization_tolerance} {
    utl::error FLW 14 [format "starting utilization %.2f%% is outside %.0f +- %.0f%%" \
        $utilization [expr {100.0 * $core_utilization}] $utilization_tolerance]
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Power grid
# M1 and M2 rails, M5 and M6 straps, and the M6 straps as pins for the top's M7 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Pins on the south edge
# Pins sit on M5 tracks clear of the M5 straps. The scan pins of chain k come first, at the west
# and east ends of the k-th quarter of the edge, where the chain stitched by location starts and
# ends. Each interface group is then spread evenly over its share of the edge.
set track_pitch 0.048
set track_offset 0.012
set strap_start [expr {$core_margin_x + 0.3 - 0.1}]
set strap_end [expr {$core_margin_x + 0.3 + 2 * $m5_strap_width + 0.072 + 0.1}]
set tracks {}
for {set x $track_offset} {$x < $die_width - $track_pitch} {set x [expr {$x + $track_pitch}]} {
    set phase [expr {fmod($x - $strap_start + $m5_strap_pitch, $m5_strap_pitch)}]
    if {$phase > $strap_end - $strap_start} { lappend tracks $x }
}
set taken {}
set placed {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach {port share} $scan_pin_shares {
        set target [expr {($chain + $share) * $die_width / $scan_chains}]
        set index [lsearch -real -sorted -bisect $tracks $target]
        foreach neighbour {-2 -1 0 1 2} { lappend taken [expr {$index + $neighbour}] }
        set name "$port\[$chain\]"
        place_pin -pin_name $name -layer $pin_layers -location [list [lindex $tracks $index] 0] \
            -pin_size {0.024 0.240} -force_to_die_boundary
        lappend placed $name
    }
}

foreach group $pin_groups {
    lassign $group from to patterns
    set names [expand_ports $patterns]
    set free {}
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        set x [lindex $tracks $index]
        if {$x >= $from * $die_width && $x < $to * $die_width && $index ni $taken} { lappend free $x }
    }
    if {[llength $free] < [llength $names]} {
        error "pin group $patterns: [llength $names] pins on [llength $free] tracks"
    }
    set step [expr {double([llength $free]) / [llength $names]}]
    set index 0
    foreach name $names {
        set x [lindex $free [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $name -layer $pin_layers -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
        lappend placed $name
        incr index
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "port [$bterm getName] is in no pin group"
    }
}

# Checks
check_supplies
check_macros
report_design_area
write_db $out/floorplan.odb
