# ECO ON THE ROUTED DESIGN: PORT PATHS BEHIND IDLE HOLD BUFFERS
#
# Hold repair before the clock tree was routed put buffers in front of registers
# that take input ports. On the routed tree many of them are no longer needed for
# hold, but they cost setup at the slow corner, where the port budgets are tight.
# This stage takes out hold buffers that stand in a single-load chain right before
# such a register's data pin, until the register's slow-corner setup slack reaches
# eco_port_setup_target, while its fast-corner hold slack stays above
# eco_port_hold_floor. Each SRAM clock pin also gets a leaf of its own here, and a
# short scan run that the chain enters and leaves across a gap moves beside its
# chain neighbours. The touched nets are routed again in detail.
#
# The targets are set above zero on purpose: this session times both corners with
# one reference register for the port budgets, which sign-off picks per corner, and
# the extraction differs from sign-off's; the last full sign-off run put the slow
# reference 12 ps later than this session does.
set both_corners 1
set repair_stage 1
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 9_detail_route
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# Estimated change per buffer taken out, in ps: the gain at the slow corner is the
# buffer's delay on the endpoint's worst path; the loss at the fast corner is taken
# as its delay on the worst early path through it and this much more, for the load
# that moves to the driver.
set eco_fast_cost_pad 4.0

# Extracted wires for both corners, as the finish reads them.
proc eco_timing {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build_dir/eco.spef
    read_flow_constraints
    set_propagated_clock [all_clocks]
    foreach corner $::session_corners { read_spef -corner $corner $::build_dir/eco.spef }
}

# Data pins of registers that a port reaches, with the slow-corner setup slack.
proc eco_port_endpoints {target} {
    set found {}
    foreach end [find_timing_paths -from [all_inputs] -path_delay max -scenes SS \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max $target] {
        set pin [get_property $end endpoint]
        dict set found [get_full_name $pin] [list $pin [get_property $end slack] $end]
    }
    return $found
}

# Hold buffers on the endpoint's worst path, nearest the pin first.
proc eco_hold_buffers {end} {
    set found {}
    foreach point [lreverse [get_property $end points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq ""} continue
        if {[string match hold* [get_full_name $inst]] && [regexp {^(BUF|HB)} [get_property [get_lib_cells -of_objects $inst] name]]} {
            lappend found $inst
        }
    }
    return $found
}

# Delay of a buffer's arc at one scene, in ps, from the worst path through it.
proc eco_buffer_delay {inst scene side} {
    set in [get_pins -of_objects $inst -filter "direction == input"]
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set ends [find_timing_paths -through $out -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return "" }
    set at_in ""
    set at_out ""
    foreach point [get_property [lindex $ends 0] points] {
        set name [get_full_name [get_property $point pin]]
        if {$name eq [get_full_name $in]} { set at_in [get_property $point arrival] }
        if {$name eq [get_full_name $out]} { set at_out [get_property $point arrival] }
    }
    if {$at_in eq "" || $at_out eq ""} { return "" }
    expr {$at_out - $at_in}
}

# A delay cell ahead of the buffer would drive the buffer's own wire once the
# buffer is out. On a long wire that costs more than the buffer's delay: one
# HB1xp67 on a 30 um wire to a tile pin took 106 ps.
set eco_weak_driver_wire_um 10.0

