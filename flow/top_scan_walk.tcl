# A spanning forest of the flops, from the shortest hops up: Kruskal's method on
# the pairs closer than each radius in turn, found through a grid of that size.
# Flops that no pair within the last radius joins stay in trees of their own.
proc find_root {i} {
    upvar #0 scan_parent parent
    while {$parent($i) != $i} {
        set parent($i) $parent($parent($i))
        set i $parent($i)
    }
    return $i
}

proc spanning_forest {flops radii} {
    global scan_parent
    array unset scan_parent
    set count [llength $flops]
    for {set i 0} {$i < $count} {incr i} {
        set scan_parent($i) $i
        set x($i) [lindex $flops $i 1]
        set y($i) [lindex $flops $i 2]
    }
    set edges {}
    foreach radius $radii {
        array unset grid
        for {set i 0} {$i < $count} {incr i} {
            lappend grid([expr {int(floor($x($i) / $radius))}],[expr {int(floor($y($i) / $radius))}]) $i
        }
        set pairs {}
        foreach key [array names grid] {
            lassign [split $key ,] gx gy
            foreach {dx dy} {0 0 1 -1 1 0 1 1 0 1} {
                set other [expr {$gx + $dx}],[expr {$gy + $dy}]
                if {![info exists grid($other)]} continue
                set same [expr {$dx == 0 && $dy == 0}]
                foreach i $grid($key) {
                    foreach j $grid($other) {
                        if {$same && $j <= $i} continue
                        set length [expr {abs($x($i) - $x($j)) + abs($y($i) - $y($j))}]
                        if {$length <= $radius} { lappend pairs [list $length $i $j] }
                    }
                }
            }
        }
        foreach pair [lsort -real -index 0 $pairs] {
            lassign $pair length i j
            set a [find_root $i]
            set b [find_root $j]
            if {$a == $b} continue
            set scan_parent($a) $b
            lappend edges [list $i $j]
        }
    }
    return $edges
}

# Walks one tree so that each flop is at most three tree edges from the one
# before: a flop at even depth comes before its subtrees, one at odd depth after
# them. Children are visited nearest first.
proc tree_walk {flops neighbours root} {
    set order {}
    set stack [list [list $root -1 0 0]]
    while {[llength $stack]} {
        lassign [lindex $stack end] node parent depth expanded
        set stack [lreplace $stack[set stack {}] end end]
        if {$expanded} {
            lappend order $node
            continue
        }
        if {$depth % 2 == 0} { lappend order $node } else { lappend stack [list $node $parent $depth 1] }
        set children {}
        foreach child [dict get $neighbours $node] {
            if {$child == $parent} continue
            lappend children [list [hop [lindex $flops $node] [lindex $flops $child]] $child]
        }
        foreach child [lsort -real -decreasing -index 0 $children] {
            lappend stack [list [lindex $child 1] $node [expr {$depth + 1}] 0]
        }
    }
    return $order
}

