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
# The flops are cut into equal vertical strips, one a chain. Each strip is walked
# down its west half and back up its east half, in serpentine bands, so that the
# chain starts and ends near the scan pins on the north edge. Flops of one clock
# are walked together, so a chain changes clock as seldom as it can.
proc serpentine {flops top direction {flip 0}} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(($top - [lindex $flop 2]) / $::scan_band_height)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "up"} { set keys [lreverse $keys] }
    set order {}
    foreach band $keys {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {$flip} { set row [lreverse $row] }
        lappend order {*}$row
        set flip [expr {!$flip}]
    }
    return $order
}

# Greedy nearest-neighbour walk from the flop nearest the strip's north-west
# corner, searched in square bins; for strips where flops stand in clusters.
proc nearest_order {flops} {
    set size 10.0
    set bins {}
    set index 0
    foreach flop $flops {
        dict lappend bins [list [expr {int([lindex $flop 1] / $size)}] [expr {int([lindex $flop 2] / $size)}]] $index
        incr index
    }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set start 0
    set best 1e18
    set west [tcl::mathfunc::min {*}$xs]
    set north [tcl::mathfunc::max {*}$ys]
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set d [expr {[lindex $xs $i] - $west + $north - [lindex $ys $i]}]
        if {$d < $best} { set best $d; set start $i }
    }
    set order {}
    set current $start
    set left [llength $flops]
    while {1} {
        lappend order [lindex $flops $current]
        set x [lindex $xs $current]
        set y [lindex $ys $current]
        set key [list [expr {int($x / $size)}] [expr {int($y / $size)}]]
        dict set bins $key [lsearch -all -inline -not -exact [dict get $bins $key] $current]
        if {![dict size [dict filter $bins value ?*]]} break
        set found -1
        set best 1e18
        for {set ring 0} {$found < 0 || $ring <= int($best / $size) + 1} {incr ring} {
            lassign $key bx by
            for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                    if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $bins [list $i $j]]} continue
                    foreach other [dict get $bins [list $i $j]] {
                        set d [expr {abs([lindex $xs $other] - $x) + abs([lindex $ys $other] - $y)}]
                        if {$d < $best} { set best $d; set found $other }
                    }
                }
            }
            if {$ring > 200} break
        }
        set current $found
    }
    return $order
}

# Flops at either end of a hop over the limit are taken out and put back where
# they lengthen the chain least, between two flops of their own clock, if that
# lowers the chain's sum of lengths over the limit. Where it does not, the
# stretch after the hop is turned round if both new hops meet the limit. Both aim
# below the limit by the margin that legalization may add.
proc hop {a b} { expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])} }
proc excess {a b} { expr {max(0.0, [hop $a $b] - $::hop_limit)} }
proc shorten_hops {order} {
    set ::hop_limit [expr {$::scan_max_hop - $::scan_hop_margin}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        for {set i 1} {$i < [llength $order]} {incr i} {
            if {[hop [lindex $order [expr {$i - 1}]] [lindex $order $i]] <= $::hop_limit} continue
            set fixed 0
            foreach victim [list $i [expr {$i - 1}]] {
                set count [llength $order]
                set flop [lindex $order $victim]
                set gain 0.0
                if {$victim > 0} { set gain [expr {$gain + [excess [lindex $order [expr {$victim - 1}]] $flop]}] }
                if {$victim < $count - 1} { set gain [expr {$gain + [excess $flop [lindex $order [expr {$victim + 1}]]]}] }
                if {$victim > 0 && $victim < $count - 1} {
                    set gain [expr {$gain - [excess [lindex $order [expr {$victim - 1}]] [lindex $order [expr {$victim + 1}]]]}]
                }
                set rest [lreplace $order $victim $victim]
                set best_cost 1e18
                set best_at -1
                for {set j 0} {$j < [llength $rest] - 1} {incr j} {
                    set a [lindex $rest $j]
                    set b [lindex $rest [expr {$j + 1}]]
                    if {[lindex $a 3] ne [lindex $flop 3] || [lindex $b 3] ne [lindex $flop 3]} continue
                    set cost [expr {[excess $a $flop] + [excess $flop $b] - [excess $a $b] + 1e-3 * ([hop $a $flop] + [hop $flop $b])}]
                    if {$cost < $best_cost} { set best_cost $cost; set best_at [expr {$j + 1}] }
                }
                if {$best_at >= 0 && $best_cost < $gain - 0.01} {
                    set order [linsert $rest $best_at $flop]
                    set fixed 1
                    break
                }
            }
            if {!$fixed} {
                set turned [reverse_after_hop $order $i $::hop_limit]
                set fixed [expr {$turned ne $order}]
                set order $turned
            }
            if {$fixed} { incr moved; incr i -1 }
        }
        if {!$moved} break
    }
    return [move_runs $order]
}