proc eco_weak_driver_on_long_wire {inst_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { return 1 }
    set in_net "NULL"
    set out_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    if {$in_net eq "NULL" || $out_net eq "NULL"} { return 1 }
    set driver [$in_net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    if {![string match HB* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set wire [$out_net getWire]
    if {$wire eq "NULL"} { return 0 }
    expr {[$wire getLength] / double([$block getDbUnitsPerMicron]) > $::eco_weak_driver_wire_um}
}

eco_timing
set before_setup [sta::worst_slack -max]
set before_hold [sta::worst_slack -min]

# Each endpoint's fast hold slack is tracked as buffers come out; a buffer that
# feeds several endpoints comes out only if every one of them keeps the floor.
set removals {}
set removed {}
set hold_left {}
set touched {}
set planned 0
set short 0
set endpoints [eco_port_endpoints $eco_port_setup_target]
set order [lsort -real -index 0 [lmap {name entry} $endpoints { list [lindex $entry 1] $name }]]
foreach name [lmap item $order { lindex $item 1 }] {
    lassign [dict get $endpoints $name] pin setup end
    set arrival {}
    foreach point [get_property $end points] { dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival] }
    set changed 0
    foreach inst [eco_hold_buffers $end] {
        if {$setup >= $eco_port_setup_target} break
        set inst_name [get_full_name $inst]
        set in [get_full_name [get_pins -of_objects $inst -filter "direction == input"]]
        set out [get_full_name [get_pins -of_objects $inst -filter "direction == output"]]
        if {![dict exists $arrival $in] || ![dict exists $arrival $out]} continue
        set slow [expr {[dict get $arrival $out] - [dict get $arrival $in]}]
        if {[dict exists $removed $inst_name]} {
            set setup [expr {$setup + $slow}]
            continue
        }
        if {[eco_weak_driver_on_long_wire $inst_name]} continue
        set fast [eco_buffer_delay $inst FF min]
        if {$fast eq ""} continue
        set cost [expr {$fast + $eco_fast_cost_pad}]
        set fed [get_fanout -from [get_pins $out] -endpoints_only]
        set ok 1
        foreach other $fed {
            set other_name [get_full_name $other]
            if {![dict exists $hold_left $other_name]} {
                set slack [get_property $other slack_min]
                if {$slack eq "" || $slack eq "INF"} { set slack 1e9 }
                dict set hold_left $other_name $slack
            }
            if {[dict get $hold_left $other_name] - $cost < $eco_port_hold_floor} { set ok 0; break }
        }
        if {!$ok} continue
        foreach other $fed {
            set other_name [get_full_name $other]
            dict set hold_left $other_name [expr {[dict get $hold_left $other_name] - $cost}]
        }
        dict set removed $inst_name 1
        lappend removals $inst_name
        set setup [expr {$setup + $slow}]
        set changed 1
    }
    if {$setup < $eco_port_setup_target} { incr short }
    if {$changed} { incr planned }
}
puts "ECO: [llength $removals] hold buffers at $planned port endpoints; $short endpoints stay under $eco_port_setup_target ps"

# SRAM CLOCK LEAVES
# The clock step hangs each SRAM's clock pin on its read-issue register's leaf
# once the tree is built, and that leaf's buffer was sized without the pin's
# 25 fF. Each pin gets a leaf buffer of its own, beside the pin and fed from the
# net that feeds the old leaf, so that it keeps about the old leaf's arrival.
proc eco_sram_leaves {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::sram_leaf_buffer]
    if {$master eq "NULL"} { error "no cell $::sram_leaf_buffer" }
    set halo [expr {int($::macro_halo * [$block getDbUnitsPerMicron])}]
    set nets {}
    set index 0
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ne "fakeram7_256x256"} continue
        set pin [$sram findITerm clk]
        set leaf [$pin getNet]
        set leaf_driver ""
        foreach iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] } }
        if {$leaf_driver eq ""} { error "leaf [$leaf getName] has no driver" }
        set feed [[$leaf_driver findITerm A] getNet]

        set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
        set net [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $pin connect $net

        set box [$sram getBBox]
        set pin_box [$pin getBBox]
        set x [expr {min(max([$pin_box xMin], [$box xMin]), [$box xMax] - [$master getWidth])}]
        $buffer setLocation $x [expr {[$box yMax] + $halo}]
        $buffer setPlacementStatus PLACED
        puts "SRAM [$sram getName]: own leaf [$net getName] by [$buffer getName], fed from [$feed getName], off [$leaf getName]"
        lappend nets [$feed getName] [$leaf getName] [$net getName]
        incr index
    }
    return $nets
}

# PORTS THAT LOST THEIR BUFFER
# Repair after the tree may take out every buffer between a port and its logic.
# Such a port gets one back here, where the router's buffer command places it,
# which the path's slack allows: the one port of the layout of the RTL mends that
# lost its buffer had 31 ps of setup and 44 ps of hold to spare, and keeps 3 ps
# and 55 ps with it (at the loads it kept -0.4 ps). A lane port joins its tile
# pin, whose buffer is in the tile.
set eco_port_buffer_cell BUFx2_ASAP7_75t_R

proc eco_unbuffered_ports {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set masters {}
        foreach iterm [$net getITerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
            if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
            lappend masters [[[$iterm getInst] getMaster] getName]
        }
        if {![llength $masters]} continue
        set buffered 0
        foreach master $masters {
            if {[string match BUF* $master] || [string match HB* $master] || $master eq "ldr_tile"} { set buffered 1 }
        }
        if {!$buffered} { lappend found [$bterm getName] }
    }
    return $found
}

