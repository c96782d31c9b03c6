# Timing repair after the clock tree, and the tree's reports

# Read the functional SDC with the scan enable free (1) or held at 0 (0). Reading the SDC again
# keeps an earlier case analysis, so it is taken off by hand before the enable is freed.
proc read_functional_constraints {sdc scan_free} {
    if {$scan_free && [info exists ::flow_scan_free] && !$::flow_scan_free} {
        unset_case_analysis [get_ports scan_en]
    }
    set ::flow_scan_free $scan_free
    read_constraints $sdc
}

# Read the shift SDC over the functional one with the scan enable free. The two SDCs set the same
# kinds of constraint on the same objects, so the shift values replace every functional one.
proc read_shift_constraints {sdc} {
    read_functional_constraints $sdc 1
    read_constraints [string map {.func.sdc .shift.sdc} $sdc]
}

# Shift-mode repair
# Sign-off times the scan enable only in the shift mode, from its 4 ns port budget to every SE pin,
# so its tree gets setup and hold repair against the shift SDC. Every other hold check of the shift
# mode is the functional one, which the functional repair has settled against the functional
# setup, so hold repair here sees only the paths from scan_en. Free of that, it padded the result
# ready input that the functional repair had left short, at a 10 ns setup, and took 174 ps of the
# functional setup (shift-repair-1). The functional SDC is read again with the enable held.
proc repair_shift_mode {sdc hold_margin} {
    read_shift_constraints $sdc
    repair_timing -setup -repair_tns 100
    set starts [other_hold_starts]
    set_false_path -hold -from $starts
    repair_timing -hold -hold_margin $hold_margin -repair_tns 100
    report_shift_slack
    unset_path_exceptions -hold -from $starts
    read_functional_constraints $sdc 0
}

# Every hold launch point but scan_en: register and macro clock pins, and the other inputs
proc other_hold_starts {} {
    set inputs [lmap port [all_inputs -no_clocks] {
        if {[get_full_name $port] eq "scan_en"} continue
        set port
    }]
    set macros [get_cells -quiet -filter "ref_name == msm_tile || ref_name == fakeram_256x64"]
    set macro_clocks [expr {[llength $macros] ? [get_pins -of_objects $macros -filter "direction == input && is_clock"] : {}}]
    concat [all_registers -clock_pins] $macro_clocks $inputs
}

