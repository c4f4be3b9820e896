source [file join [file dirname [info script]] scan_order.tcl]
if {$scan_order eq "forest"} { source [file join [file dirname [info script]] top_scan_walk.tcl] }
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2 / $::unit}]
}

# CHAINS AS RECORDED
# Legalization, and later timing repair, move flops after the chains were
# recorded, so a hop can now exceed the limit. Each run of one clock between
# lockup latches is ordered again from the flops' present places; the latches
# and the chains' lengths stay as they are. The caller names the record in
# chain_source, the new record in chain_record and the rounds of flop moves in
# nudge_rounds.
set chains {}
set file [open $chain_source]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] chain position name clock
    lassign [centre [$block findInst $name]] x y
    dict lappend chains $chain [list $name $x $y $clock]
}
close $file

# The input that follows a run: the D pin of the lockup latch that the run's last
# flop drives, through repair buffers if there are any. A latch's name gives its
# place at the stitch, which flops moved between chains no longer match.
proc run_successor {last} {
    set nets [list [[[$::block findInst $last] findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match scan_lockup_* [$inst getName]]} { return [$inst findITerm D] }
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend nets [[$inst findITerm Y] getNet] }
        }
    }
    error "no lockup latch follows $last"
}

# Repair buffers left without loads once a scan input has moved off their net.
proc remove_idle_buffers {names} {
    foreach name [lsort -unique $names] {
        set net [$::block findNet $name]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set loads 0
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$loads || ![llength $driver] || ![string match BUF* [[$driver getMaster] getName]]} break
            set upstream [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $upstream
        }
    }
}

set ::scan_hop_margin $scan_repair_margin
set rewired 0
set record {}
set orders {}
dict for {chain flops} $chains {
    set runs {}
    set start 0
    for {set i 1} {$i <= [llength $flops]} {incr i} {
        if {$i == [llength $flops] || [lindex $flops $i 3] ne [lindex $flops [expr {$i - 1}] 3]} {
            lappend runs [list $start [expr {$i - 1}]]
            set start $i
        }
    }
    set order {}
    foreach run $runs {
        lassign $run first last
        set old [lrange $flops $first $last]
        set worst 0.0
        for {set i 1} {$i < [llength $old]} {incr i} { set worst [expr {max($worst, [hop [lindex $old [expr {$i - 1}]] [lindex $old $i]])}] }
        if {$worst <= $scan_max_hop - $scan_repair_margin} {
            lappend order {*}$old
            continue
        }
        set new [shorten_hops $old]
        if {$scan_order eq "forest"} { set new [untangle $new [expr {$scan_max_hop - $scan_repair_margin}]] }

        # REWIRE
        # Only a flop whose predecessor changed is moved, so that repair buffers
        # on the unchanged hops stay.
        set old_before {}
        set before {}
        foreach flop $old {
            dict set old_before [lindex $flop 0] $before
            set before [lindex $flop 0]
        }
        set source [[[$block findInst [lindex $old 0 0]] findITerm SI] getNet]
        set successor [run_successor [lindex $old end 0]]
        set freed {}
        set before {}
        foreach flop $new {
            set name [lindex $flop 0]
            if {[dict get $old_before $name] ne $before} {
                set si [[$block findInst $name] findITerm SI]
                set net [expr {$before eq "" ? $source : [[[$block findInst $before] findITerm QN] getNet]}]
                lappend freed [[$si getNet] getName]
                $si disconnect
                $si connect $net
                incr rewired
            }
            set before $name
        }
        if {$before ne [lindex $old end 0]} {
            lappend freed [[$successor getNet] getName]
            $successor disconnect
            $successor connect [[[$block findInst $before] findITerm QN] getNet]
            incr rewired
        }
        remove_idle_buffers $freed
        lappend order {*}$new
    }

    dict set orders $chain $order
}
puts "scan inputs rewired: $rewired"

