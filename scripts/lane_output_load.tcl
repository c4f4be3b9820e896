# LANE LOADS ACROSS THE TILE BOUNDARY
# A run on the tile writes the load that its constraints put on each lane output. A run
# on the routed top measures the load that each tile lane pin drives there, at each
# corner's extraction as the flow reads it, and fails where it exceeds that figure. It
# also lists the load on the nets that reach the tile's lane inputs.
set level $::env(LEVEL)
set assumed_file $::env(ASSUMED)
set lane_outputs {lane_valid[*] lane_data[*] lane_active[*]}
set lane_inputs {lane_credit[*] lane_down[*]}
proc femto {farads} { format %.4f [expr {round($farads * 1e19) / 1e4}] }

if {$level eq "ldr_tile"} {
    source flow/session.tcl
    if {[info exists ::env(TILE_SDC)]} { set flow_sdc $::env(TILE_SDC) }
    open_checkpoint 10_finish
    set out [open $assumed_file w]
    puts $out "pin\tassumed_fF"
    set count 0
    foreach port [get_ports $lane_outputs] {
        set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        puts $out "[get_full_name $port]\t[femto $load]"
        incr count
    }
    close $out
    puts "FIGURE tile_lane_outputs $count"
    if {!$count} { puts "no lane outputs in the tile"; puts FAIL; exit 1 }
    exit 0
}

set both_corners 1
source flow/session.tcl
open_checkpoint 10_finish
foreach spef_corner $session_corners { read_spef -corner $spef_corner $build_dir/final.spef }

set assumed {}
set in [open $assumed_file]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line \t] name load
    dict set assumed $name $load
}
close $in
if {![dict size $assumed]} { puts "no assumed loads in $assumed_file"; puts FAIL; exit 1 }

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ldr_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} { puts "no tile in the top"; puts FAIL; exit 1 }

# OUTPUTS
# The tile pin's own capacitance in its timing view is the tile's inner wire to the
# pin, which the tile's own timing already holds, so it is taken off the pin caps.
set out [open $::env(OUT) w]
puts $out "tile\tpin\tnet\tcorner\tdie_pin_fF\twire_fF\tother_pins_fF\tload_fF\tassumed_fF"
set over {}
set bare 0
foreach tile $tiles {
    foreach name [lsort -dictionary [dict keys $assumed]] {
        set pin [get_pins $tile/$name]
        set net [get_nets -of_objects $pin]
        set die_pin 0.0
        foreach port [get_ports -quiet -of_objects $net] {
            set die_pin [expr {$die_pin + [sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        }
        set own [[get_property $pin liberty_port] capacitance rise max]
        foreach corner $session_corners {
            set scene [sta::find_scene $corner]
            set wire [$net wire_capacitance $scene max]
            set other [expr {[$net pin_capacitance $scene max] - $die_pin - $own}]
            set load [expr {$die_pin + $wire + $other}]
            if {$wire <= 0} { incr bare }
            lappend output_load($corner,$tile) [expr {$load * 1e15}]
            if {[femto $load] > [dict get $assumed $name]} { dict lappend over $tile/$name "$corner [femto $load]" }
            puts $out [join [list $tile $name [get_full_name $net] $corner [femto $die_pin] [femto $wire] [femto $other] [femto $load] [dict get $assumed $name]] \t]
        }
    }
}
close $out

# INPUTS
# The net that reaches each tile lane input, driven by the die pin or by a buffer of
# the top in a channel, and the slew at the tile pin (the worse corner).
set out [open $::env(OUT_INPUTS) w]
puts $out "tile\tpin\tnet\tdriver\tcorner\twire_fF\tpins_fF\tload_fF\tslew_ps"
set drivers {}
set input_slews {}
foreach tile $tiles {
    foreach pin [get_pins [lmap pattern $lane_inputs { string cat $tile/ $pattern }]] {
        set name [$pin port_name]
        set net [get_nets -of_objects $pin]
        set driver port
        foreach other [get_pins -quiet -of_objects $net] {
            if {[$other is_driver]} { set driver [get_property [get_cells -of_objects $other] ref_name] }
        }
        dict incr drivers $driver
        set slew [get_property $pin slew_max]
        lappend input_slews $slew
        foreach corner $session_corners {
            set scene [sta::find_scene $corner]
            set wire [$net wire_capacitance $scene max]
            set pins [$net pin_capacitance $scene max]
            if {$wire <= 0} { incr bare }
            lappend input_load($corner,$tile) [expr {($wire + $pins) * 1e15}]
            puts $out [join [list $tile $name [get_full_name $net] $driver $corner [femto $wire] [femto $pins] [femto [expr {$wire + $pins}]] [format %.2f $slew]] \t]
        }
    }
}
close $out

# TABLES
foreach {title table} {"lane outputs (fF)" output_load "lane inputs (fF)" input_load} {
    puts "\n$title"
    puts [format "%-22s %-7s %6s %8s %8s %8s" tile corner nets min mean max]
    foreach corner $session_corners {
        foreach tile $tiles {
            set values [set ${table}($corner,$tile)]
            set sorted [lsort -real $values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts [format "%-22s %-7s %6d %8.3f %8.3f %8.3f" $tile $corner [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]]
        }
    }
}
puts "\ndrivers of the tile lane inputs: $drivers"

set all_outputs [concat {*}[lmap key [array names output_load] { set output_load($key) }]]
set all_inputs [concat {*}[lmap key [array names input_load] { set input_load($key) }]]
set output_nets [expr {[llength $all_outputs] / [llength $session_corners]}]
puts "FIGURE lane_output_nets $output_nets"
puts "FIGURE lane_input_nets [expr {[llength $all_inputs] / [llength $session_corners]}]"
puts "FIGURE lane_output_load_max_fF [format %.3f [tcl::mathfunc::max {*}$all_outputs]]"
puts "FIGURE lane_output_assumed_min_fF [format %.3f [tcl::mathfunc::min {*}[dict values $assumed]]]"
puts "FIGURE lane_input_load_max_fF [format %.3f [tcl::mathfunc::max {*}$all_inputs]]"
puts "FIGURE lane_input_slew_max_ps [format %.2f [tcl::mathfunc::max {*}$input_slews]]"
puts "FIGURE lane_nets_without_parasitics $bare"
puts "FIGURE lane_outputs_over_assumed [dict size $over]"
if {[dict size $over]} { puts "over the tile's load: [lrange [dict keys $over] 0 4]" }
if {!$output_nets || $bare || [dict size $over]} { puts FAIL; exit 1 }
puts PASS