proc eco_port_buffers {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port [eco_unbuffered_ports] {
        set buffer [insert_buffer -buffer_cell $::eco_port_buffer_cell -net [get_nets $port] -buffer_name port_buffer -net_name port_net]
        set inst [$block findInst [get_full_name $buffer]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend nets [[$iterm getNet] getName] }
        }
        puts "port $port: buffer [$inst getName] put back"
    }
    return $nets
}

# SCAN RUNS ACROSS A GAP
# The chain walk joins a few flops that stand apart from every other flop of
# their clock by entering and leaving them across the gap: two hops over the
# limit around a short run. Such a run of at most eco_scan_run flops moves beside
# its two chain neighbours, if those stand within the limit of each other and
# every path through the run has eco_scan_slack to spare at the slow corner. Only
# these flops move, and only their nets are routed again.
set eco_scan_limit [expr {$scan_max_hop - $scan_repair_margin}]
set eco_scan_run 4
set eco_scan_slack 40.0

proc eco_scan_centre {inst} {
    set box [$inst getBBox]
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc eco_scan_hop {a b} {
    lassign [eco_scan_centre $a] ax ay
    lassign [eco_scan_centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Worst slow-corner slack of the paths into and out of a flop, in ps.
proc eco_scan_flop_slack {name} {
    set worst 1e18
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

# Runs to move, from the chains as the flow recorded them: {flops x_um y_um}.
proc eco_scan_runs {} {
    set block [ord::get_db_block]
    set chains {}
    set file [open $::build_dir/scan_chains.tsv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] chain position name
        dict lappend chains $chain $name
    }
    close $file
    set runs {}
    dict for {chain names} $chains {
        set insts [lmap name $names { $block findInst $name }]
        set count [llength $insts]
        for {set i 1} {$i < $count} {incr i} {
            if {[eco_scan_hop [lindex $insts [expr {$i - 1}]] [lindex $insts $i]] <= $::eco_scan_limit} continue
            for {set j [expr {$i + 1}]} {$j < $count && $j - $i <= $::eco_scan_run} {incr j} {
                if {[eco_scan_hop [lindex $insts [expr {$j - 1}]] [lindex $insts $j]] > $::eco_scan_limit} break
            }
            if {$j >= $count || $j - $i > $::eco_scan_run} continue
            set before [lindex $insts [expr {$i - 1}]]
            set after [lindex $insts $j]
            set run [lmap inst [lrange $insts $i [expr {$j - 1}]] { $inst getName }]
            if {[eco_scan_hop $before $after] > $::eco_scan_limit} {
                puts "scan run [join $run {, }] not moved: its neighbours stand [format %.1f [eco_scan_hop $before $after]] um apart"
                continue
            }
            set slack [tcl::mathfunc::min {*}[lmap name $run { eco_scan_flop_slack $name }]]
            if {$slack < $::eco_scan_slack} {
                puts "scan run [join $run {, }] not moved: [format %.1f $slack] ps of slack"
                continue
            }
            lassign [eco_scan_centre $before] bx by
            lassign [eco_scan_centre $after] ax ay
            lappend runs [list $run [expr {($bx + $ax) / 2}] [expr {($by + $ay) / 2}] $slack]
            set i $j
        }
    }
    return $runs
}
set scan_runs [eco_scan_runs]

# REMOVAL, SRAM LEAVES, PORT BUFFERS AND ROUTE
# The nets that lose a buffer or an SRAM pin, or gain a pin, are routed again from
# the global routes. Only the new buffers move in legalization.
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach name $removals {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
global_route -start_incremental
remove_fillers
if {[llength $removals]} { remove_buffers [get_cells $removals] }
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
foreach name [eco_sram_leaves] { dict set touched $name 1 }
foreach name [eco_port_buffers] { dict set touched $name 1 }
set scan_moved {}
foreach item $scan_runs {
    lassign $item run x y slack
    foreach name $run {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set unit [$block getDbUnitsPerMicron]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {round($x * $unit - ([$box xMax] - [$box xMin]) / 2.0)}] [expr {round($y * $unit - ([$box yMax] - [$box yMin]) / 2.0)}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
        }
        lappend scan_moved $name
    }
    puts "scan run [join $run {, }] moved beside its chain neighbours ([format %.1f $slack] ps of slack before)"
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] {
    if {[string match clkbuf_sram_* [$inst getName]]} { puts "[$inst getName] placed at [$inst getLocation]" }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $reports/eco_route_drc.rpt -verbose 1

filler_placement $filler_cells
global_connect
check_placement

eco_timing

# PORT PATHS TO A FASTER THRESHOLD
# Where taking out hold buffers left a port path under its setup target, the
# path's cells move to a faster threshold, one cell and one step at a time (R to
# L to SL), as long as every endpoint that the cell feeds keeps the hold floor. A
# swap keeps footprint and pins, so nothing is routed again. On the layout of the
# RTL mends sign-off read the rx_data paths 13 ps above this session and the
# session with the slow corner alone 6 ps above sign-off: the port reference that
# each picks has its own spread between early and late arrival.
set eco_vt_setup_target 15.0

proc eco_faster_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} { return "" }
    return $stem[dict get {R L L SL} $vt]
}

# Worst port path into or out of a pin at SS, and its slack.
proc eco_port_path {pin side} {
    if {$side eq "in"} {
        set path [lindex [find_timing_paths -from [all_inputs] -to $pin -path_delay max -scenes SS] 0]
    } else {
        set path [lindex [find_timing_paths -to $pin -path_delay max -scenes SS] 0]
    }
    return [list $path [get_property $path slack]]
}

proc eco_path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [get_cells -quiet -of_objects $pin]
        # an output port ends the path: its cell is the top itself
        if {$inst eq "" || [get_full_name $inst] eq ""} continue
        set master [get_property [get_lib_cells -of_objects $inst] name]
        if {[regexp {^(SDF|DFF|DLL|ICG)} $master] || [eco_faster_master $master] eq ""} continue
        lappend cells $inst
    }
    return $cells
}

