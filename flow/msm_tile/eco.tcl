# msm_tile timing ECO on the routed tile: route.odb -> eco_swaps.tcl (swaps found on the extracted layout)

set level msm_tile
set corners {SS}
set out build/$level
read_db $out/route.odb
source flow/common/setup.tcl
source flow/common/cts.tcl
source flow/common/final.tcl
source flow/$level/config.tcl
set ::clock_tree_built 1

# Parasitics of the routes
# The timer takes the extracted parasitics only from a SPEF, so they are written and read back.
rename_clashing_nets
extract_to_spef $out/eco.spef
read_spef $out/eco.spef
read_functional_constraints constraints/$level.func.sdc 0
sta::set_gated_clk_checks_enabled 1

# Faster Vt on the failing setup paths
# A cell on a path with less than 2 ps of setup slack at SS moves one Vt faster (RVT to LVT, LVT
# to SLVT). The twins have the same footprint and pins, so the routes stay as they are. The clock
# network is left alone (dont_touch), and so is a clock gate met on the way. A clock gate whose
# enable is the failing endpoint moves one Vt faster itself, dont_touch or not, since that lowers
# its gating setup (ICGx1 at SS: 57 ps RVT, 41 ps LVT). Its gated clock then comes a few ps
# earlier, and the next round sees any path that this makes fail.
set eco_margin 2.0
set swapped 0
set swaps {}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $eco_margin]
  if {![llength $paths]} {
    break
  }
  set cells {}
  foreach path $paths {
    set end_pin [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      set gate_at_end [expr {[string match ICG* $master]
                             && [get_full_name $pin] eq [get_full_name $end_pin]
                             && [get_property $pin lib_pin_name] eq "ENA"}]
      if {!$gate_at_end && ([string match ICG* $master] || [$inst isDoNotTouch])} {
        continue
      }
      if {[string match *_ASAP7_75t_R $master]} {
        dict set cells $inst [string range $master 0 end-1]L
      } elseif {[string match *_ASAP7_75t_L $master]} {
        dict set cells $inst [string range $master 0 end-1]SL
      }
    }
  }
  if {![dict size $cells]} {
    break
  }
  dict for {inst master} $cells {
    swap_vt $inst $master
    lappend swaps [$inst getName] $master
    incr swapped
  }
  puts "eco round $round: [llength $paths] paths under $eco_margin ps, [dict size $cells] cells one Vt faster"
}
puts "eco: $swapped swaps"

# Timing after the swaps
# Hold is judged at the fast corner by the views and by sign-off.
report_worst_slack -max
report_tns

# The swaps go onto the routed database in a session of its own, since extraction drops the
# router's patches from the database it runs on.
set file [open $out/eco_swaps.tcl w]
puts $file "set swaps [list $swaps]"
close $file
