# LANE OUTPUT DELAY CELLS
# Each lane output leaves the tile through one delay cell ahead of its port
# buffer. The top's registers arrive later than the tile's flops at the fast
# corner, and under the tile the top has no room for hold buffers, so the tile
# holds its lane outputs past its own clock (see the tile's constraints). One
# delay cell (about 35 ps at FF, 75 ps at SS) does what four or five small
# buffers of hold repair would. The cells are kept from timing repair, which
# would otherwise remove them as buffers in setup repair.
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
unset_dont_use [get_lib_cells */$lane_delay_cell]
set lane_delays {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {![regexp {^lane_(data|valid|active)\[} [$bterm getName]]} continue
    set buffer {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {![llength $buffer] || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "lane output [$bterm getName] has no port buffer"
    }
    lassign [$buffer getLocation] x y
    set delay [insert_buffer -buffer_cell $lane_delay_cell -load_pins [get_pins [$buffer getName]/A] \
        -location [list [expr {$x / $unit}] [expr {$y / $unit}]] -buffer_name lane_delay -net_name lane_delay]
    lappend lane_delays [$block findInst [get_full_name $delay]]
}
foreach inst $lane_delays {
    if {$inst eq "NULL" || $inst eq ""} { error "a lane delay cell was not found after insertion" }
    $inst setDoNotTouch 1
}
set_dont_use [get_lib_cells */$lane_delay_cell]
puts "lane output delay cells inserted: [llength $lane_delays]"