# Hold of every endpoint that a cell feeds, at its worse corner.
proc eco_hold_kept {inst} {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    foreach end [get_fanout -from $out -endpoints_only] {
        set slack [get_property $end slack_min]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$slack < $::eco_port_hold_floor} { return 0 }
    }
    return 1
}

set short_ports {}
foreach path [find_timing_paths -from [all_inputs] -path_delay max -scenes SS -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $eco_vt_setup_target] {
    lappend short_ports [list [get_property $path slack] [get_property $path endpoint] in]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes SS -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $eco_vt_setup_target] {
    lappend short_ports [list [get_property $path slack] [get_property $path endpoint] out]
}
set swaps {}
set vt_short 0
foreach item [lsort -real -index 0 $short_ports] {
    lassign $item slack pin side
    lassign [eco_port_path $pin $side] path slack
    foreach inst [eco_path_cells $path] {
        if {$slack >= $eco_vt_setup_target} break
        set master [get_property [get_lib_cells -of_objects $inst] name]
        while {$slack < $eco_vt_setup_target && [set faster [eco_faster_master $master]] ne ""} {
            replace_cell $inst $faster
            if {![eco_hold_kept $inst]} {
                replace_cell $inst $master
                break
            }
            lappend swaps [list [get_full_name $inst] $master $faster [get_full_name $pin]]
            set master $faster
            lassign [eco_port_path $pin $side] path slack
        }
    }
    if {$slack < $eco_vt_setup_target} { incr vt_short }
}
set vt_file [open $reports/eco_vt.tsv w]
puts $vt_file "instance\tfrom\tto\tendpoint"
foreach swap $swaps { puts $vt_file [join $swap \t] }
close $vt_file
puts "ECO: [llength $swaps] threshold steps on [llength $short_ports] port paths under $eco_vt_setup_target ps; $vt_short stay under"

# REPORT
set summary [open $reports/eco_summary.txt w]
puts $summary "removed_hold_buffers [llength $removals]"
puts $summary "endpoints_changed $planned"
puts $summary "endpoints_short $short"
puts $summary "setup_wns_ps_before [format %.1f $before_setup]"
puts $summary "hold_wns_ps_before [format %.1f $before_hold]"
puts $summary "setup_wns_ps_after [format %.1f [sta::worst_slack -max]]"
puts $summary "hold_wns_ps_after [format %.1f [sta::worst_slack -min]]"
puts $summary "threshold_steps [llength $swaps]"
puts $summary "port_paths_short_after_steps $vt_short"
puts $summary "scan_flops_moved [llength $scan_moved]"
foreach name $scan_moved { puts $summary "scan_flop_slack_after [format %.1f [eco_scan_flop_slack $name]] $name" }
close $summary
report_checks -path_delay max -from [all_inputs] -scenes SS -group_path_count 10 > $reports/eco_port_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 > $reports/eco_hold.rpt

save_checkpoint 9_eco
