set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source [file join [file dirname [info script]] .. flow session.tcl]
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} { source $::env(CHECK_EDIT) }
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "NOTE parasitics from $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "NOTE parasitics estimated from placement"
}

# Late clock arrivals carry the 5% derate whatever the mode's SDC sets.
set_propagated_clock [all_clocks]
set_timing_derate -late 1.05 -clock -cell_delay
set_timing_derate -late 1.05 -clock -net_delay

set block [ord::get_db_block]

# CLOCK NETWORK
# Walked from the port through buffers, inverters and clock gates down to register
# clock pins and the clock pins of hardened blocks.
proc walk {port} {
    set pins {}
    set sinks {}
    set buffers 0
    set widest 0
    set widest_net ""
    set nets [list [[$::block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                lappend pins $iterm
                continue
            }
            incr loads
            lappend pins $iterm
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $name]} {
                lappend sinks $iterm
                continue
            }
            if {![string match ICG* $name]} { incr buffers }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend nets [$output getNet] }
            }
        }
        if {$loads > $widest} {
            set widest $loads
            set widest_net [$net getName]
        }
    }
    list $pins $sinks $buffers $widest $widest_net
}

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# A net in the tree drives a cluster of sinks, never thousands: a wider net means that
# this database has no tree yet.
set tree_fanout_limit 100
set clock_ports {}
foreach port {clk hclk tck} {
    if {[$block findBTerm $port] ne "NULL"} { lappend clock_ports $port }
}
foreach port $clock_ports {
    lassign [walk $port] pins sinks buffers widest widest_net
    puts "TREE $port buffers $buffers sinks [llength $sinks] widest_fanout $widest"
    if {$buffers == 0 || $widest > $tree_fanout_limit} {
        puts "NOTREE $port: net $widest_net drives $widest sinks and the tree has $buffers buffers, so this database has no clock tree"
        continue
    }

    # INSERTION DELAY
    if {$port eq "clk"} {
        set worst_flop 0.0
        set worst_flop_pin ""
        foreach sink $sinks {
            set name [pin_name $sink]
            set master [[$sink getInst] getMaster]
            set arrival [get_property [get_pins $name] arrival_max_rise]
            if {![string is double -strict $arrival]} {
                puts "UNTIMED $name"
                continue
            }
            if {[$master getName] eq "ldr_tile"} {
                puts "BLOCKPIN $name [format %.1f $arrival]"
            } elseif {[$master isBlock]} {
                puts "MACROPIN $name [format %.1f $arrival]"
            } elseif {![string match DLL* [$master getName]] && $arrival > $worst_flop} {
                set worst_flop $arrival
                set worst_flop_pin $name
            }
        }
        puts "INSERTION $port [format %.1f $worst_flop] $worst_flop_pin"
    }

    # CLOCK-PATH SLEW
    set worst_slew 0.0
    set worst_slew_pin ""
    foreach iterm $pins {
        set name [pin_name $iterm]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property [get_pins $name] $property]
            if {[string is double -strict $slew] && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_pin $name
            }
        }
    }
    puts "SLEW $port [format %.1f $worst_slew] $worst_slew_pin"
}
puts "CLOCK TREE DONE"
