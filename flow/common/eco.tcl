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

# Worst setup (slack_max) or hold (slack_min) slack at an instance's output pins over the loaded
# corners (ps), or "" if untimed
proc output_slack {inst property} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin $property]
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
                set slack [output_slack $inst slack_min]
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

# Hold ECO by slower cells of the same footprint
# A cell on a failing hold path moves one Vt slower (LVT to RVT, SLVT to LVT), or a buffer becomes
# the kit's hold buffer (HBnxp67) of the same width and Vt. A Vt twin has the same pins; a hold
# buffer's pins differ a little, so it is taken only where every via that the routes drop onto
# the old cell's M1 pins also lands on the new cell's pin of that name, clear of its other M1
# shapes by the layer's spacing, and no M1 wire or patch of the routes lies on the cell.
proc slower_twins {master} {
    set twins {}
    if {[string match *_ASAP7_75t_SL $master]} {
        lappend twins [string range $master 0 end-2]L
    } elseif {[string match *_ASAP7_75t_L $master]} {
        lappend twins [string range $master 0 end-1]R
    }
    if {[regexp {^BUFx\d+f?_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        set db [ord::get_db]
        set width [[$db findMaster $master] getWidth]
        foreach size {1 2 3 4} {
            set hold [$db findMaster HB${size}xp67_ASAP7_75t_$vt]
            if {$hold ne "NULL" && [$hold getWidth] == $width} {
                lappend twins [$hold getName]
            }
        }
    }
    return $twins
}

# A point of the layout in the coordinates of the instance's master
proc master_point {inst x y} {
    set box [$inst getBBox]
    set lx [expr {$x - [$box xMin]}]
    set ly [expr {$y - [$box yMin]}]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    switch [$inst getOrient] {
        R0 {}
        MX { set ly [expr {$h - $ly}] }
        MY { set lx [expr {$w - $lx}] }
        R180 { set lx [expr {$w - $lx}]; set ly [expr {$h - $ly}] }
        default { error "master_point: orientation [$inst getOrient] of [$inst getName] not handled" }
    }
    return [list $lx $ly]
}

# M1 shapes of a master as {name xl yl xh yh}, name "" for an obstruction
proc master_m1_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M1"} {
                    lappend shapes [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M1"} {
            lappend shapes [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# 1 where the routes of the instance's signal pins stay connected and clear with master new_name
proc routes_fit_master {inst new_name} {
    set db [ord::get_db]
    set tech [$db getTech]
    set new [$db findMaster $new_name]
    set old_shapes [master_m1_shapes [$inst getMaster]]
    set new_shapes [master_m1_shapes $new]
    set space [[$tech findLayer M1] getSpacing]
    set via_m1 {}
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            return 0
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last ""
        set landed 0
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
                set last ""
                continue
            }
            if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                set inside [expr {[lindex $point 0] >= [$box xMin] && [lindex $point 0] <= [$box xMax]
                                  && [lindex $point 1] >= [$box yMin] && [lindex $point 1] <= [$box yMax]}]
                # An M1 wire on the cell
                if {$layer eq "M1" && $last ne "" && $inside} {
                    return 0
                }
                set last $point
                continue
            }
            if {$op == $odb::dbWireDecoder_RECT} {
                if {$layer eq "M1" && $last ne ""} {
                    lassign $last x y
                    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                        return 0
                    }
                }
                continue
            }
            if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$via getBottomLayer] : [$via getBottomLayer]}]
                if {[$bottom getName] eq "M1" && $last ne ""} {
                    lassign [master_point $inst {*}$last] lx ly
                    set on_old 0
                    foreach shape $old_shapes {
                        lassign $shape name xl yl xh yh
                        if {$name eq $pin && $lx >= $xl && $lx <= $xh && $ly >= $yl && $ly <= $yh} {
                            set on_old 1
                        }
                    }
                    if {$on_old} {
                        # The via's M1 enclosure in master coordinates (the kit's vias are symmetric)
                        foreach vbox [$via getBoxes] {
                            if {[[$vbox getTechLayer] getName] eq "M1"} {
                                set ex [expr {max(abs([$vbox xMin]), abs([$vbox xMax]))}]
                                set ey [expr {max(abs([$vbox yMin]), abs([$vbox yMax]))}]
                            }
                        }
                        set on_new 0
                        foreach shape $new_shapes {
                            lassign $shape name xl yl xh yh
                            if {$name eq $pin} {
                                if {$lx >= $xl && $lx <= $xh && $ly >= $yl && $ly <= $yh} {
                                    set on_new 1
                                }
                            } elseif {$lx + $ex + $space > $xl && $lx - $ex - $space < $xh
                                      && $ly + $ey + $space > $yl && $ly - $ey - $space < $yh} {
                                return 0
                            }
                        }
                        if {!$on_new} {
                            return 0
                        }
                        incr landed
                    }
                }
                set layer [[$via getTopLayer] getName]
                continue
            }
        }
        # Every signal pin of the cell is reached by a via onto its M1 shape
        if {!$landed} {
            return 0
        }
    }
    return 1
}

