# Usage: the router's command line with this script. HANDOFF names the hand-off folder
# and WRAPPER a netlist that places ldr_top, as the chip does.

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}
proc finish {} {
    puts "FIGURE handoff_view_misses [llength $::misses]"
    puts [expr {[llength $::misses] ? "FAIL" : "PASS"}]
    exit [expr {[llength $::misses] != 0}]
}
foreach name {HANDOFF WRAPPER FLOW_HOME} {
    if {![info exists ::env($name)]} {
        miss "$name is not set"
        finish
    }
}
set handoff $::env(HANDOFF)
set corners {SS TT FF}
foreach path [concat $handoff/ldr_top.lef [lmap corner $corners { set path $handoff/ldr_top_$corner.lib }] $::env(WRAPPER)] {
    if {![file readable $path]} { miss "missing $path" }
}
if {[llength $misses]} finish

# ABSTRACT
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $handoff/ldr_top.lef
set master [[ord::get_db] findMaster ldr_top]
if {$master eq "NULL"} {
    miss "the abstract holds no macro ldr_top"
    finish
}
set unit [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $unit}]
set height [expr {[$master getHeight] / $unit}]
puts "ABSTRACT ldr_top [$master getType] [format %.3f $width] x [format %.3f $height] um, [llength [$master getMTerms]] pins"
if {[$master getType] ne "BLOCK"} { miss "ldr_top is of class [$master getType], not BLOCK" }

# Signal pins by edge and layer. The floorplan puts the port words, clk and rst_n on
# the north edge on M5, the lanes on the south edge on M5 and the rest on the west
# edge on M4.
proc expected_side {name} {
    if {[regexp {^(rx_|clk$|rst_n$)} $name]} { return "N M5" }
    if {[regexp {^lane_} $name]} { return "S M5" }
    return "W M4"
}
set tally {}
set signal_pins {}
set supply_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { dict set supply_layers $name [[$box getTechLayer] getName] 1 }
        }
        continue
    }
    lappend signal_pins $name
    set group [regsub {\[[0-9]+\]$} $name {}]
    set sides {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == 0} { lappend sides "W $layer" }
            if {[$box xMax] == [$master getWidth]} { lappend sides "E $layer" }
            if {[$box yMin] == 0} { lappend sides "S $layer" }
            if {[$box yMax] == [$master getHeight]} { lappend sides "N $layer" }
        }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] != 1} {
        miss "pin $name touches the outline at '[join $sides {, }]'"
        continue
    }
    dict incr tally "$group [lindex $sides 0]"
    if {[lindex $sides 0] ne [expected_side $name]} { miss "pin $name on [lindex $sides 0], expected [expected_side $name]" }
}
puts "PINS by group, edge and layer:"
set edges {}
dict for {key count} $tally {
    puts "  $key $count"
    dict incr edges [lrange $key 1 2] $count
}
dict for {edge count} $edges { puts "EDGE $edge: $count signal pins" }

# Supply pins on the power-only layers, and obstructions on every signal layer.
foreach net {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $net] ? [lsort [dict keys [dict get $supply_layers $net]]] : {}}]
    puts "SUPPLY $net on [join $layers { }]"
    if {$layers ne {M8 M9}} { miss "supply pin $net on '$layers', expected M8 and M9" }
}
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend covered [$layer getName]
    } else {
        lappend covered "[$layer getName](part)"
    }
}
set covered [lsort -unique $covered]
puts "OBSTRUCTIONS over the whole block on [join $covered { }]"
if {$covered ne {M1 M2 M3 M4 M5 M6 M7}} { miss "routing obstructions on '$covered', expected the whole block on M1 to M7" }

# TIMING VIEWS
define_corners {*}$corners
foreach corner $corners { read_liberty -corner $corner $handoff/ldr_top_$corner.lib }
read_verilog $::env(WRAPPER)
link_design ldr_wrapper