# FLOPS MOVED TO ANOTHER CHAIN
# A run of up to scan_cross_run flops that stands apart from both of its chain
# neighbours, with those two within the limit of each other, moves into another
# chain between two flops of its clock that it meets within the limit. Chain
# lengths change by a few flops, far inside the 2% that they may differ by.
proc relink {from to} {
    set si [[$::block findInst $to] findITerm SI]
    set net [[[$::block findInst $from] findITerm QN] getNet]
    if {[$si getNet] eq $net} return
    lappend ::freed [[$si getNet] getName]
    $si disconnect
    $si connect $net
    incr ::rewired
}
proc permutations {items} {
    if {[llength $items] <= 1} { return [list $items] }
    set result {}
    for {set i 0} {$i < [llength $items]} {incr i} {
        foreach rest [permutations [lreplace $items $i $i]] { lappend result [concat [list [lindex $items $i]] $rest] }
    }
    return $result
}
set limit [expr {$scan_max_hop - $scan_repair_margin}]
set cross_run [expr {[info exists scan_cross_run] ? $scan_cross_run : 0}]
set crossed 0
for {set pass 0} {$pass < 3 && $cross_run > 0} {incr pass} {
    set moves 0
    foreach chain [dict keys $orders] {
        set order [dict get $orders $chain]
        set count [llength $order]
        for {set i 1} {$i < $count - 1} {incr i} {
            if {[hop [lindex $order [expr {$i - 1}]] [lindex $order $i]] <= $limit} continue
            set before [lindex $order [expr {$i - 1}]]
            set last -1
            for {set j $i} {$j < $count - 1 && $j - $i < $cross_run} {incr j} {
                if {[hop [lindex $order $j] [lindex $order [expr {$j + 1}]]] > $limit && [hop $before [lindex $order [expr {$j + 1}]]] <= $limit} {
                    set last $j
                    break
                }
            }
            if {$last < 0} continue
            set after [lindex $order [expr {$last + 1}]]
            set clock [lindex $before 3]
            if {[lindex $after 3] ne $clock} continue
            if {[llength [lsearch -all -not -index 3 -exact [lrange $order $i $last] $clock]]} continue
            # The run's own order with the shortest longest hop.
            set run {}
            set run_worst 1e18
            foreach candidate [permutations [lrange $order $i $last]] {
                set worst 0.0
                for {set k 1} {$k < [llength $candidate]} {incr k} { set worst [expr {max($worst, [hop [lindex $candidate [expr {$k - 1}]] [lindex $candidate $k]])}] }
                if {$worst < $run_worst} { set run_worst $worst; set run $candidate }
            }
            if {$run_worst > $limit} continue
            set head [lindex $run 0]
            set tail [lindex $run end]
            set best 1e18
            foreach other [dict keys $orders] {
                if {$other == $chain} continue
                set target [dict get $orders $other]
                for {set k 0} {$k < [llength $target] - 1} {incr k} {
                    set a [lindex $target $k]
                    set b [lindex $target [expr {$k + 1}]]
                    if {[lindex $a 3] ne $clock || [lindex $b 3] ne $clock} continue
                    foreach {first second turn} [list $head $tail 0 $tail $head 1] {
                        set cost [expr {max([hop $a $first], [hop $second $b])}]
                        if {$cost < $best} { set best $cost; set best_chain $other; set best_at $k; set best_turn $turn }
                    }
                }
            }
            if {$best > $limit} continue

            # REWIRE
            set ::freed {}
            set target [dict get $orders $best_chain]
            if {$best_turn} { set run [lreverse $run] }
            relink [lindex $before 0] [lindex $after 0]
            relink [lindex $target $best_at 0] [lindex $run 0 0]
            for {set k 1} {$k < [llength $run]} {incr k} { relink [lindex $run [expr {$k - 1}] 0] [lindex $run $k 0] }
            relink [lindex $run end 0] [lindex $target [expr {$best_at + 1}] 0]
            remove_idle_buffers $::freed
            dict set orders $best_chain [linsert $target [expr {$best_at + 1}] {*}$run]
            set order [lreplace $order $i $last]
            dict set orders $chain $order
            set count [llength $order]
            incr moves
            incr crossed [llength $run]
        }
    }
    if {!$moves} break
}
puts "scan flops moved to another chain: $crossed"
set lengths [lmap {chain order} $orders { llength $order }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * [tcl::mathfunc::max {*}$lengths]} {
    error "chain lengths $lengths differ by more than 2%"
}