# All flops of one clock in a single walk. The walk starts with the tree of the
# flop nearest the start. Every other tree stands more than the last radius
# from it, so it is walked from its flop nearest to the walk and put in beside
# that flop: the walk then crosses each gap where flops face each other, at two
# hops about as long as the gap. The tree with the narrowest gap goes in next.
proc forest_order {flops start radii} {
    set count [llength $flops]
    set neighbours {}
    for {set i 0} {$i < $count} {incr i} {
        dict set neighbours $i {}
        set x($i) [lindex $flops $i 1]
        set y($i) [lindex $flops $i 2]
    }
    foreach edge [spanning_forest $flops $radii] {
        lassign $edge i j
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
    }
    set trees {}
    for {set i 0} {$i < $count} {incr i} { dict lappend trees [find_root $i] $i }
    puts "scan trees: [dict size $trees]"

    set first {}
    set best_length 1e18
    for {set i 0} {$i < $count} {incr i} {
        set length [hop $start [lindex $flops $i]]
        if {$length < $best_length} { set best_length $length; set first $i }
    }
    set order [tree_walk $flops $neighbours $first]
    dict unset trees [find_root $first]

    # Each tree keeps its nearest pair to the walk, {gap flop flop_of_walk}, and
    # is searched again only against the flops that went in since.
    set size $::scan_forest_grid
    array unset cells
    set nearest {}
    dict for {tree members} $trees { dict set nearest $tree [list 1e18 {} {}] }
    set added $order
    while {[dict size $trees]} {
        array unset grid
        foreach j $added {
            set cell [expr {int(floor($x($j) / $size))}],[expr {int(floor($y($j) / $size))}]
            lappend grid($cell) $j
            lappend cells($cell) $j
        }
        dict for {tree members} $trees {
            lassign [dict get $nearest $tree] best_length best_root best_flop
            foreach i $members {
                set gx [expr {int(floor($x($i) / $size))}]
                set gy [expr {int(floor($y($i) / $size))}]
                foreach {dx dy} {0 0 -1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
                    if {![info exists grid([expr {$gx + $dx}],[expr {$gy + $dy}])]} continue
                    foreach j $grid([expr {$gx + $dx}],[expr {$gy + $dy}]) {
                        set length [expr {abs($x($i) - $x($j)) + abs($y($i) - $y($j))}]
                        if {$length < $best_length} { set best_length $length; set best_root $i; set best_flop $j }
                    }
                }
            }
            dict set nearest $tree [list $best_length $best_root $best_flop]
        }
        set next {}
        set gap 1e18
        dict for {tree pair} $nearest {
            if {[lindex $pair 0] < $gap} { set gap [lindex $pair 0]; set next $tree }
        }
        # A tree that no grid cell joins to the walk: the nearest flop anywhere.
        if {$next eq ""} {
            set next [lindex [dict keys $trees] 0]
            foreach i [dict get $trees $next] {
                foreach j $order {
                    set length [expr {abs($x($i) - $x($j)) + abs($y($i) - $y($j))}]
                    if {$length < $gap} { set gap $length; dict set nearest $next [list $length $i $j] }
                }
            }
        }
        lassign [dict get $nearest $next] gap root flop
        set walk [tree_walk $flops $neighbours $root]
        set end [lindex $walk end]

        # The tree goes in between the two flops of the walk, near its first
        # flop, that make the longer of its two new hops shortest, either way round.
        set position {}
        set k 0
        foreach j $order { dict set position $j $k; incr k }
        set last [expr {[llength $order] - 1}]
        set best 1e18
        foreach i [list $root $end] {
            set gx [expr {int(floor($x($i) / $size))}]
            set gy [expr {int(floor($y($i) / $size))}]
            foreach {dx dy} {0 0 -1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
                set cell [expr {$gx + $dx}],[expr {$gy + $dy}]
                if {![info exists cells($cell)]} continue
                foreach j $cells($cell) {
                    set k [dict get $position $j]
                    foreach {a b} [list $k [expr {$k + 1}] [expr {$k - 1}] $k] {
                        if {$a < 0 || $b > $last + 1} continue
                        set from [expr {$a >= 0 ? [lindex $order $a] : {}}]
                        set to [expr {$b <= $last ? [lindex $order $b] : {}}]
                        foreach {head tail} [list $root $end $end $root] {
                            set in [expr {$from ne "" ? abs($x($from) - $x($head)) + abs($y($from) - $y($head)) : 0.0}]
                            set out [expr {$to ne "" ? abs($x($tail) - $x($to)) + abs($y($tail) - $y($to)) : 0.0}]
                            set cost [expr {max($in, $out) + 1e-3 * ($in + $out)}]
                            if {$cost < $best} { set best $cost; set at $b; set turn [expr {$head ne $root}] }
                        }
                    }
                }
            }
        }
        if {$best == 1e18} {
            set at [expr {[dict get $position $flop] + 1}]
            set turn 0
        }
        if {$turn} { set walk [lreverse $walk] }
        set order [linsert $order $at {*}$walk]
        puts "scan tree of [llength $walk] flops joined across [format %.1f $gap] um"
        dict unset trees $next
        dict unset nearest $next
        set added $walk
    }
    return [lmap i $order { lindex $flops $i }]
}

