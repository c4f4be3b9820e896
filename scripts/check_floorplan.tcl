set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source [file join [file dirname [info script]] .. flow session.tcl]
# The placed design unless a later checkpoint is named (10_finish for the routed one).
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_detail_place"}]
open_checkpoint $stage
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc figure {name value} { puts [format "%-34s %s" $name $value] }
proc expect {name value ok} {
    figure $name $value
    if {!$ok} {
        puts "MISS $name"
        incr ::misses
    }
}
proc um {dbu} { expr {$dbu / $::unit} }
proc pin_centre {name} {
    set bterm [$::block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_side {name} {
    lassign [pin_centre $name] x y
    set die [$::block getDieArea]
    set gaps [list [expr {$y - [um [$die yMin]]}] south [expr {[um [$die yMax]] - $y}] north \
        [expr {$x - [um [$die xMin]]}] west [expr {[um [$die xMax]] - $x}] east]
    lindex [lsort -real -stride 2 -index 0 $gaps] 1
}
# Pins all on one side, in increasing x (north, south) or decreasing y (west).
proc in_order {names side} {
    set previous ""
    foreach name $names {
        if {[pin_side $name] ne $side} { return 0 }
        lassign [pin_centre $name] x y
        set along [expr {$side eq "west" || $side eq "east" ? -$y : $x}]
        if {$previous ne "" && $along <= $previous} { return 0 }
        set previous $along
    }
    return 1
}
proc bits {name low high} { set list {}; for {set i $low} {$i <= $high} {incr i} { lappend list "$name\[$i\]" }; return $list }

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } elseif {[$master getType] ne "CORE_SPACER"} { set cell_area [expr {$cell_area + $area}] }
}
set placed_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
# The core is sized for the utilization at placement; the tree and the repairs
# behind it add to that, so later stages only report it.
if {$level eq "ldr_tile" && $stage eq "6_detail_place"} {
    expect utilization_pct [format %.1f $placed_utilization] [expr {abs($placed_utilization - 100 * $utilization) <= 2.0}]
} else {
    figure utilization_pct [format %.1f $placed_utilization]
}

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set wanted [expr {$level eq "ldr_tile" ? "M6" : "M7"}]
expect signal_top_layer $top_signal [expr {$top_signal eq $wanted}]
set supply_layers {}
foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] } }
    }
}
set supply_layers [lsort -unique $supply_layers]
set wanted [expr {$level eq "ldr_tile" ? "M7" : "M9"}]
expect supply_pin_layers $supply_layers [expr {$supply_layers eq $wanted}]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [string range $top_signal 1 end]} { incr high_pins }
        }
    }
}
expect signal_pins_above_top_layer $high_pins [expr {$high_pins == 0}]

# ROUTED LAYERS
# On the routed design, the final DEF's signal and clock wires stay at or below the
# level's top layer.
if {$stage eq "10_finish"} {
    set top_level [string range $top_signal 1 end]
    set def [open $build_dir/final.def]
    set in_nets 0
    set layers {}
    while {[gets $def line] >= 0} {
        if {[regexp {^NETS } $line]} { set in_nets 1; continue }
        if {[regexp {^END NETS} $line]} break
        if {!$in_nets} continue
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} $line] { dict incr layers $layer }
    }
    close $def
    set high 0
    dict for {layer count} $layers { if {[string range $layer 1 end] > $top_level} { incr high $count } }
    expect routed_layers [lsort [dict keys $layers]] [expr {[dict size $layers] > 0}]
    expect routes_above_top_layer $high [expr {$high == 0}]
}

