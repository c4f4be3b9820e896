# Bits of a port bus, or a single port, as the block names them, in index order.
proc port_bits {name} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} { return [list $port] }
        if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $port -> bit]} { lappend found [list $bit $port] }
    }
    if {![llength $found]} { error "no port named $name" }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

# Bits of a bus from one index to another.
proc port_range {name low high} {
    lmap bit [port_bits $name] { if {[regexp {\[([0-9]+)\]$} $bit -> index] && $index >= $low && $index <= $high} { set bit } else continue }
}

# Places ports in the order given, evenly from one end of a stretch of a die edge
# to the other, each on a track of the layer.
proc place_ports_along {ports edge from to layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set unit [$block getDbUnitsPerMicron]
    set xmax [expr {[$die xMax] / double($unit)}]
    set ymax [expr {[$die yMax] / double($unit)}]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {north south}} {
        set offset [expr {[lindex [$grid getGridPatternX 0] 0] / double($unit)}]
        set pitch [expr {[lindex [$grid getGridPatternX 0] 2] / double($unit)}]
    } else {
        set offset [expr {[lindex [$grid getGridPatternY 0] 0] / double($unit)}]
        set pitch [expr {[lindex [$grid getGridPatternY 0] 2] / double($unit)}]
    }
    set count [llength $ports]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    if {$count > 1 && abs($step) < 2 * $pitch} { error "[llength $ports] pins do not fit $from to $to on the $edge edge" }
    set index 0
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            north { set location [list $along $ymax] }
            south { set location [list $along 0] }
            west  { set location [list 0 $along] }
            east  { set location [list $xmax $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
