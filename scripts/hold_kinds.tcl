# Hold misses counted by endpoint kind, for one corner and mode a session (openroad)
# env DB=<odb> CORNER=SS|TT|FF MODE=func|free|shift; func holds scan_en low, free leaves it free
set level msm_top
set corners [list $::env(CORNER)]
set out build/$level
suppress_message STA 1111
read_db $::env(DB)
source flow/common/setup.tcl
source flow/$level/config.tcl
source flow/common/cts.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
if {$::env(MODE) eq "func"} {
  read_functional_constraints constraints/$level.func.sdc 0
} elseif {$::env(MODE) eq "free"} {
  read_functional_constraints constraints/$level.func.sdc 1
} elseif {$::env(MODE) eq "shift"} {
  read_constraints constraints/$level.shift.sdc
} else {
  error "MODE must be func, free or shift, not $::env(MODE)"
}
estimate_parasitics -placement
set limit 50000
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count $limit -endpoint_path_count 1]
if {[llength $paths] >= $limit} {
  error "$limit or more hold misses: the count would be cut short"
}
set kinds {}
set worst {}
foreach p $paths {
  set e [get_property $p endpoint]
  set s [get_property $p slack]
  set st [get_property $p startpoint]
  set en [get_full_name $e]
  if {[get_property $e is_port]} { set k "out:[regsub {\[.*} $en {}]" } else {
    set cell [get_cells -of_objects $e]
    set ref [get_property $cell ref_name]
    set pin [get_property $e lib_pin_name]
    set sn [get_full_name $st]
    set sk [expr {[get_property $st is_port] ? "port:[regsub {\[.*} $sn {}]" : "reg"}]
    set k "$ref/$pin from $sk"
    if {[string match fakeram* $ref] || $ref eq "msm_tile"} { set k "$ref/[regsub {\[.*} $pin {}] from $sk" }
    if {[string match *DFF* $ref] || [string match SDF* $ref]} { set k "flop/$pin from $sk" }
  }
  dict incr kinds $k
  if {![dict exists $worst $k] || $s < [dict get $worst $k]} { dict set worst $k $s }
}
puts "hold violators: [llength $paths] endpoints ($::env(MODE), $::env(CORNER))"
foreach k [lsort [dict keys $kinds]] {
  puts [format "  %6d  worst %8.1f ps  %s" [dict get $kinds $k] [expr {[dict get $worst $k]*1}] $k]
}
