source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] pins.tcl]

read_verilog $build_dir/synth.v
link_design $level
read_flow_constraints
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# CELL AREA AFTER SCAN AND PLACEMENT
# Each DFFHQN counts as the SDFH of equal drive that replaces it, and the growth
# seen in placement is added, so that the placed core has the set utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_$suffix]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
puts "cell area after scan: [format %.1f $cell_area] um2"
set cell_area [expr {$cell_area * $placement_growth}]

set site_width 0.054
set row_height 0.27
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($unit * $unit)}]

if {$level eq "ldr_tile"} {
    # TILE OUTLINE
    # Solve core area = (cells + taps) / utilization; taps depend on the core's size.
    set core_area [expr {$cell_area / $utilization}]
    for {set i 0} {$i < 5} {incr i} {
        set width [expr {sqrt($core_area / $aspect_ratio)}]
        set height [expr {$core_area / $width}]
        set taps [expr {($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
        set core_area [expr {($cell_area + $taps * $tap_area) / $utilization}]
    }
    set core_width [expr {ceil($width / $site_width / 2) * 2 * $site_width}]
    set core_height [expr {ceil($height / $row_height / 2) * 2 * $row_height}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    puts "tile die [format %.3f $die_width] x [format %.3f $die_height] um"
    initialize_floorplan -site $site \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
    source $platform/openRoad/make_tracks.tcl

    # TILE PINS
    # North: test and reset pins, words in slice order with the clock at the middle,
    # then the remap handshake. South: one group a lane, in lane order.
    set middle [expr {$die_width / 2}]
    set gap 0.5
    set edge_end 1.0
    set west_ports [concat [port_bits scan_in] [port_bits scan_out] scan_en test_mode rst_n in_valid in_ready \
        [port_range in_data 0 319]]
    set east_ports [concat [port_range in_data 320 639] stall build [port_bits build_mask] commit drained built \
        [port_bits lane_down_q]]
    place_ports_along $west_ports north $edge_end [expr {$middle - $gap}] $pin_layer_north_south
    place_ports_along clk north $middle $middle $pin_layer_north_south
    place_ports_along $east_ports north [expr {$middle + $gap}] [expr {$die_width - $edge_end}] $pin_layer_north_south

    set lane_ports {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend lane_ports {*}[port_range lane_data [expr {80 * $lane}] [expr {80 * $lane + 79}]] \
            lane_valid\[$lane\] lane_active\[$lane\] lane_credit\[$lane\] lane_down\[$lane\]
    }
    place_ports_along $lane_ports south $edge_end [expr {$die_width - $edge_end}] $pin_layer_north_south
} else {
    source [file join [file dirname [info script]] top_floorplan.tcl]
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $row_halo_y

# Taps that fall in a macro's keep-out go, since no cell can stand beside them.
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "taps in keep-outs removed: $removed"

save_checkpoint 1_floorplan
