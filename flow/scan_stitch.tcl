source [file join [file dirname [info script]] session.tcl]
open_checkpoint 4_global_place
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $::unit}]
}

# The net on a port, made if the netlist left the port open.
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block ${name}_scan]
        $bterm connect $net
    }
    return $net
}

# The net on an output pin, made if the pin drives nothing yet.
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# An output port tied low in the RTL gets a net of its own; the tie cell goes if
# nothing else reads it.
proc free_output_port {name} {
    set bterm [$::block findBTerm $name]
    set old [$bterm getNet]
    set net [odb::dbNet_create $::block ${name}_chain]
    $bterm connect $net
    if {$old ne "NULL"} {
        set readers 0
        foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr readers } }
        if {!$readers && ![llength [$old getBTerms]]} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old
        }
    }
    return $net
}

proc add_lockup {name after_flop} {
    set latch [odb::dbInst_create $::block [[ord::get_db] findMaster $::lockup_cell] $name]
    [$latch findITerm CLK] connect [[$after_flop findITerm CLK] getNet]
    set location [$after_flop getLocation]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    return $latch
}

# SCAN FLOPS AND THEIR CLOCKS
set clock_of {}
foreach clock $scan_clocks {
    foreach sta_inst [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set clock_of [[sta::sta_to_db_inst $sta_inst] getName] $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [centre $inst] x y
    lappend flops [list [$inst getName] $x $y [dict get $clock_of [$inst getName]]]
}
set count [llength $flops]
puts "scan flops: $count"

# CHAINS BY LOCATION
# In the tile the flops are cut into equal vertical strips, one a chain, and each
# strip is walked down its west half and back up its east half, in serpentine
# bands, so that the chain starts and ends near the scan pins on the north edge.
# The top's flops stand in groups with gaps between them, which a strip would
# cross wherever its edges fall. There the flops of each clock are walked as one,
# from the west end, and the walk is cut into the chains, so that the gaps are
# crossed only where the groups face each other. Flops of one clock are walked
# together, so a chain changes clock as seldom as it can.
source [file join [file dirname [info script]] scan_order.tcl]
if {$scan_order eq "forest"} { source [file join [file dirname [info script]] top_scan_walk.tcl] }

set by_x [lsort -real -index 1 $flops]
set chains {}
if {$scan_order eq "forest"} {
    set groups {}
    foreach clock $scan_clocks {
        set members [lmap flop $flops { if {[lindex $flop 3] eq $clock} { set flop } else continue }]
        if {[llength $members]} { lappend groups [list [lindex [lsort -real -index 1 $members] 0] $members] }
    }
    set walk {}
    foreach group [lsort -real -index {0 1} $groups] {
        lassign $group start members
        # The flops go to their new places before legalization, so that the
        # chains are stitched on the placement that the flow keeps.
        if {$scan_gap_reach > 0} {
            for {set round 0} {$round < $scan_gap_rounds} {incr round} { set members [close_gaps $members $scan_forest_radii] }
            foreach flop $members {
                lassign $flop name x y
                set inst [$block findInst $name]
                set box [$inst getBBox]
                $inst setLocation [expr {round($x * $unit - ([$box xMax] - [$box xMin]) / 2.0)}] [expr {round($y * $unit - ([$box yMax] - [$box yMin]) / 2.0)}]
            }
        }
        if {[llength $walk]} { set start [lindex $walk end] }
        lappend walk {*}[forest_order $members $start $scan_forest_radii]
    }
    # A cut goes on the longest hop over the limit within scan_cut_slack flops of
    # its even place, so that the hop is not one; that keeps the chains within 2%.
    set limit [expr {$scan_max_hop - $scan_hop_margin}]
    set cuts {}
    for {set chain 1} {$chain < $scan_chains} {incr chain} {
        set even [expr {$chain * $count / $scan_chains}]
        set cut $even
        set longest $limit
        for {set i [expr {$even - $scan_cut_slack}]} {$i <= $even + $scan_cut_slack} {incr i} {
            set length [hop [lindex $walk [expr {$i - 1}]] [lindex $walk $i]]
            if {$length > $longest} { set longest $length; set cut $i }
        }
        lappend cuts $cut
    }
    lappend cuts $count
    set first 0
    foreach cut $cuts {
        set piece [lrange $walk $first [expr {$cut - 1}]]
        set first $cut
        set order {}
        set run {}
        foreach flop $piece {
            if {[llength $run] && [lindex $run end 3] ne [lindex $flop 3]} {
                lappend order {*}[shorten_hops $run]
                set run {}
            }
            lappend run $flop
        }
        lappend order {*}[shorten_hops $run]
        lappend chains [untangle $order $limit]
    }
}
for {set chain 0} {$chain < $scan_chains && $scan_order ne "forest"} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    # The clock whose flops reach furthest west goes first, next to the scan pins.
    set groups {}
    foreach clock $scan_clocks {
        set members [lmap flop $strip { if {[lindex $flop 3] eq $clock} { set flop } else continue }]
        if {[llength $members]} { lappend groups [list [tcl::mathfunc::min {*}[lmap flop $members { lindex $flop 1 }]] $members] }
    }
    set order {}
    foreach group [lsort -real -index 0 $groups] {
        set members [lindex $group 1]
        if {$scan_order eq "clusters"} {
            lappend order {*}[shorten_hops [cluster_order $members]]
            continue
        }
        set top [tcl::mathfunc::max {*}[lmap flop $members { lindex $flop 2 }]]
        set half [expr {[llength $members] / 2}]
        # Of the four ways to start the bands of the two halves, the one with the
        # shortest hop at the turn is taken.
        set walk {}
        foreach down_flip {0 1} {
            set down [serpentine [lrange $members 0 [expr {$half - 1}]] $top down $down_flip]
            foreach up_flip {0 1} {
                set up [serpentine [lrange $members $half end] $top up $up_flip]
                set turn [hop [lindex $down end] [lindex $up 0]]
                if {![llength $walk] || $turn < $best_turn} {
                    set best_turn $turn
                    set walk [concat $down $up]
                }
            }
        }
        lappend order {*}[shorten_hops $walk]
    }
    lappend chains $order
}

