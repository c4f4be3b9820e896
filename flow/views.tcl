source [file join [file dirname [info script]] session.tcl]

# One corner a session, because a view written with several corners loaded gets
# the slow corner's clock-to-output. The constraints leave out the input drivers,
# which the top adds itself, and the parasitics are the routed layout's, read
# after the constraints so that the loads that these set are timed.
read_db $build_dir/10_finish.odb
set timing_view 1
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef }

# POWER
# The hand-off's Liberty carries these figures, which the timing model leaves out.
# Port words take new random data in every cycle, test pins stay still and resets stay
# released; the other inputs keep the timer's default activity.
if {$level eq "ldr_top"} {
    set data_ports {rx_valid* rx_data*}
    set released_ports {rst_n hresetn trst_n}
    set still_ports {test_mode scan_en scan_in* tap_tms tap_tdi}
} else {
    set data_ports {in_valid in_data*}
    set released_ports {rst_n}
    set still_ports {test_mode scan_en scan_in*}
}
set_power_activity -input_ports [get_ports $data_ports] -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports $released_ports] -activity 0 -duty 1
set_power_activity -input_ports [get_ports $still_ports] -activity 0 -duty 0
with_output_to_variable power_report { report_power -digits 4 }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
    error "no total in the power report"
}
set power [open $build_dir/${level}_${corner}.power w]
puts $power "corner $corner"
puts $power "clock clk [get_property [get_clocks clk] period]"
puts $power "internal_w $internal"
puts $power "switching_w $switching"
puts $power "leakage_w $leakage"
# Hardened blocks and SRAMs by master
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { dict incr counts [[$inst getMaster] getName] }
}
dict for {master count} $counts { puts $power "block $master $count" }
close $power

# SUPPLY ABOVE THE SIGNAL LAYERS
# The abstract obstructs every layer in use and gives the supply pins on the grid's
# pin layer only; the hand-off's abstract takes these straps as the supply pins.
if {$corner eq "SS"} {
    set top_signal_layer [lindex [split $signal_layers -] end]
    set above 0
    set supply_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {$above} { lappend supply_layers [$layer getName] }
        if {[$layer getName] eq $top_signal_layer} { set above 1 }
    }
    set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set supply [open $build_dir/${level}_supply.tsv w]
    puts $supply "net\tlayer\tx_min_um\ty_min_um\tx_max_um\ty_max_um"
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} continue
                set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $unit}] }]
                puts $supply [join [list [$net getName] [[$box getTechLayer] getName] {*}$corners] \t]
            }
        }
    }
    close $supply
}
