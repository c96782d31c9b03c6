# Flat timing of msm_top with every msm_tile as its netlist and SPEF, one sta session a mode and corner

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set modes {func shift}
set corners {SS FF}
set out [setting OUT build/checks/flat-timing]
file mkdir $out

# Sessions
if {![info exists ::env(MODE)]} {
    set failed 0
    set rows {}
    foreach mode $modes {
        foreach corner $corners {
            set ::env(MODE) $mode
            set ::env(CORNER) $corner
            set start [clock seconds]
            if {[catch {exec sta -no_init -exit [info script] 2>@1} text]} {
                incr failed
            }
            puts $text
            lappend rows [format "flat_timing: %s %s took %d s" $mode $corner [expr {[clock seconds] - $start}]]
        }
    }
    foreach row $rows { puts $row }
    if {$failed} {
        puts "flat_timing: FAIL, $failed of [expr {[llength $modes] * [llength $corners]}] sessions failed"
        exit 1
    }
    puts "flat_timing: PASS"
    exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set label "flat_timing: $mode $corner"
set misses {}
proc miss {text} {
    global misses label
    puts "$label: miss: $text"
    lappend misses $text
}

# Files
set top_netlist [setting TOP_NETLIST build/msm_top/final.v]
set tile_netlist [setting TILE_NETLIST build/msm_tile/final.v]
set top_spef [format [setting TOP_SPEF build/signoff/msm_top/parasitics/%s.spef] $corner]
set tile_spef [format [setting TILE_SPEF build/signoff/msm_tile/parasitics/%s.spef] $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries \
        $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has only a typical view, which every corner reads.
lappend libraries $library_dir/fakeram_256x64.lib
set sdc constraints/msm_top.$mode.sdc
foreach file [list {*}$libraries $top_netlist $tile_netlist $sdc] {
    if {![file exists $file]} {
        puts "$label: FAIL, missing $file"
        exit 1
    }
}

# Design
# The kit's Liberty has output-pin timing groups that OpenSTA reports and ignores.
suppress_msg 1212
# The tile's netlist stands for every msm_tile instance, so no view of the tile is read.
foreach library $libraries { read_liberty $library }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design msm_top
set tiles [get_cells -quiet -filter "ref_name == msm_tile" *]
puts "$label: [llength $tiles] tiles from $tile_netlist, top from $top_netlist"
if {![llength $tiles]} { miss "no msm_tile instance in $top_netlist" }

# Parasitics
# Each tile copy gets the tile's SPEF under its own instance path.
if {[file exists $top_spef]} {
    read_spef $top_spef
} else {
    miss "missing $top_spef"
}
if {[file exists $tile_spef]} {
    foreach tile $tiles { read_spef -path [get_full_name $tile] $tile_spef }
} else {
    miss "missing $tile_spef"
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
# An input port whose net reaches no pin has no wire, so there is nothing to annotate: it is
# listed as unloaded and is no miss. Every other driver in the listing is a miss, and a listing
# whose lines do not add up to the counts is a miss too.
# The port's net is the top-level net of its name; a port without one stays a miss.
proc unloaded_input_port {name} {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input"} { return 0 }
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} { return 0 }
    return [expr {[llength [get_pins -quiet -of_objects $net]] == 0}]
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    miss "parasitic annotation report not read"
} elseif {$unannotated + $partial > 0} {
    with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
    set file $out/unannotated_${mode}_$corner.txt
    set handle [open $file w]
    puts $handle $listing
    close $handle
    set section ""
    set listed(unannotated) {}
    set listed(partial) {}
    set unread {}
    foreach line [split $listing "\n"] {
        if {[string trim $line] eq ""} { continue }
        if {[regexp {^Found \d+ unannotated drivers} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
            set section partial
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            lappend listed($section) $name
        } else {
            lappend unread $line
        }
    }
    if {[llength $unread] || [llength $listed(unannotated)] != $unannotated
        || [llength $listed(partial)] != $partial} {
        miss "the unannotated listing in $file does not add up to $unannotated and $partial\
            ([llength $unread] lines not read)"
    }
    set unloaded {}
    set missing {}
    foreach name $listed(unannotated) {
        if {[unloaded_input_port $name]} { lappend unloaded $name } else { lappend missing $name }
    }
    if {[llength $unloaded]} {
        puts "$label: [llength $unloaded] unloaded input ports, no wire to annotate: [join $unloaded { }]"
    }
    if {[llength $missing] + [llength $listed(partial)] > 0} {
        miss "[llength $missing] unannotated and [llength $listed(partial)] partly annotated\
            drivers, listed in $file: [join [lrange [concat $missing $listed(partial)] 0 9] { }]"
    }
}

# Constraints
# The tree is built in the final netlists, so clocks are propagated. A netlist from before the
# tree is timed with ideal clocks (CLOCKS=ideal), which is a miss.
if {[setting CLOCKS propagated] eq "ideal"} {
    miss "clocks are ideal"
} else {
    set ::clock_tree_built 1
}

# Port budgets from the top's registers
# The SDC counts the port budgets from the mean clock arrival at the registers, and the top's own
# sign-off takes that mean over the top's registers alone. We disable timing at the tiles' clock
# inputs while the SDC is read and enable it again before any slack is taken, so the budgets are
# those of the top's sign-off and every path into or out of a tile keeps the tile's own arrivals.
set tile_clock_pins {}
foreach tile $tiles {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $tile]/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend pins $pin
        }
    }
    if {![llength $pins]} { miss "no clock input pin inside [get_full_name $tile]" }
    lappend tile_clock_pins {*}$pins
}
set cut [expr {[info exists ::clock_tree_built] && [llength $tile_clock_pins]}]
if {$cut} {
    set_disable_timing $tile_clock_pins
}
read_sdc $sdc
set top_means {}
foreach clock [all_clocks] {
    set name [get_property $clock name]
    lappend top_means $name [mean_clock_arrival $name]
}

# OpenSTA keeps the clock network that it traced while the pins were disabled, since
# unset_disable_timing does not clear it. Setting the clocks propagated again makes it trace the
# tiles' trees, and a register still left without a clock is a miss.
if {$cut} {
    unset_disable_timing $tile_clock_pins
    set_propagated_clock [all_clocks]
}
foreach {name top_mean} $top_means {
    puts [format "%s: %s port budgets from the top's mean arrival %.1f ps (both levels' %.1f ps)" \
        $label $name $top_mean [mean_clock_arrival $name]]
}
with_output_to_variable unclocked { check_setup -verbose -no_clock }
if {[string trim $unclocked] ne ""} {
    miss "registers without a clock: [string range [string trim $unclocked] 0 200]"
}

# Slack
foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set worst_ps [expr {$worst * 1e12}]
    set total_ps [expr {$total * 1e12}]
    puts [format "%s: %s WNS %.1f ps, TNS %.1f ps" $label $check $worst_ps $total_ps]
    report_checks -path_delay $side -group_path_count 5 -fields {slew capacitance fanout} \
        -digits 1 > $out/${check}_${mode}_$corner.rpt
    if {$worst_ps < 0} {
        miss [format "%s WNS %.1f ps, TNS %.1f ps" $check $worst_ps $total_ps]
    }
}

if {[llength $misses]} {
    puts "$label: FAIL, [llength $misses] misses"
    exit 1
}
puts "$label: PASS"