# STITCH
# SDFH has only QN, so each chain inverts at every flop. A DLLx1 lockup latch on
# the clock of the flop before it goes where a chain changes clock and, in the
# tile, at each chain's end, so that the next partition can capture on the same edge.
set record [open $build_dir/scan_chains_stitch.tsv w]
puts $record "chain\tposition\tinstance\tclock\tx_um\ty_um\thop_um"
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_index [expr {$scan_port_base + $chain}]
    set previous_net [port_net scan_in\[$port_index\]]
    set previous {}
    set position 0
    set worst_hop 0.0
    foreach flop [lindex $chains $chain] {
        lassign $flop name x y clock
        set inst [$block findInst $name]
        if {[llength $previous] && [lindex $previous 3] ne $clock} {
            set latch [add_lockup scan_lockup_${chain}_$position [$block findInst [lindex $previous 0]]]
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net [$latch findITerm Q] scan_lockup_${chain}_${position}_q]
            incr latches
        }
        [$inst findITerm SI] connect $previous_net
        set hop 0.0
        if {[llength $previous]} {
            set hop [expr {abs($x - [lindex $previous 1]) + abs($y - [lindex $previous 2])}]
            set worst_hop [expr {max($worst_hop, $hop)}]
        }
        puts $record "$chain\t$position\t$name\t$clock\t[format %.3f $x]\t[format %.3f $y]\t[format %.3f $hop]"
        set previous_net [output_net [$inst findITerm QN] ${name}_scan_q]
        set previous $flop
        incr position
    }
    set out_net [free_output_port scan_out\[$port_index\]]
    if {$lockup_at_end} {
        set latch [add_lockup scan_lockup_${chain}_end [$block findInst [lindex $previous 0]]]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm Q] connect $out_net
        incr latches
    } else {
        # Reroute the last flop's output from its own net onto the port's net.
        set last_net $previous_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $last_net
        [$buffer findITerm Y] connect $out_net
        set location [[$block findInst [lindex $previous 0]] getLocation]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
    }
    puts "chain $port_index: $position flops, worst hop [format %.2f $worst_hop] um"
}
close $record
puts "lockup latches: $latches"

# Partition chains at the top pass through the tiles unchanged.
if {$level eq "ldr_top"} { source [file join [file dirname [info script]] top_scan_ports.tcl] }

global_connect
save_checkpoint 5_scan_stitch
