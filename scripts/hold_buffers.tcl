# Hold buffers of a routed top by path class, from the database that ODB names.
read_db $env(ODB)
set block [ord::get_db_block]

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc output_net {inst} { foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }; return "" }
proc input_net {inst} { foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }; return "" }
proc driver {net} { foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }; return "" }

array set count {}
array set area {}
array set port_count {}
array set part_count {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total

    # SOURCE: the first cell or port before the buffer chain
    set source ""
    set source_port ""
    set current $inst
    for {set step 0} {$step < 200} {incr step} {
        set net [input_net $current]
        if {$net eq ""} break
        if {[llength [$net getBTerms]]} { set source port; set source_port [[lindex [$net getBTerms] 0] getName]; break }
        set up [driver $net]
        if {$up eq ""} break
        if {[is_buffer $up]} { set current $up; continue }
        set source [[$up getMaster] getName]
        break
    }

    # SINKS: the pins after the buffer chain
    set sinks {}
    set frontier [list $inst]
    for {set step 0} {$step < 500 && [llength $frontier]} {incr step} {
        set next {}
        foreach buffer $frontier {
            set net [output_net $buffer]
            if {$net eq ""} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_buffer $load]} { lappend next $load; continue }
                lappend sinks [list [$load getName] [[$load getMaster] getName] [[$iterm getMTerm] getName]]
            }
        }
        set frontier $next
    }

    # CLASS
    set class other
    foreach sink $sinks {
        lassign $sink name master pin
        if {$pin eq "SI" || [string match DLL* $master]} { set class chain; break }
        if {[regexp {^(u_gather|u_scatter|u_drain_buffer)} $name]} { set class sram_paths }
        if {[string match gen_port* $name] && $pin eq "D"} {
            if {$source eq "port"} { set class port_input } elseif {[string match AO32* $source]} { set class ingress_mux }
        }
    }
    if {$source eq "port" && $class eq "other"} { set class port_input }
    if {[string match DLL* $source]} { set class chain }
    incr count($class)

    # PORT of an rx input buffer, from its pin or else the ingress register that it feeds
    if {$class in {port_input ingress_mux}} {
        set port -
        foreach sink $sinks { if {[regexp {^gen_port\\?\[(\d+)\\?\]\.u_ingress} [lindex $sink 0] -> port]} break }
        if {[regexp {^rx_data\[(\d+)\]} $source_port -> bit]} { set port [expr {$bit / 640}] }
        regexp {^(lane|scan|ahb|tap)_} $source_port -> port
        incr port_count($class,$port)
    }

    # PART of the drain-buffer paths, from the first register or SRAM pin of theirs that the buffer feeds
    if {$class eq "sram_paths"} {
        set part -
        foreach sink $sinks {
            lassign $sink name master pin
            if {![regexp {^(u_gather|u_scatter|u_drain_buffer)} $name]} continue
            set part [regsub {\[\d+\]$} [regsub {\$.*} [string map {\\ {}} $name] {}] {}]
            if {[string match fakeram* $master]} { append part /[regsub {\[\d+\]$} $pin {}] }
            break
        }
        incr part_count($part)
    }
    set master [$inst getMaster]
    set area($class) [expr {([info exists area($class)] ? $area($class) : 0) + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "hold_buffers $total"
foreach class [lsort [array names count]] { puts [format "%-12s %6d %8.1f um2" $class $count($class) $area($class)] }
foreach key [lsort [array names port_count]] {
    lassign [split $key ,] class port
    puts [format "%-12s port %s %6d" $class $port $port_count($key)]
}
foreach part [lsort [array names part_count]] { puts [format "sram_paths   part %s %6d" $part $part_count($part)] }
