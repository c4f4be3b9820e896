# TOP OUTLINE
# The tiles set the width: a row of eight with their channels, plus the west and
# east ends.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldr_tile"} continue
    if {![regexp {gen_port\\?\[([0-9]+)\\?\]} [$inst getName] -> port]} { error "tile [$inst getName] has no port index" }
    lappend tiles [list $port $inst]
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != $tile_count} { error "found [llength $tiles] tiles" }
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($unit)}]
set tile_height [expr {[$tile_master getHeight] / double($unit)}]
set tile_pitch [expr {floor(($tile_width + $tile_channel) / $macro_grid_x) * $macro_grid_x}]

set row_width [expr {($tile_count - 1) * $tile_pitch + $tile_width}]
set die_width [expr {ceil(($west_end + $row_width + $east_end) / $macro_grid_x) * $macro_grid_x}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts "top die [format %.3f $die_width] x [format %.3f $die_height] um, tile pitch [format %.3f $tile_pitch] um"

# TILES
# One row, 2 um above the south core edge, all R0.
set tile_x0 [expr {ceil(($core_margin + $west_end) / $macro_grid_x) * $macro_grid_x}]
set tile_y [expr {$core_margin + $tile_lift}]
set index 0
foreach tile $tiles {
    set x [expr {$tile_x0 + $index * $tile_pitch}]
    place_macro -macro_name [$tile getName] -location [list $x $tile_y] -orientation R0 -exact
    $tile setPlacementStatus FIRM
    incr index
}
set tile_top [expr {$tile_y + $tile_height}]

# SRAMS
# Centred over tiles 3 and 4, each pin edge facing a logic channel of its own.
# SRAM0 (R0) turns its pins west to the logic over tile 3 and stands back to
# back with SRAM1 (MY), half a micron apart, since edges 14 nm apart broke the
# spacing rule. SRAM1 turns its pins east into the channel before SRAM2 (MY),
# whose pins face the logic over tile 4. Two pin edges facing one channel
# overflowed it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    if {![regexp {gen_sram\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} { error "SRAM [$inst getName] has no index" }
    lappend srams [list $index $inst]
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($unit)}]
set sram_height [expr {[$sram_master getHeight] / double($unit)}]
set group_width [expr {3 * $sram_width + $sram_channel}]
set centre [expr {$tile_x0 + 3.5 * $tile_pitch + $tile_width / 2}]
set sram_x0 [expr {round(($centre - $group_width / 2) / $macro_grid_x) * $macro_grid_x}]
set sram_y [expr {ceil(($tile_top + $sram_lift) / $macro_grid_y) * $macro_grid_y}]
set sram_pitch [expr {(ceil($sram_width / $macro_grid_x) + 1) * $macro_grid_x}]
set sram_places [list \
    [list $sram_x0 R0 west] \
    [list [expr {$sram_x0 + $sram_pitch}] MY east] \
    [list [expr {$sram_x0 + $sram_pitch + $sram_width + $sram_channel}] MY east]]
set pin_edges {}
foreach sram $srams place $sram_places {
    lassign $place x orientation side
    set x [expr {round($x / $macro_grid_x) * $macro_grid_x}]
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orientation -exact
    $sram setPlacementStatus FIRM
    lappend pin_edges [list $sram $side]
}

# PLACEMENT KEEP-OUTS
# No cells right against the sides of the macros. Above a tile only a thin band
# stays clear, for the wires into its north pins. Below a tile nothing is placed
# down to the core edge: the lane pins join the tile's own output and input
# buffers by straight wires, and a row there would reach the grid only along its
# rails from the channels.
set halo [expr {int($macro_halo * $unit)}]
set pin_clearance [expr {int($tile_pin_clearance * $unit)}]
set core_bottom [expr {int($core_margin * $unit)}]
foreach macro [concat $tiles $srams] {
    set box [$macro getBBox]
    if {[lsearch -exact $tiles $macro] >= 0} {
        set y0 $core_bottom
        set y1 [expr {[$box yMax] + $pin_clearance}]
    } else {
        set y0 [expr {[$box yMin] - $halo}]
        set y1 [expr {[$box yMax] + $halo}]
    }
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] $y0 [expr {[$box xMax] + $halo}] $y1
}