# PINS
set die [$block getDieArea]
set middle [expr {[um [expr {[$die xMin] + [$die xMax]}]] / 2}]
if {$level eq "ldr_tile"} {
    expect words_north_in_slice_order [in_order [bits in_data 0 639] north] [in_order [bits in_data 0 639] north]
    set lanes {}
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend lanes {*}[bits lane_data [expr {80 * $lane}] [expr {80 * $lane + 79}]] lane_valid\[$lane\] lane_active\[$lane\] lane_credit\[$lane\] lane_down\[$lane\]
    }
    expect lanes_south_in_lane_order [in_order $lanes south] [in_order $lanes south]
    lassign [pin_centre clk] x y
    set offset [expr {abs($x - $middle)}]
    expect clock_pin_from_north_middle_um [format %.2f $offset] [expr {[pin_side clk] eq "north" && $offset <= 1.0}]
} else {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ldr_tile"} continue
        regexp {gen_port\\?\[([0-9]+)\\?\]} [$inst getName] -> port
        lappend tiles [list $port $inst]
    }
    set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
    set over_tile 1
    set ordered 1
    set previous_port ""
    foreach tile $tiles port {0 1 2 3 4 5 6 7} {
        set box [$tile getBBox]
        set words [concat rx_valid\[$port\] rx_ready\[$port\] [bits rx_data [expr {640 * $port}] [expr {640 * $port + 639}]]]
        set lanes {}
        for {set lane [expr {8 * $port}]} {$lane < 8 * $port + 8} {incr lane} {
            lappend lanes {*}[bits lane_data [expr {80 * $lane}] [expr {80 * $lane + 79}]] lane_valid\[$lane\] lane_active\[$lane\] lane_credit\[$lane\] lane_down\[$lane\]
        }
        if {![in_order $words north] || ![in_order $lanes south]} { set ordered 0 }
        foreach name [concat $words $lanes] {
            set x [lindex [pin_centre $name] 0]
            if {$x < [um [$box xMin]] || $x > [um [$box xMax]]} { set over_tile 0 }
        }
    }
    expect port_and_lane_pins_in_order $ordered $ordered
    expect port_and_lane_pins_over_their_tile $over_tile $over_tile

    # Lane outputs leave through the tiles' own port buffers, so each such net joins
    # its pin to one tile pin and nothing else. Lane inputs may carry hold buffers,
    # which can only stand in the channels.
    set lane_outputs 0
    set lane_outputs_with_cells 0
    set lane_inputs_with_cells 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^lane_(data|valid|active|credit|down)\[} [$bterm getName]]} continue
        set masters [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr lane_outputs
            if {$masters ne "ldr_tile"} { incr lane_outputs_with_cells }
        } elseif {$masters ne "ldr_tile"} {
            incr lane_inputs_with_cells
        }
    }
    expect lane_outputs_with_cells $lane_outputs_with_cells [expr {$lane_outputs == 5248 && $lane_outputs_with_cells == 0}]
    figure lane_inputs_with_hold_buffers $lane_inputs_with_cells
    set west 1
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(ahb_|tap_|scan_|hclk|hresetn|tck|trst_n|test_mode)} $name] && [pin_side $name] ne "west"} { set west 0 }
    }
    expect register_tap_scan_pins_west $west $west
    set east_of_3 [um [[[lindex $tiles 3] getBBox] xMax]]
    set west_of_4 [um [[[lindex $tiles 4] getBBox] xMin]]
    lassign [pin_centre clk] x y
    expect clock_pin_between_ports_3_and_4 [format %.2f $x] [expr {[pin_side clk] eq "north" && $x > $east_of_3 && $x < $west_of_4}]

    # MACROS
    set core_bottom [um [$core yMin]]
    set lifts {}
    set orients {}
    foreach tile $tiles { lappend lifts [format %.2f [expr {[um [[$tile getBBox] yMin]] - $core_bottom}]]; lappend orients [$tile getOrient] }
    expect tile_lift_um [lsort -unique $lifts] [expr {[llength [lsort -unique $lifts]] == 1 && abs([lindex $lifts 0] - 2.0) <= 0.05}]
    expect tile_orientation [lsort -unique $orients] [expr {[lsort -unique $orients] eq "R0"}]
    set widest 0.0
    for {set i 1} {$i < [llength $tiles]} {incr i} {
        set gap [expr {[um [[[lindex $tiles $i] getBBox] xMin]] - [um [[[lindex $tiles [expr {$i - 1}]] getBBox] xMax]]}]
        set widest [expr {max($widest, $gap)}]
    }
    expect widest_channel_um [format %.3f $widest] [expr {$widest <= 12.0}]
    set facing {}
    set narrowest 1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
        set orient [$inst getOrient]
        lappend facing $orient
        set box [$inst getBBox]
        # The pins are on the left edge of the master, so east after MY.
        set side [expr {$orient eq "MY" ? "east" : "west"}]
        set edge [um [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
        set room 1e9
        foreach other [$block getInsts] {
            set master [$other getMaster]
            if {$other eq $inst || ![$master isBlock]} continue
            set obox [$other getBBox]
            if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
            if {$side eq "west" && [$obox xMax] <= [$box xMin]} { set room [expr {min($room, $edge - [um [$obox xMax]])}] }
            if {$side eq "east" && [$obox xMin] >= [$box xMax]} { set room [expr {min($room, [um [$obox xMin]] - $edge)}] }
        }
        set narrowest [expr {min($narrowest, $room)}]
    }
    expect sram_orientations [lsort $facing] [expr {[lsort -unique $facing] eq {MY R0}}]
    expect sram_pin_channel_um [format %.1f $narrowest] [expr {$narrowest >= 30.0}]
}