proc report_shift_slack {} {
    puts [format "shift: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Keep timing repair off the clock trees
# Repair swaps the Vt of clock buffers and moves the arrivals that the tree was built for, so
# every buffer, inverter and gate on a clock network is marked dont_touch.
proc hold_clock_tree {} {
    set block [ord::get_db_block]
    set held 0
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            foreach name [clock_network_pins [get_full_name $source]] {
                set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
                if {$inst eq "NULL" || [[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} continue
                if {![$inst isDoNotTouch]} {
                    $inst setDoNotTouch 1
                    incr held
                }
            }
        }
    }
    puts "clock trees: $held cells held from repair"
}

# Setup repair with the scan enable held, then hold repair with it free, then the shift mode, then
# legalization. The scan enable is a constant in the functional mode, so it takes no part in setup
# repair there. Hold repair sees it free, so that the shift paths (QN to SI, mostly without a cell
# between) get hold buffers too. Port delays follow the tree once clock_tree_built is set
# (at_mean_arrival).
proc repair_after_tree {sdc setup_margin hold_margin} {
    set ::clock_tree_built 1
    hold_clock_tree
    estimate_parasitics -placement
    read_functional_constraints $sdc 0
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100

    read_functional_constraints $sdc 1
    repair_timing -hold -hold_margin $hold_margin -repair_tns 100
    repair_shift_mode $sdc $hold_margin

    global_connect
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
    read_functional_constraints $sdc 0
}

# Clock gates whose enable comes from an input port through logic
proc port_fed_clock_gates {} {
    global clock_gate_cell
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
        foreach pin [get_fanin -to [sta::find_pin "[$inst getName]/ENA"] -startpoints_only -flat] {
            if {[$pin is_top_level_port] && [get_full_name $pin] ni {clk scan_en}} {
                lappend gates $inst
                break
            }
        }
    }
    return $gates
}

# A clock gate drives its registers through a small tree of its own: one buffer beside the gate,
# and below it a buffer at the centre of each equal share of the registers, taken west to east.
# The gate stands at the centre of the shares, so it drives no long wire, and the registers arrive
# close together and soon after the gate. Returns the nets, for the tree builder to leave alone.
proc drive_gate_directly {gate root_cell leaf_cell parts} {
    set block [ord::get_db_block]
    set gated [[$gate findITerm GCLK] getNet]
    set name [$gate getName]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    set sinks [lsort -integer -index 1 $sinks]

    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] "${name}_root"]
    set trunk [odb::dbNet_create $block "${name}_trunk"]
    $trunk setSigType CLOCK
    [$root findITerm A] connect $gated
    [$root findITerm Y] connect $trunk
    set nets [list [$gated getName] [$trunk getName]]

    set gate_x 0
    set gate_y 0
    for {set part 0} {$part < $parts} {incr part} {
        set share [lrange $sinks [expr {$part * [llength $sinks] / $parts}] [expr {($part + 1) * [llength $sinks] / $parts - 1}]]
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_cell] "${name}_leaf_$part"]
        set driven [odb::dbNet_create $block "${name}_leaf_$part"]
        $driven setSigType CLOCK
        set x 0
        set y 0
        foreach sink $share {
            lassign $sink iterm sink_x sink_y
            $iterm disconnect
            $iterm connect $driven
            incr x $sink_x
            incr y $sink_y
        }
        [$leaf findITerm A] connect $trunk
        [$leaf findITerm Y] connect $driven
        set x [expr {$x / [llength $share]}]
        set y [expr {$y / [llength $share]}]
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        incr gate_x [expr {$x / $parts}]
        incr gate_y [expr {$y / $parts}]
        lappend nets [$driven getName]
    }
    $gate setLocation $gate_x $gate_y
    $root setLocation $gate_x $gate_y
    $root setPlacementStatus PLACED
    puts "$name: [llength $sinks] registers on $parts $leaf_cell under one $root_cell"
    return $nets
}

# Clock pins of the registers under a clock gate, through buffers
proc gate_register_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $pins
}

# Delay a clock gate with buffers in front of its clock pin, as long as its latest register stays
# within limit ps of the mean arrival (slow corner)
proc delay_clock_gate {gate clock limit buffer_cell} {
    set registers [lmap pin [gate_register_pins $gate] { get_full_name $pin }]
    set name [$gate getName]
    set added {}
    set previous ""
    while {1} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure $clock] clock_name latencies means
        set corner [lindex [dict keys $means] 0]
        set by_name {}
        dict for {pin corners} $latencies { dict set by_name [get_full_name $pin] [dict get $corners $corner] }
        set latest [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}[lmap register $registers { dict get $by_name $register }]] \
            - [dict get $means $corner]}]]

        # One buffer too many: take it out again
        if {$latest > $limit && [llength $added]} {
            set buffer [lindex $added end]
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $input
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            set added [lrange $added 0 end-1]
            set latest $previous
            estimate_parasitics -placement
            break
        }
        if {$latest > $limit - 10 || [llength $added] >= 8} break

        set previous $latest
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        insert_buffer -buffer_cell $buffer_cell -load_pins [list [sta::find_pin "$name/CLK"]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "${name}_delay"
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend added [$iterm getInst] }
        }
    }
    puts [format "%s: %d buffers in front, latest register %+.1f ps from the mean" $name [llength $added] $latest]
}

# Padding buffers above a clock net, nearest first, through buffers and clock gates
proc clock_padding_above {net pattern} {
    upvar 1 padding_cache cache
    set name [$net getName]
    if {[info exists cache($name)]} { return $cache($name) }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        if {[string match $pattern [$driver getName]]} { lappend found $driver }
        lappend found {*}[clock_padding_above [$input getNet] $pattern]
    }
    set cache($name) $found
    return $found
}

