# Timing ECO by Vt on a routed layout: cells move to a faster twin of the same footprint and pins,
# so the routes stay as they are and only the GDS changes.

# The twin one Vt faster (RVT to LVT, LVT to SLVT), or "" for an SLVT cell or a macro
proc faster_vt_twin {master} {
    if {[string match *_ASAP7_75t_R $master]} {
        return [string range $master 0 end-1]L
    }
    if {[string match *_ASAP7_75t_L $master]} {
        return [string range $master 0 end-1]SL
    }
    return ""
}

# Worst hold slack at an instance's output pins over the loaded corners (ps), or "" if untimed
proc output_hold_slack {inst} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells on paths with less than margin ps of setup slack move one Vt faster, for up to rounds
# rounds, taking at most path_count endpoints a round. The clock network is left alone
# (dont_touch), and so is a clock gate met on the way. A clock gate whose enable is the failing
# endpoint moves one Vt faster itself, dont_touch or not, since that lowers its gating setup
# (ICGx1 at SS: 57 ps RVT, 41 ps LVT). Its gated clock then comes a few ps earlier, and the next
# round sees any path that this makes fail.
# With hold_guard set (ps), each swap is timed at once and undone where the worst hold slack at
# the cell's outputs, over the loaded corners, falls below hold_guard; with hold_guard "" no swap
# is checked for hold. Returns the swaps as a list of instance name and master pairs.
proc find_vt_swaps {margin rounds path_count hold_guard} {
    set swaps {}
    set undone 0
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count $path_count \
            -endpoint_path_count 1 -slack_max $margin]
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
                set twin [faster_vt_twin $master]
                if {$twin ne ""} {
                    dict set cells $inst $twin
                }
            }
        }
        if {![dict size $cells]} {
            break
        }
        set kept 0
        dict for {inst twin} $cells {
            set old [[$inst getMaster] getName]
            swap_vt $inst $twin
            if {$hold_guard ne ""} {
                set slack [output_hold_slack $inst]
                if {$slack ne "" && $slack < $hold_guard} {
                    swap_vt $inst $old
                    incr undone
                    continue
                }
            }
            lappend swaps [$inst getName] $twin
            incr kept
        }
        puts "eco round $round: [llength $paths] paths under $margin ps, [dict size $cells] cells on them,\
            $kept one Vt faster"
        if {!$kept} {
            break
        }
    }
    puts "eco: [expr {[llength $swaps] / 2}] swaps, $undone undone for hold"
    return $swaps
}

# Writes the swaps for a session on the routed database, since extraction drops the router's
# patches from the database it runs on.
proc write_vt_swaps {swaps file_name} {
    set file [open $file_name w]
    puts $file "set swaps [list $swaps]"
    close $file
}

# Applies written swaps to the database in memory
proc apply_vt_swaps {file_name} {
    source $file_name
    foreach {name master} $swaps {
        swap_vt [[ord::get_db_block] findInst $name] $master
    }
    puts "eco: [expr {[llength $swaps] / 2}] cells swapped"
}

# Worst setup and hold slack, failing endpoints and their total, from a fresh path search
# After swapMaster with two corners loaded, report_worst_slack and report_tns were seen to keep a
# stale figure (-1,145 ps where report_checks gave -2.1), so the figures come from the search.
proc report_searched_slack {label} {
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach path $paths {
            set total [expr {$total + [get_property $path slack]}]
        }
        set worst [get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]
        puts [format "%s %s: worst %.1f ps, %d failing endpoints, total %.1f ps" $label $kind $worst \
            [llength $paths] $total]
    }
}