# FLOPS MOVED TO THEIR CHAIN NEIGHBOURS
# Where a hop is still over the limit, one of its flops moves to halfway between
# its two chain neighbours, if that brings both of its hops within the limit,
# and the design is legalized again. The order stays as it is. A flop moves only
# with scan_nudge_slack of setup slack at its input and output, on placement
# wires, so that paths near failing are left where they are.
set limit [expr {$scan_max_hop - $scan_repair_margin}]
set rounds $nudge_rounds
if {$rounds} {
    set_routing_layers -signal $signal_layers
    estimate_parasitics -placement
}
proc movable {name} {
    set cell [string map {\\ {}} $name]
    foreach pin {D QN} {
        set slack [get_property [get_pins $cell/$pin] slack_max]
        if {$slack ne "" && $slack < $::scan_nudge_slack} { return 0 }
    }
    return 1
}
for {set round 0} {$round < $rounds} {incr round} {
    set targets {}
    dict for {chain order} $orders {
        set order [lmap flop $order { lreplace $flop 1 2 {*}[centre [$block findInst [lindex $flop 0]]] }]
        dict set orders $chain $order
        set count [llength $order]
        for {set i 1} {$i < $count} {incr i} {
            if {[hop [lindex $order [expr {$i - 1}]] [lindex $order $i]] <= $limit} continue
            set done 0
            foreach moved [list $i [expr {$i - 1}]] {
                if {$moved == 0 || $moved == $count - 1} continue
                set before [lindex $order [expr {$moved - 1}]]
                set after [lindex $order [expr {$moved + 1}]]
                if {[hop $before $after] > 2 * ($limit - 1.0) || ![movable [lindex $order $moved 0]]} continue
                dict set targets [lindex $order $moved 0] [list [expr {([lindex $before 1] + [lindex $after 1]) / 2}] [expr {([lindex $before 2] + [lindex $after 2]) / 2}]]
                set done 1
                break
            }
            # A short run of flops that stands apart from both of its chain
            # neighbours moves as a whole to between them.
            if {$done} continue
            for {set last $i} {$last < $count - 1 && $last - $i < $scan_nudge_run} {incr last} {
                if {[hop [lindex $order $last] [lindex $order [expr {$last + 1}]]] > $limit} break
            }
            if {$last == $count - 1 || $last - $i >= $scan_nudge_run} continue
            set before [lindex $order [expr {$i - 1}]]
            set after [lindex $order [expr {$last + 1}]]
            if {[hop $before $after] > 2 * ($limit - 1.0)} continue
            set run [lrange $order $i $last]
            if {[llength [lmap flop $run { if {[movable [lindex $flop 0]]} continue; set flop }]]} continue
            set dx [expr {([lindex $before 1] + [lindex $after 1]) / 2 - ([lindex $run 0 1] + [lindex $run end 1]) / 2}]
            set dy [expr {([lindex $before 2] + [lindex $after 2]) / 2 - ([lindex $run 0 2] + [lindex $run end 2]) / 2}]
            foreach flop $run { dict set targets [lindex $flop 0] [list [expr {[lindex $flop 1] + $dx}] [expr {[lindex $flop 2] + $dy}]] }
        }
    }
    if {![dict size $targets]} break
    dict for {name target} $targets {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        lassign $target x y
        $inst setLocation [expr {round($x * $unit - ([$box xMax] - [$box xMin]) / 2.0)}] [expr {round($y * $unit - ([$box yMax] - [$box yMin]) / 2.0)}]
    }
    detailed_placement
    puts "scan flops moved to their chain neighbours: [dict size $targets]"
}

dict for {chain order} $orders {
    set worst 0.0
    set position 0
    set previous {}
    foreach flop $order {
        set flop [lreplace $flop 1 2 {*}[centre [$block findInst [lindex $flop 0]]]]
        set length [expr {[llength $previous] ? [hop $previous $flop] : 0.0}]
        set worst [expr {max($worst, $length)}]
        lassign $flop name x y clock
        lappend record [join [list $chain $position $name $clock [format %.3f $x] [format %.3f $y] [format %.3f $length]] \t]
        set previous $flop
        incr position
    }
    puts "chain [expr {$scan_port_base + $chain}]: $position flops, worst hop [format %.2f $worst] um"
}

# The chain definition follows the repaired order.
set file [open $chain_record w]
puts $file "chain\tposition\tinstance\tclock\tx_um\ty_um\thop_um"
puts $file [join $record \n]
close $file