# Each hop over the limit is taken out by turning round the stretch after it or
# before it, where both new hops at the stretch's ends meet the limit; a stretch
# never crosses a change of clock. Of the stretches that do, the one with the
# shortest new hops is taken.
proc untangle {order limit} {
    set count [llength $order]
    set run 0
    set runs {}
    for {set i 0} {$i < $count} {incr i} {
        if {$i > 0 && [lindex $order $i 3] ne [lindex $order [expr {$i - 1}] 3]} { incr run }
        lappend runs $run
    }
    for {set pass 0} {$pass < 4} {incr pass} {
        set turned 0
        for {set i 1} {$i < $count} {incr i} {
            set a [lindex $order [expr {$i - 1}]]
            set b [lindex $order $i]
            if {[hop $a $b] <= $limit || [lindex $runs $i] != [lindex $runs [expr {$i - 1}]]} continue
            set best 1e18
            set span {}
            # the stretch i..j
            for {set j $i} {$j < $count && [lindex $runs $j] == [lindex $runs $i]} {incr j} {
                set first [hop $a [lindex $order $j]]
                if {$first > $limit} continue
                set second [expr {$j + 1 < $count ? [hop $b [lindex $order [expr {$j + 1}]]] : 0.0}]
                if {$second > $limit} continue
                if {$first + $second < $best} { set best [expr {$first + $second}]; set span [list $i $j] }
            }
            # the stretch j..i-1
            for {set j [expr {$i - 1}]} {$j >= 0 && [lindex $runs $j] == [lindex $runs [expr {$i - 1}]]} {incr j -1} {
                set second [hop [lindex $order $j] $b]
                if {$second > $limit} continue
                set first [expr {$j > 0 ? [hop [lindex $order [expr {$j - 1}]] $a] : 0.0}]
                if {$first > $limit} continue
                if {$first + $second < $best} { set best [expr {$first + $second}]; set span [list $j [expr {$i - 1}]] }
            }
            if {![llength $span]} continue
            lassign $span from to
            set order [concat [lrange $order 0 [expr {$from - 1}]] [lreverse [lrange $order $from $to]] [lrange $order [expr {$to + 1}] end]]
            incr turned
        }
        if {!$turned} break
    }
    return $order
}

