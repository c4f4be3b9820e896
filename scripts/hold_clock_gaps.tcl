set both_corners 1
source flow/session.tcl
read_db $build_dir/$::env(CHECKPOINT).odb
set block [ord::get_db_block]

# CLOCK ARRIVAL
# Early and late arrival of the rising clk edge at a pin, in ps.
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return {} }
    list $early $late
}
set arrivals {}
proc arrival_ff {pin} {
    set name [get_full_name $pin]
    if {![dict exists $::arrivals $name]} { dict set ::arrivals $name [arrival $pin FF] }
    dict get $::arrivals $name
}
proc midpoint {times} { expr {([lindex $times 0] + [lindex $times 1]) / 2} }

proc stats {values} {
    if {![llength $values]} { return {- - -} }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lmap value [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] { format %.1f $value }
}

# Midpoints at FF of the clk registers, as the port budgets' reference is ranked.
proc register_midpoints {} {
    set found {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set times [arrival $pin FF]
        if {[llength $times]} { lappend found [midpoint $times] }
    }
    return $found
}

# CLOCK CELLS
# The cells from the clk port down to a clock pin, root first.
set clock_paths {}
proc clock_path {iterm} {
    set net [$iterm getNet]
    set key [$net getName]
    if {[dict exists $::clock_paths $key]} { return [dict get $::clock_paths $key] }
    set cells {}
    while {$net ne "NULL"} {
        if {[dict exists $::clock_paths [$net getName]]} { set cells [concat [dict get $::clock_paths [$net getName]] $cells]; break }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver [$term getInst] } }
        if {$driver eq ""} break
        set cells [linsert $cells 0 [$driver getName]]
        set net NULL
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} { set net [$term getNet] }
        }
    }
    dict set ::clock_paths $key $cells
    return $cells
}

# REGISTER GROUPS
proc group_of {name} {
    set name [string map {\\ {}} $name]
    foreach {pattern label} {
        {^gen_port\[(\d)\]\.u_ingress\.} ingress_%s
        {^u_gather\.gen_stage\[(\d)\]\.} gather_%s
        {^u_gather\.write_()} gather_write%s
        {^u_drain_buffer\.gen_sram\[(\d)\]\.u_sram\.wdata_q} sram_%s_write
        {^u_drain_buffer\.gen_sram\[(\d)\]\.u_sram\.rdata} sram_%s_read
        {^u_drain_buffer\.gen_sram\[(\d)\]\.u_sram\.u_macro} sram_%s_macro
        {^u_scatter\.gen_node\[(\d)\]\.} scatter_%s
    } {
        if {[regexp $pattern $name -> index]} { return [format $label $index] }
    }
    return other
}