# Trim the padding of the clock tree
# The tree builder pads the branches of small clock gates with delay buffers (delaybuf_*) to match
# the gates with deep subtrees, and overshoots by up to three buffers, so those branches arrive up
# to 40 ps after the mean at the slow corner. Each round takes out the padding buffers under which
# every register still arrives later than the mean by more than half the buffer's own delay, at
# most one above any register, and times the tree again.
proc trim_clock_padding {clock {pattern delaybuf_*}} {
    set removed 0
    while {1} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure $clock] name latencies means
        set corner [lindex [dict keys $means] 0]
        set mean [dict get $means $corner]
        array unset padding_cache
        set earliest {}
        set below {}
        dict for {pin corners} $latencies {
            set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
            set net [[sta::sta_to_db_pin $pin] getNet]
            foreach buffer [clock_padding_above $net $pattern] {
                set key [$buffer getName]
                if {![dict exists $earliest $key] || $offset < [dict get $earliest $key]} {
                    dict set earliest $key $offset
                }
                dict lappend below $key [$pin instance]
            }
        }
        set candidates {}
        dict for {key offset} $earliest {
            set delay [expr {[get_property [sta::find_pin $key/Y] arrival_max_rise] \
                - [get_property [sta::find_pin $key/A] arrival_max_rise]}]
            if {$offset > $delay / 2} { lappend candidates [list $offset $key] }
        }
        if {![llength $candidates]} break
        set shifted {}
        set block [ord::get_db_block]
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            set key [lindex $candidate 1]
            set registers [dict get $below $key]
            if {[llength [lmap register $registers { if {[dict exists $shifted $register]} { set register } else continue }]]} continue
            foreach register $registers { dict set shifted $register 1 }
            set buffer [$block findInst $key]
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
    }
    puts "clock padding: removed $removed buffers"
}

# Registers on port paths
# Clock pins of the registers that a port reaches through logic, or that reach a port. The scan
# enable, which reaches every flop, and the clocks are left out.
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "scan_en"} { lappend inputs $port }
    }
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $name]} { dict set found $name [dict get $clock_pins $name] }
    }
    return [dict values $found]
}

# Mean clock arrival at the registers, and how far the port registers lie from it, at each corner
proc report_port_register_skew {clock} {
    lassign [::clock_arrival::measure $clock] name latencies means
    if {![dict size $means]} {
        puts "port register skew: $clock is not propagated"
        return
    }
    set by_name {}
    dict for {pin corners} $latencies { dict set by_name [get_full_name $pin] $corners }
    set ports [lmap pin [port_register_clock_pins] { get_full_name $pin }]
    dict for {corner mean} $means {
        set times [lmap {pin corners} $by_name { sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}] }]
        set offsets {}
        set worst 0.0
        set worst_pin ""
        foreach pin $ports {
            if {![dict exists $by_name $pin $corner]} continue
            set offset [sta::time_sta_ui [expr {[dict get $by_name $pin $corner] - $mean}]]
            lappend offsets $offset
            if {abs($offset) >= abs($worst)} {
                set worst $offset
                set worst_pin $pin
            }
        }
        puts [format "clock %s at %s: mean arrival %.1f ps over %d registers (%+.1f to %+.1f), %d port registers %+.1f to %+.1f ps, worst at %s" \
            $name $corner [sta::time_sta_ui $mean] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $worst_pin]
    }
}

# Clock network pins
# Every pin from the clock port down to the register clock pins: buffers, inverters and clock
# gates are followed through to their outputs.
proc clock_network_pins {clock_port} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $clock_port] getNet]]
    set pins {}
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} continue
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return [lsort -unique $pins]
}

# Worst slew on the clock network over the loaded corners, against a limit in ps
proc report_clock_slew {clock_port limit} {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [lmap name [clock_network_pins $clock_port] { sta::find_pin $name }]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock slew: worst %.1f ps at %s, %d of %d clock network pins over %.0f ps" \
        $worst $worst_pin $over [llength $pins] $limit]
}