# Where flops stand in separate clusters, a walk leaves a cluster and comes back
# to it later. Each run between two hops over the limit is moved, either way
# round, to the place between two neighbours where it lowers the chain's sum of
# lengths over the limit most.
proc move_runs {order} {
    for {set round 0} {$round < 200} {incr round} {
        set count [llength $order]
        set cuts {}
        for {set i 1} {$i < $count} {incr i} {
            if {[hop [lindex $order [expr {$i - 1}]] [lindex $order $i]] > $::hop_limit} { lappend cuts $i }
        }
        if {![llength $cuts]} break
        set starts [concat 0 $cuts]
        set ends [concat [lmap cut $cuts { expr {$cut - 1} }] [expr {$count - 1}]]
        set done 0
        foreach first $starts last $ends {
            if {$first == 0 && $last == $count - 1} continue
            set head [lindex $order $first]
            set tail [lindex $order $last]
            set gain 0.0
            if {$first > 0} { set gain [expr {$gain + [excess [lindex $order [expr {$first - 1}]] $head]}] }
            if {$last < $count - 1} { set gain [expr {$gain + [excess $tail [lindex $order [expr {$last + 1}]]]}] }
            if {$first > 0 && $last < $count - 1} {
                set gain [expr {$gain - [excess [lindex $order [expr {$first - 1}]] [lindex $order [expr {$last + 1}]]]}]
            }
            set run [lrange $order $first $last]
            set rest [lreplace $order $first $last]
            set best_cost 1e18
            foreach j [lsearch -all -not -exact [lrange $rest 0 end-1] {}] {
                set a [lindex $rest $j]
                set b [lindex $rest [expr {$j + 1}]]
                set base [excess $a $b]
                set forward [expr {[excess $a $head] + [excess $tail $b] - $base}]
                set backward [expr {[excess $a $tail] + [excess $head $b] - $base}]
                if {$forward < $best_cost} { set best_cost $forward; set best_at [expr {$j + 1}]; set best_turn 0 }
                if {$backward < $best_cost} { set best_cost $backward; set best_at [expr {$j + 1}]; set best_turn 1 }
            }
            if {$best_cost < $gain - 0.01} {
                if {$best_turn} { set run [lreverse $run] }
                set order [linsert $rest $best_at {*}$run]
                set done 1
                break
            }
        }
        if {!$done} break
    }
    return $order
}

# Turns round order[i..j] for the nearest j that joins both ends within the limit.
proc reverse_after_hop {order i limit} {
    set count [llength $order]
    set before [lindex $order [expr {$i - 1}]]
    set first [lindex $order $i]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        if {[hop $before [lindex $order $j]] > $limit} continue
        if {$j + 1 < $count && [hop $first [lindex $order [expr {$j + 1}]]] > $limit} continue
        return [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] [lrange $order [expr {$j + 1}] end]]
    }
    return $order
}

set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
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
        if {$scan_order eq "nearest"} {
            lappend order {*}[shorten_hops [nearest_order $members]]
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
set record [open $build_dir/scan_chains.tsv w]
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