# Delay of the hold cells on a path, in ps.
proc padding {end} {
    set total 0.0
    set previous ""
    foreach point [get_property $end points] {
        set arrival [get_property $point arrival]
        if {$previous ne "" && [regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} {
            set total [expr {$total + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $total
}

# CONSTRAINTS AND WIRES
# The constraints are read before the wires, as main's stages read them. REFERENCE_ON_WIRES=1
# reads them again after the wires, as the trial that ranks the reference on its wires did; that
# needs read_constraints_on_wires from the trial's session script and stops without it.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reference [lindex [at_mean_arrival clk] 3]
lassign [stats [register_midpoints]] mean
puts "UNWIRED FF midpoint mean $mean, reference [format %.1f [midpoint [arrival $reference FF]]]"
switch $::env(WIRES) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { foreach spef_corner $session_corners { read_spef -corner $spef_corner $build_dir/$::env(WIRES) } }
}
if {[info exists ::env(REFERENCE_ON_WIRES)]} { set ::reference_on_wires $::env(REFERENCE_ON_WIRES) }
if {[info exists ::reference_on_wires] && $::reference_on_wires} {
    if {[info procs read_constraints_on_wires] eq ""} { error "REFERENCE_ON_WIRES needs read_constraints_on_wires" }
    read_constraints_on_wires
    set reference [lindex [at_mean_arrival clk] 3]
}

# REFERENCE
set reference_name [get_full_name $reference]
lassign [arrival_ff $reference] reference_early reference_late
set reference_cells [clock_path [$block findITerm [string map {\\ {}} $reference_name]]]
puts "REFERENCE $reference_name group [group_of $reference_name] FF [format %.1f/%.1f $reference_early $reference_late] SS [join [arrival $reference SS] /] depth [llength $reference_cells]"
lassign [stats [register_midpoints]] mean low high
puts "MEAN FF midpoint $mean (from $low to $high), reference [format %.1f [midpoint [list $reference_early $reference_late]]]"
set on_wires [lindex [at_mean_arrival clk] 3]
puts "REFERENCE_ON_WIRES [get_full_name $on_wires] FF [join [arrival_ff $on_wires] /]"

# GROUP ARRIVALS
set members {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    dict lappend members [group_of [get_full_name $pin]] $pin
}
puts "GROUP name registers early_mean early_min early_max late_mean late_min late_max depth_min depth_max leaf_nets parting_from_reference"
foreach group [lsort [dict keys $members]] {
    set early {}
    set late {}
    set depths {}
    set leaves {}
    set parting {}
    foreach pin [dict get $members $group] {
        lassign [arrival_ff $pin] pin_early pin_late
        if {$pin_early eq ""} continue
        lappend early $pin_early
        lappend late $pin_late
        set iterm [$block findITerm [string map {\\ {}} [get_full_name $pin]]]
        if {$iterm eq "NULL"} continue
        set cells [clock_path $iterm]
        lappend depths [llength $cells]
        dict set leaves [[$iterm getNet] getName] 1
        set common 0
        while {$common < [llength $cells] && [lindex $cells $common] eq [lindex $reference_cells $common]} { incr common }
        dict set parting [lindex $cells [expr {$common - 1}]] 1
    }
    puts "GROUP $group [llength $early] [stats $early] [stats $late] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] [dict size $leaves] [join [lsort [dict keys $parting]] ,]"
}

# HOLD GAPS
# For the worst fast hold path into each data pin of a group: the capture's late arrival less the
# launch's early arrival (the reference's for a port) and the reconvergence credit.
set ends {}
dict for {group pins} $members {
    if {$group eq "other"} continue
    set data_pins [expr {[string match sram_*_macro $group] ? "wd_in*" : "D"}]
    foreach pin $pins { lappend ends {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "name =~ $data_pins"] }
}
set pairs {}
foreach end [find_timing_paths -path_delay min -scenes FF -to $ends -group_path_count [llength $ends] -endpoint_path_count 1] {
    set capture [group_of [get_full_name [get_property $end endpoint]]]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    if {[regexp {^rx_data\[(\d+)\]} $start_name -> bit]} {
        set launch "rx_[expr {$bit / 640}]"
        set launch_early $reference_early
    } elseif {[string first / $start_name] < 0} {
        set launch port
        set launch_early $reference_early
    } else {
        set launch [group_of $start_name]
        set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "name == CLK || name == clk"]
        if {[llength $clock_pin] != 1} continue
        set launch_early [lindex [arrival_ff $clock_pin] 0]
        if {$launch_early eq ""} continue
    }
    set credit [expr {-[$end crpr] * 1e12}]
    set gap [expr {[$end target_clk_arrival] * 1e12 - $launch_early - $credit}]
    dict lappend pairs "$launch $capture" [list $gap [get_property $end slack] $credit [padding $end]]
}
puts "PAIR launch capture endpoints gap_mean gap_min gap_max slack_mean credit_mean padding_mean padded_over_20ps"
foreach key [lsort [dict keys $pairs]] {
    set entries [dict get $pairs $key]
    set spare 0
    foreach entry $entries { if {[lindex $entry 3] > 0 && [lindex $entry 1] > 20} { incr spare } }
    set columns [list [llength $entries] {*}[stats [lmap entry $entries { lindex $entry 0 }]]]
    foreach index {1 2 3} { lappend columns [lindex [stats [lmap entry $entries { lindex $entry $index }]] 0] }
    puts "PAIR $key $columns $spare"
}

# CHAIN HOPS
# Scan inputs of the clk registers, by the reconvergence credit of their worst fast hold path, which
# tells how far down the tree the two neighbours share their clock.
set scan_ends [get_pins -of_objects [get_cells -of_objects [all_registers -rise_clock clk -edge_triggered -clock_pins]] -filter "name == SI"]
set bands {}
foreach end [find_timing_paths -path_delay min -scenes FF -to $scan_ends -group_path_count [llength $scan_ends] -endpoint_path_count 1] {
    set credit [expr {-[$end crpr] * 1e12}]
    set band [expr {$credit < 10 ? "credit_under_10" : ($credit < 20 ? "credit_10_to_20" : "credit_over_20")}]
    dict lappend bands $band [list [get_property $end slack] [padding $end]]
}
puts "CHAIN band hops slack_mean padding_mean padded"
foreach band {credit_under_10 credit_10_to_20 credit_over_20} {
    if {![dict exists $bands $band]} continue
    set entries [dict get $bands $band]
    set padded 0
    foreach entry $entries { if {[lindex $entry 1] > 0} { incr padded } }
    puts "CHAIN $band [llength $entries] [lindex [stats [lmap entry $entries { lindex $entry 0 }]] 0] [lindex [stats [lmap entry $entries { lindex $entry 1 }]] 0] $padded"
}