# Register groups that global placement left apart are drawn together before the
# walk. Trees join the largest one, nearest first. Where a tree's nearest flop
# stands more than the last radius but at most scan_gap_reach from the flops
# already joined, a small tree moves as a whole to within scan_gap_target of
# them. A large one and the flops that it faces meet halfway, each flop moving
# less the farther it stands from the facing pair, so that no hop inside a group
# grows by much. A tree that moves is joined to the walk by ordinary hops instead
# of two across the gap.
proc close_gaps {flops radii} {
    set count [llength $flops]
    for {set i 0} {$i < $count} {incr i} {
        set x($i) [lindex $flops $i 1]
        set y($i) [lindex $flops $i 2]
    }
    spanning_forest $flops $radii
    set trees {}
    for {set i 0} {$i < $count} {incr i} { dict lappend trees [find_root $i] $i }
    set joined {}
    dict for {tree members} $trees {
        if {[llength $members] > [llength $joined]} { set joined $members; set largest $tree }
    }
    dict unset trees $largest

    set size $::scan_forest_grid
    set moved {}
    while {[dict size $trees]} {
        array unset grid
        foreach j $joined { lappend grid([expr {int(floor($x($j) / $size))}],[expr {int(floor($y($j) / $size))}]) $j }
        set gap 1e18
        dict for {tree members} $trees {
            foreach i $members {
                set gx [expr {int(floor($x($i) / $size))}]
                set gy [expr {int(floor($y($i) / $size))}]
                foreach {dx dy} {0 0 -1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
                    if {![info exists grid([expr {$gx + $dx}],[expr {$gy + $dy}])]} continue
                    foreach j $grid([expr {$gx + $dx}],[expr {$gy + $dy}]) {
                        set length [expr {abs($x($i) - $x($j)) + abs($y($i) - $y($j))}]
                        if {$length < $gap} { set gap $length; set next $tree; set a $i; set b $j }
                    }
                }
            }
        }
        if {$gap > $::scan_gap_reach} break
        set members [dict get $trees $next]
        # A small tree is drawn to a flop with close neighbours, so that the walk
        # can enter and leave it at two places.
        if {[llength $members] <= $::scan_gap_small} {
            set gx [expr {int(floor($x($a) / $size))}]
            set gy [expr {int(floor($y($a) / $size))}]
            set anchor 1e18
            foreach {dx dy} {0 0 -1 -1 -1 0 -1 1 0 -1 0 1 1 -1 1 0 1 1} {
                if {![info exists grid([expr {$gx + $dx}],[expr {$gy + $dy}])]} continue
                foreach j $grid([expr {$gx + $dx}],[expr {$gy + $dy}]) {
                    set length [expr {abs($x($a) - $x($j)) + abs($y($a) - $y($j))}]
                    if {$length >= $anchor} continue
                    set close 0
                    foreach k $grid([expr {int(floor($x($j) / $size))}],[expr {int(floor($y($j) / $size))}]) {
                        if {$k != $j && abs($x($k) - $x($j)) + abs($y($k) - $y($j)) <= $::scan_gap_target / 2} { incr close }
                    }
                    if {$close >= 2} { set anchor $length; set b $j }
                }
            }
            if {$anchor < 1e18} { set gap $anchor }
        }
        set shift [expr {$gap - $::scan_gap_target}]
        if {$shift > 0} {
            set ux [expr {($x($b) - $x($a)) / $gap}]
            set uy [expr {($y($b) - $y($a)) / $gap}]
            set ax $x($a)
            set ay $y($a)
            set bx $x($b)
            set by $y($b)
            if {[llength $members] <= $::scan_gap_small} {
                foreach i $members {
                    set x($i) [expr {$x($i) + $shift * $ux}]
                    set y($i) [expr {$y($i) + $shift * $uy}]
                    dict set moved $i 1
                }
            } else {
                foreach i $members {
                    set weight [expr {1.0 - (abs($x($i) - $ax) + abs($y($i) - $ay)) / $::scan_gap_spread}]
                    if {$weight <= 0} continue
                    set x($i) [expr {$x($i) + 0.5 * $shift * $weight * $ux}]
                    set y($i) [expr {$y($i) + 0.5 * $shift * $weight * $uy}]
                    dict set moved $i 1
                }
                foreach j $joined {
                    set weight [expr {1.0 - (abs($x($j) - $bx) + abs($y($j) - $by)) / $::scan_gap_spread}]
                    if {$weight <= 0} continue
                    set x($j) [expr {$x($j) - 0.5 * $shift * $weight * $ux}]
                    set y($j) [expr {$y($j) - 0.5 * $shift * $weight * $uy}]
                    dict set moved $j 1
                }
            }
            puts "scan gap of [format %.1f $gap] um closed at ([format %.1f $ax], [format %.1f $ay]), [llength $members] flops"
        }
        lappend joined {*}$members
        dict unset trees $next
    }
    puts "scan flops moved to close gaps: [dict size $moved]"
    set result {}
    for {set i 0} {$i < $count} {incr i} { lappend result [lreplace [lindex $flops $i] 1 2 $x($i) $y($i)] }
    return $result
}