# KEEP-OUTS
set crowded 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set halo [expr {$macro_halo * $unit}]
    set vertical [expr {[[$macro getMaster] getName] eq "ldr_tile" ? 0 : $halo}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set ibox [$inst getBBox]
        if {[$ibox xMax] > [$box xMin] - $halo + 1 && [$ibox xMin] < [$box xMax] + $halo - 1 &&
            [$ibox yMax] > [$box yMin] - $vertical + 1 && [$ibox yMin] < [$box yMax] + $vertical - 1} { incr crowded }
    }
}
expect cells_in_macro_keepouts $crowded [expr {$crowded == 0}]

# SCAN CHAINS
# Each chain is traced from its scan_in pin through SI pins, buffers and lockup
# latches to its scan_out pin.
set clock_of {}
foreach clock $scan_clocks {
    foreach sta_inst [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set clock_of [[sta::sta_to_db_inst $sta_inst] getName] $clock
    }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set lengths {}
set worst_hop 0.0
set missing_lockups 0
set broken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set index [expr {$scan_port_base + $chain}]
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set previous {}
    set latch_since_previous 0
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        # Scan pins reached from this net through buffers and inverters of the repair.
        set next {}
        set nets [list $net]
        set ported 0
        while {[llength $nets]} {
            set nets [lassign $nets current]
            if {[lsearch -exact [lmap b [$current getBTerms] { $b getName }] scan_out\[$index\]] >= 0} { set ported 1 }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set master [[[$iterm getInst] getMaster] getName]
                if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                    lappend next $iterm
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        if {[llength $next] != 1} {
            set ended [expr {$ported && ![llength $next]}]
            break
        }
        set inst [[lindex $next 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match DLL* $master]} {
            set latch_since_previous 1
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set clock [dict get $clock_of [$inst getName]]
        if {[llength $previous]} {
            lassign [centre $inst] x y
            lassign [centre [lindex $previous 0]] px py
            set worst_hop [expr {max($worst_hop, abs($x - $px) + abs($y - $py))}]
            if {$clock ne [lindex $previous 1] && !$latch_since_previous} { incr missing_lockups }
        }
        set latch_since_previous 0
        set previous [list $inst $clock]
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    if {!$ended} { incr broken }
    if {$lockup_at_end && !$latch_since_previous} { incr missing_lockups }
    lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
expect scan_chain_count [llength $lengths] [expr {[llength $lengths] == $scan_chains && $broken == 0}]
expect scan_chain_lengths $lengths [expr {$shortest > 0 && ($longest - $shortest) <= 0.02 * $longest}]
expect scan_worst_hop_um [format %.2f $worst_hop] [expr {$worst_hop <= 15.0}]
expect scan_missing_lockups $missing_lockups [expr {$missing_lockups == 0}]

if {$level eq "ldr_top"} {
    # Tile chains pass between the top's scan pins.
    set wired 1
    proc reaches {net target} {
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets current]
            if {$current eq $target} { return 1 }
            if {[dict exists $seen $current]} continue
            dict set seen $current 1
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        return 0
    }
    foreach tile $tiles port {0 1 2 3 4 5 6 7} {
        for {set chain 0} {$chain < 4} {incr chain} {
            set index [expr {4 * $port + $chain}]
            if {![reaches [[$block findBTerm scan_in\[$index\]] getNet] [[$tile findITerm scan_in\[$chain\]] getNet]]} { set wired 0 }
            if {![reaches [[$tile findITerm scan_out\[$chain\]] getNet] [[$block findBTerm scan_out\[$index\]] getNet]]} { set wired 0 }
        }
    }
    expect tile_chains_on_scan_pins $wired $wired
}

if {$misses} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
