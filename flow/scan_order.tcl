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

# Flops in bins of scan_cluster_bin um that touch, corners included, form one
# cluster. The clusters are visited west to east by their westmost flops, and each is
# walked in columns one band wide, up and down in turn, so that a chain leaves a
# cluster at its east side; only the hops between clusters are long.
proc root {parent key} {
    while {[dict get $parent $key] ne $key} { set key [dict get $parent $key] }
    return $key
}

proc cluster_order {flops} {
    set size $::scan_cluster_bin
    set members {}
    set index 0
    foreach flop $flops {
        dict lappend members [list [expr {int(floor([lindex $flop 1] / $size))}] [expr {int(floor([lindex $flop 2] / $size))}]] $index
        incr index
    }
    set parent {}
    foreach key [dict keys $members] { dict set parent $key $key }
    foreach key [dict keys $members] {
        lassign $key bx by
        foreach {dx dy} {1 -1 1 0 1 1 0 1} {
            set other [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {![dict exists $members $other]} continue
            set a [root $parent $key]
            set b [root $parent $other]
            if {$a ne $b} { dict set parent $a $b }
        }
    }
    set clusters {}
    dict for {key indices} $members {
        dict lappend clusters [root $parent $key] {*}$indices
    }
    set ranked {}
    dict for {name indices} $clusters {
        set west 1e9
        foreach i $indices { set west [expr {min($west, [lindex $flops $i 1])}] }
        lappend ranked [list $west [lmap i $indices { lindex $flops $i }]]
    }
    puts "scan clusters: [llength $ranked]"

    set order {}
    foreach cluster [lsort -real -index 0 $ranked] {
        set columns {}
        foreach flop [lindex $cluster 1] {
            dict lappend columns [expr {int(floor([lindex $flop 1] / $::scan_band_height))}] $flop
        }
        # Of the two ways to start the first column, the one nearer the chain's
        # last flop is taken.
        set best {}
        foreach start_up {0 1} {
            set up $start_up
            set walk {}
            foreach column [lsort -integer [dict keys $columns]] {
                set run [lsort -real -index 2 [dict get $columns $column]]
                if {!$up} { set run [lreverse $run] }
                lappend walk {*}$run
                set up [expr {!$up}]
            }
            set entry [expr {[llength $order] ? [hop [lindex $order end] [lindex $walk 0]] : 0.0}]
            if {![llength $best] || $entry < [lindex $best 0]} { set best [list $entry $walk] }
        }
        lappend order {*}[lindex $best 1]
    }
    return $order
}
