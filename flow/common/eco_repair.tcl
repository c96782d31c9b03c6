# Repair helpers: what a repair added, resized or moved; legalization of those cells alone; the
# removal of their nets' routes; delay cells on the hold paths that repair_timing leaves, and the
# trimming of hold cells that cost setup.

# Cell placements by name (master, x, y, status), to find what a repair added, resized or moved
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getPlacementStatus]]
    }
    return $snapshot
}

# Instances added, resized or moved since a snapshot
proc changed_instances {snapshot} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            lappend changed $inst
            continue
        }
        lassign [dict get $snapshot $name] master x y
        if {[[$inst getMaster] getName] ne $master || [list $x $y] ne [$inst getLocation]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Legalizes the cells that a repair added or resized, with every other placed cell locked where
# it stands, so that only those cells move.
proc legalize_changed_cells {snapshot} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $snapshot $name]} {
            continue
        }
        if {[[$inst getMaster] getName] eq [lindex [dict get $snapshot $name] 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Removes the detailed routes of every signal net on a changed instance, so that the router
# routes them again; returns the number of nets.
proc unroute_nets_of {insts} {
    set nets [dict create]
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [dict size $nets]
}

# Worst setup or hold slack (ps) through a pin over the loaded corners, or "" if untimed
proc pin_slack {name kind} {
    set slack [get_property [get_pins $name] [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        return ""
    }
    return $slack
}

# Delay cells on the hold paths that repair_timing leaves under margin ps (RSZ-0064). Each round
# puts the first of cells (fastest first) on each such path, or moves a cell put there in an
# earlier round to the next of cells, for up to rounds rounds. A path's cell goes in front of the
# input pin on it with the most setup slack, nearest the endpoint among equals: where the short
# path that fails hold and the long path that sets up share the endpoint but not the branch, the
# delay lands on the short branch alone. Endpoints on other pins than end_pins (D by default) are
# left alone, and with a filter the paths for which the command filter, given the path, returns 0.
# With a setup floor (ps), a cell put in or made slower is taken back where the setup slack at its
# pin falls below it. Returns the number of cells placed.
proc pad_hold_endpoints {margin cells rounds {filter ""} {setup_floor ""} {end_pins {D}}} {
    set block [ord::get_db_block]
    set pads [dict create]
    set stopped [dict create]
    if {![info exists ::pad_hold_count]} {
        set ::pad_hold_count 0
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $margin]
        # The pins first: an edit frees the paths that the timer found before it, and a slack
        # asked for in between stopped the timer (an assertion in its search).
        set found [llength $paths]
        set todo {}
        foreach path $paths {
            set end [get_property $path endpoint]
            if {[get_property $end is_port] || [get_property $end lib_pin_name] ni $end_pins} {
                continue
            }
            if {$filter ne "" && ![{*}$filter $path]} {
                continue
            }
            set inputs {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set master [$inst getMaster]
                if {[$inst isDoNotTouch] || [$master isBlock] || [string match ICG* [$master getName]]
                    || ([$master isSequential] && [get_full_name $pin] ne [get_full_name $end])} {
                    continue
                }
                lappend inputs [get_full_name $pin]
            }
            lappend todo [get_full_name $end] $inputs
        }
        unset paths
        set padded 0
        set grown 0
        set undone 0
        foreach {end inputs} $todo {
            if {[dict exists $stopped $end]} {
                continue
            }
            # Endpoints behind one shared pin were each given a cell there in the same round, so
            # up to four delay cells stood in series on u_bank's address logic and 125 cells sat
            # on failing setup paths with over 40 ps of hold to spare (groute-top-13). An endpoint
            # that an earlier edit of the round has already cleared is left alone.
            set hold [pin_slack $end hold]
            if {$hold ne "" && $hold >= $margin} {
                continue
            }
            if {[dict exists $pads $end]} {
                lassign [dict get $pads $end] name pin
                set inst [$block findInst $name]
                set old [[$inst getMaster] getName]
                set next [expr {[lsearch -exact $cells $old] + 1}]
                if {$next >= [llength $cells]} {
                    continue
                }
                replace_cell $name [lindex $cells $next]
                if {$setup_floor ne ""} {
                    set setup [pin_slack $pin setup]
                    if {$setup ne "" && $setup < $setup_floor} {
                        replace_cell $name $old
                        dict set stopped $end 1
                        incr undone
                        continue
                    }
                }
                incr grown
                continue
            }
            # The input with the most setup slack, the endpoint's own pin first among equals
            set best ""
            foreach pin [lreverse $inputs] {
                set setup [pin_slack $pin setup]
                if {$setup eq ""} {
                    continue
                }
                if {$best eq "" || $setup > $best_setup} {
                    set best $pin
                    set best_setup $setup
                }
            }
            if {$best eq ""} {
                continue
            }
            set count [incr ::pad_hold_count]
            insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $best] \
                -buffer_name eco_hold_$count -net_name eco_hold_net_$count
            # the new cell is the one that now drives the pin (the tool may suffix its name)
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $best]] -filter "direction == output"]
            set name [get_full_name [get_cells -of_objects $driver]]
            if {$setup_floor ne ""} {
                set setup [pin_slack $best setup]
                if {$setup ne "" && $setup < $setup_floor} {
                    remove_buffers [get_cells $name]
                    dict set stopped $end 1
                    incr undone
                    continue
                }
            }
            dict set pads $end [list $name $best]
            incr padded
        }
        puts "hold pads round $round: $found endpoints under $margin ps, $padded cells put in, $grown made\
            slower, $undone taken back for setup"
        if {!$padded && !$grown} {
            break
        }
    }
    return [dict size $pads]
}

# Hold cells that cost setup, trimmed
# repair_timing -hold put a BUFx2 in front of 22 loads of the result-ready net that needed hold on
# some and lost up to 100 ps of setup on the rest (clean-3). A cell put in since the snapshot,
# whose output has less than setup_target ps of setup slack and more than hold_margin ps of hold
# slack, is resized to the one of cells that leaves the most setup slack with its output still
# hold_margin ps clear in hold. Returns the number of cells resized.
proc trim_hold_cells {snapshot setup_target hold_margin cells} {
    set trimmed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $snapshot $name] || [$inst isDoNotTouch]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $cells $master] < 0} {
            continue
        }
        set output $name/Y
        set setup [pin_slack $output setup]
        set hold [pin_slack $output hold]
        if {$setup eq "" || $hold eq "" || $setup >= $setup_target || $hold <= $hold_margin} {
            continue
        }
        set best $master
        set best_setup $setup
        foreach cell $cells {
            if {$cell eq $master} {
                continue
            }
            replace_cell $name $cell
            set cell_setup [pin_slack $output setup]
            set cell_hold [pin_slack $output hold]
            if {$cell_setup ne "" && $cell_hold ne "" && $cell_hold >= $hold_margin && $cell_setup > $best_setup} {
                set best $cell
                set best_setup $cell_setup
            }
        }
        replace_cell $name $best
        if {$best ne $master} {
            puts [format "hold trim: %s %s -> %s, setup %.1f -> %.1f ps" $name $master $best $setup $best_setup]
            incr trimmed
        }
    }
    return $trimmed
}