# ROWS CLEAR OF THE MACROS
# Rows in the band above a tile, or under it, are cut over the tile's width and
# keep-out, so that the power grid leaves those bands to the wires into the pins,
# and the pieces left in the channels keep their taps. Rows in an SRAM's keep-out
# go too, or their rails would touch its edges.
set bands {}
foreach tile $tiles {
    set box [$tile getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    lappend bands [list $x0 $x1 $core_bottom [$box yMin]]
    lappend bands [list $x0 $x1 [$box yMax] [expr {[$box yMax] + $pin_clearance}]]
}
foreach sram $srams {
    set box [$sram getBBox]
    lappend bands [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
}
set cut_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set gaps {}
    foreach band $bands {
        lassign $band x0 x1 y0 y1
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        lappend gaps [list $x0 $x1]
    }
    if {![llength $gaps]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set start [$box xMin]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set piece 0
    foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap x0 x1
        set sites [expr {($x0 - $start) / $site_width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $site_width
            incr piece
        }
        set start [expr {$start + int(ceil(double($x1 - $start) / $site_width)) * $site_width}]
    }
    set sites [expr {($end - $start) / $site_width}]
    if {$sites > 0} { odb::dbRow_create $block ${name}_$piece $site $start $y $orient HORIZONTAL $sites $site_width }
    incr cut_count
}
puts "rows cut clear of the macros: $cut_count"

# SRAM PIN ACCESS
# A soft keep-out in front of each pin edge leaves its mouth to the wires that
# fan out of the 525 M4 pins; global placement keeps out of it, repair buffers
# may still go there.
set access [expr {int($sram_pin_access * $unit)}]
foreach edge $pin_edges {
    lassign $edge sram side
    set box [$sram getBBox]
    if {$side eq "west"} {
        set x0 [expr {[$box xMin] - $halo - $access}]
        set x1 [expr {[$box xMin] - $halo}]
    } else {
        set x0 [expr {[$box xMax] + $halo}]
        set x1 [expr {[$box xMax] + $halo + $access}]
    }
    set blockage [odb::dbBlockage_create $block $x0 [expr {[$box yMin] - $halo}] $x1 [expr {[$box yMax] + $halo}]]
    $blockage setSoft
}

# WEST END
# The register port, the TAP and their synchronizers on hclk and tck stay in a
# region at the west end, beside their pins. Their clk halves are left free, so
# that they stand by the remap manager and MBIST engine that they talk to.
set west_region [odb::dbRegion_create $block west_end]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region [expr {int($core_margin * $unit)}] [expr {int($core_margin * $unit)}] \
    [expr {int(($tile_x0 - $macro_halo - $west_gap) * $unit)}] [expr {int($core_top * $unit)}]
set west_group [odb::dbGroup_create $west_region west_end]
set west_count 0
foreach sta_inst [all_registers -clock [get_clocks {hclk tck}] -cells] {
    $west_group addInst [sta::sta_to_db_inst $sta_inst]
    incr west_count
}
puts "west end region: $west_count registers on hclk and tck"

# TOP PINS
# North: each port's words over its tile, clock and reset between ports 3 and 4.
# South: each tile's lanes under it in lane order, each with its credit and
# lane-down inputs, in the tile's own order. West: register port, TAP, then scan.
set edge_end 1.0
for {set port 0} {$port < $tile_count} {incr port} {
    set x [expr {$tile_x0 + $port * $tile_pitch}]
    set ports [concat rx_valid\[$port\] rx_ready\[$port\] [port_range rx_data [expr {640 * $port}] [expr {640 * $port + 639}]]]
    place_ports_along $ports north [expr {$x + $edge_end}] [expr {$x + $tile_width - $edge_end}] $pin_layer_north_south
}

# Each lane pin stands exactly under the tile pin that it joins, so that the
# connection is a straight wire on the pin layer with the port buffer beside it.
set lane_pins 0
foreach bterm [$block getBTerms] {
    if {![regexp {^lane_(data|valid|active|credit|down)\[} [$bterm getName]]} continue
    set tile_pin {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ldr_tile"} { set tile_pin $iterm }
    }
    if {![llength $tile_pin]} { error "lane pin [$bterm getName] reaches no tile" }
    set box [$tile_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / double($unit)}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer_north_south -location [list $x 0] -force_to_die_boundary
    incr lane_pins
}
puts "lane pins under their tile pins: $lane_pins"
set middle [expr {$tile_x0 + 3.5 * $tile_pitch + $tile_width / 2}]
place_ports_along clk north $middle $middle $pin_layer_north_south
place_ports_along rst_n north [expr {$middle + 2}] [expr {$middle + 2}] $pin_layer_north_south

set west_ports [concat hclk hresetn ahb_hsel [port_bits ahb_haddr] [port_bits ahb_htrans] ahb_hwrite \
    [port_bits ahb_hsize] [port_bits ahb_hburst] [port_bits ahb_hprot] [port_bits ahb_hwdata] ahb_hready \
    [port_bits ahb_hrdata] ahb_hreadyout ahb_hresp ahb_irq \
    tck trst_n tap_tms tap_tdi tap_tdo \
    test_mode scan_en [port_bits scan_in] [port_bits scan_out]]
place_ports_along $west_ports west [expr {$die_height - 5}] 5 $pin_layer_east_west
