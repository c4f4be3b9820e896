set both_corners 1
source flow/session.tcl
set checkpoint $::env(GATE_CHECKPOINT)
read_db $build_dir/$checkpoint.odb
set block [ord::get_db_block]
set routed [expr {[string match *route* $checkpoint] || [string match *finish* $checkpoint]}]

# CONSTRAINTS
# An object that the constraints name and the design lacks shows as a timer warning
# (not found), which flow_gate.py counts.
# The port budgets count from the tree's mean arrival once a tree is built.
if {$routed || [string match *cts* $checkpoint]} { set ::clock_tree_built 1 }
puts "GATE constraints begin"
read_flow_constraints
puts "GATE constraints end"
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
# The routed design is timed on the parasitics its last stage extracted, read
# once for each corner after the constraints so that port loads count.
if {$routed} {
    foreach spef_corner $session_corners { read_spef -corner $spef_corner $build_dir/final.spef }
} else {
    estimate_parasitics -placement
}

# UNCONSTRAINED ENDPOINTS
puts "GATE check_setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -loops
puts "GATE check_setup end"
# Endpoints that only a set_max_delay bounds (raw resets into their synchronizers)
# count as constrained when a path with finite slack reaches them.
foreach pin [get_pins -quiet {*first_stage*/D}] {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path ne "" && [get_property $path slack] ne "INF"} {
        puts "GATE bounded [get_full_name $pin]"
    }
}

# Inputs that nothing reads start no path; the timer lists them as endpoints once
# their port buffers are gone.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { puts "GATE unread [$bterm getName]" }
}

# MACROS AND PLACEMENT
set die [$block getDieArea]
set illegal_macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set outside [expr {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]}]
    if {![$inst isFixed] || $outside} {
        puts "GATE illegal macro [$inst getName]"
        incr illegal_macros
    }
}
puts "FIGURE illegal_macros $illegal_macros"
puts "FIGURE placement_errors [expr {[catch {check_placement} message] ? 1 : 0}]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
puts "FIGURE unconnected_supply_pins $unconnected"

# SIGNAL ROUTING
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "FIGURE routed $routed"
puts "FIGURE unrouted_nets $unrouted"

# TIMING
puts "FIGURE setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts "FIGURE hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts "GATE done"
