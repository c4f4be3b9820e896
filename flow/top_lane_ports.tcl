# LANE PORTS
# Each lane pin stands under the tile pin that it joins, and the tile drives or
# receives it through its own port buffer. A second buffer in the top would need
# rows under the tiles, which reach the grid only along their rails, so the port
# buffers of the lane pins come out again.
set block [ord::get_db_block]
set lane_buffers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^lane_(data|valid|active|credit|down)\[} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend lane_buffers [$inst getName] }
    }
}
if {[llength $lane_buffers] != 5376} { error "found [llength $lane_buffers] lane port buffers, expected 5376" }
remove_buffers {*}$lane_buffers

set unbuffered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^lane_(data|valid|active|credit|down)\[} [$bterm getName]]} continue
    set loads [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
    if {$loads ne "ldr_tile"} { error "lane port [$bterm getName] joins $loads" }
    incr unbuffered
}
puts "lane ports joined straight to their tile pins: $unbuffered"

# LANE OUTPUTS KEPT FROM REPAIR
# A lane output meets its hold inside the tile, behind the tile's delay cell, and
# its net must stay a bare wire from tile pin to die pin. Its hold slack at FF
# rests on which top register the port budget takes as its reference, so a new
# clock tree can leave it a few ps over the hold margin, and hold repair then
# buffers it to keep more in hand. The nets are therefore kept from every repair.
set kept 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^lane_(data|valid|active)\[} [$bterm getName]]} continue
    [$bterm getNet] setDoNotTouch 1
    incr kept
}
puts "lane output nets kept from repair: $kept"
