# LANE PIN BUFFERS
# Each lane port's buffer goes right over its pin, in one of the three rows
# nearest the south edge in turn, so that the 672 buffers under a tile stand
# side by side and each joins its pin and its tile pin with short wires.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set row_height 0.27
set site_width 0.054
set core_x [expr {$core_margin}]
set lane_ports {}
foreach bterm [$block getBTerms] {
    if {![regexp {^lane_(data|valid|active|credit|down)\[} [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend lane_ports [list [expr {([$box xMin] + [$box xMax]) / 2 / $unit}] $bterm]
}

set lane_buffers {}
set index 0
foreach entry [lsort -real -index 0 $lane_ports] {
    lassign $entry x bterm
    set buffer {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { set buffer $inst }
    }
    if {![llength $buffer]} { error "lane port [$bterm getName] has no port buffer" }
    set width [expr {[[$buffer getMaster] getWidth] / $unit}]
    set left [expr {$core_x + round(($x - $width / 2 - $core_x) / $site_width) * $site_width}]
    set y [expr {$core_margin + ($index % 3) * $row_height}]
    $buffer setOrient [expr {$index % 2 ? "MX" : "R0"}]
    $buffer setLocation [expr {int(round($left * $unit))}] [expr {int(round($y * $unit))}]
    $buffer setPlacementStatus PLACED
    lappend lane_buffers $buffer
    incr index
}
puts "lane port buffers placed over their pins: [llength $lane_buffers]"