# Hold buffers that the routes fit, for every buffer of the block, as a dict of instance name to
# a dict of hold masters; judged on the routed database before extraction rewrites its wires
proc find_hold_fits {} {
    set fits {}
    set checked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        foreach twin [slower_twins [[$inst getMaster] getName]] {
            if {[string match HB* $twin]} {
                incr checked
                if {[routes_fit_master $inst $twin]} {
                    dict set fits [$inst getName] $twin 1
                }
            }
        }
    }
    puts "eco hold: routes fit a hold buffer at [dict size $fits] of $checked buffers"
    return $fits
}

# Stops where a written swap to a hold buffer no longer fits the routes of the database in memory
proc check_hold_fits {file_name} {
    source $file_name
    foreach {name master} $swaps {
        if {[string match HB* $master]} {
            set inst [[ord::get_db_block] findInst $name]
            if {![routes_fit_master $inst $master]} {
                error "eco: the routes do not fit $master at $name"
            }
        }
    }
}

# Endpoints with less than margin ps of hold slack get slower cells on their paths, nearest the
# endpoint first, one cell at a time until the endpoint meets margin. Each swap is undone where
# the setup slack at the cell's outputs falls below setup_guard (ps) or the endpoint gains
# nothing. Clock cells, clock gates, flops and dont_touch cells are left alone. A hold buffer is
# taken only where find_hold_fits found that the routes fit it (fits). Returns the swaps as instance and
# master pairs.
proc find_hold_swaps {margin setup_guard path_count fits} {
    # Endpoints and their cells first: no timing query while path objects are held
    set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count $path_count \
        -endpoint_path_count 1 -slack_max $margin]
    set todo {}
    foreach path $paths {
        set end_pin [get_full_name [get_property $path endpoint]]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [$inst getMaster]
            if {[$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
                continue
            }
            if {[lsearch -exact $cells $inst] < 0} {
                set cells [linsert $cells 0 $inst]
            }
        }
        lappend todo $end_pin $cells
    }
    set paths {}
    set swaps {}
    set undone 0
    foreach {end_pin cells} $todo {
        set end_slack [get_property [get_pins $end_pin] slack_min]
        foreach inst $cells {
            if {$end_slack >= $margin} {
                break
            }
            foreach twin [slower_twins [[$inst getMaster] getName]] {
                if {[string match HB* $twin] && ![dict exists $fits [$inst getName] $twin]} {
                    continue
                }
                set old [[$inst getMaster] getName]
                swap_vt $inst $twin
                set setup [output_slack $inst slack_max]
                set slack [get_property [get_pins $end_pin] slack_min]
                if {($setup ne "" && $setup < $setup_guard) || $slack <= $end_slack} {
                    swap_vt $inst $old
                    incr undone
                    continue
                }
                puts [format "eco hold: %s %s -> %s, %s %.2f -> %.2f ps" [$inst getName] $old $twin \
                    $end_pin $end_slack $slack]
                lappend swaps [$inst getName] $twin
                set end_slack $slack
                break
            }
        }
    }
    puts "eco hold: [expr {[llength $todo] / 2}] endpoints under $margin ps, [expr {[llength $swaps] / 2}] swaps,\
        $undone undone"
    return $swaps
}