set lib_pins {}
foreach corner $corners {
    set cells [get_lib_cells ldr_top_$corner/ldr_top]
    if {[llength $cells] != 1} {
        miss "the $corner Liberty holds no cell ldr_top in library ldr_top_$corner"
        continue
    }
    set names [lsort [lmap pin [get_lib_pins -of_objects $cells] { get_name $pin }]]
    dict set lib_pins $corner $names
    if {$names ne [lsort $signal_pins]} {
        miss "the $corner Liberty has [llength $names] pins and the abstract [llength $signal_pins] signal pins, not the same"
    }
}

# The wrapper's clocks at the block's periods; ideal at the wrapper's pins, so the
# insertion reported at the block's pins is the view's own.
create_clock -name clk -period 680 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
create_clock -name tck -period 20000 [get_ports tck]
set_input_delay 0 -clock clk [get_ports {rx_data[0] rx_valid[0] lane_credit[0]}]
set_output_delay 0 -clock clk [get_ports {lane_data[0] rx_ready[0]}]
set_input_delay 0 -clock hclk [get_ports {ahb_hwdata[0] ahb_haddr[2]}]
set_output_delay 0 -clock hclk [get_ports {ahb_hrdata[0] ahb_hreadyout}]
set_input_delay 0 -clock tck [get_ports tap_tdi]
set_output_delay 0 -clock tck -clock_fall [get_ports tap_tdo]

# A constraint arc at an input reads as the library setup or hold time against its
# clock; an output arc as the delay from the clock pin to the output pin.
proc input_arc {corner pin clock} {
    foreach {side label} {max setup min hold} {
        with_output_to_variable text { report_checks -corner $corner -path_delay $side -to [get_pins u_block/$pin] -digits 2 }
        if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $label time" $text -> value]
            || ![regexp "Endpoint: u_block \\(\[a-z -\]+clocked by $clock\\)" $text]} {
            miss "$corner: no $label arc at $pin against $clock"
            continue
        }
        set found($label) $value
    }
    if {[info exists found(setup)] && [info exists found(hold)]} {
        puts "ARC $corner $pin against $clock: setup $found(setup) ps, hold $found(hold) ps"
    }
}
proc output_arc {corner pin clock} {
    foreach side {max min} {
        with_output_to_variable text { report_checks -corner $corner -path_delay $side -through [get_pins u_block/$pin] -digits 2 }
        set pattern "u_block/(\[a-z_\]+) \\(ldr_top\\)\\n\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[\\^v\] u_block/[string map {[ \\[ ] \\]} $pin] \\(ldr_top\\)"
        if {![regexp $pattern $text -> clock_pin value] || $clock_pin ne $clock} {
            miss "$corner: no $side arc from $clock to $pin"
            continue
        }
        set found($side) $value
    }
    if {[info exists found(max)] && [info exists found(min)]} {
        puts "ARC $corner $clock to $pin: $found(min) ps min, $found(max) ps max"
    }
}

foreach corner $corners {
    input_arc $corner {rx_data[0]} clk
    input_arc $corner {lane_credit[0]} clk
    output_arc $corner {lane_data[0]} clk
    output_arc $corner {rx_ready[0]} clk
    input_arc $corner {ahb_hwdata[0]} hclk
    output_arc $corner {ahb_hrdata[0]} hclk
    input_arc $corner tap_tdi tck
    output_arc $corner tap_tdo tck

    # INSERTION DELAY AT THE CLOCK PINS
    foreach clock {clk hclk tck} {
        with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -include_internal_latency -digits 2 }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $text -> early late] || $early <= 0 || $late < $early} {
            miss "$corner: no insertion delay inside the block on $clock"
            continue
        }
        puts "INSERTION $corner $clock: $early ps early, $late ps late (rising edge, ideal slew)"
    }

    # POWER
    with_output_to_variable text { report_power -corner $corner -digits 3 }
    if {![regexp -line {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total] || $internal <= 0 || $leakage <= 0} {
        miss "$corner: the block shows no internal or leakage power"
    } else {
        puts "POWER $corner: [format %.1f [expr {$internal * 1e3}]] mW internal at 1.47 GHz, [format %.3f [expr {$leakage * 1e3}]] mW leakage"
    }
}

finish
