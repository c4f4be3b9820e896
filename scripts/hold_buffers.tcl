# Hold buffers of a routed top by path class, from the database that ODB names.
read_db $env(ODB)
set block [ord::get_db_block]

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }
proc output_net {inst} { foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getNet] } }; return "" }
proc input_net {inst} { foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [$iterm getNet] } }; return "" }
proc driver {net} { foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }; return "" }

array set count {}
array set area {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total

    # SOURCE: the first cell or port before the buffer chain
    set source ""
    set current $inst
    for {set step 0} {$step < 200} {incr step} {
        set net [input_net $current]
        if {$net eq ""} break
        if {[llength [$net getBTerms]]} { set source port; break }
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
    set master [$inst getMaster]
    set area($class) [expr {([info exists area($class)] ? $area($class) : 0) + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts "hold_buffers $total"
foreach class [lsort [array names count]] { puts [format "%-12s %6d %8.1f um2" $class $count($class) $area($class)] }
