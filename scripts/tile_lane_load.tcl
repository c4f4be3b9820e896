# LANE OUTPUT LOAD ON THE ROUTED TILE
# Lane output slack against the tile's budgets, slew at the lane pins and the tile's
# power at one corner, with the lane outputs loaded as the constraints say and then
# at each load of LOADS (fF). Activity as in the power figures of the views.
source flow/session.tcl
read_db $build_dir/10_finish.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set lane_ports [get_ports {lane_valid[*] lane_data[*] lane_active[*]}]
set_power_activity -input_ports [get_ports {in_valid in_data*}] -activity 0.5 -duty 0.5
set_power_activity -input_ports [get_ports rst_n] -activity 0 -duty 1
set_power_activity -input_ports [get_ports {test_mode scan_en scan_in*}] -activity 0 -duty 0

# Port buffers by cell
set buffers {}
foreach port $lane_ports {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
        if {[$pin is_driver]} { dict incr buffers [get_property [get_cells -of_objects $pin] ref_name] }
    }
}
puts "lane port drivers: $buffers"

set out [open $::env(OUT) a]
foreach load [concat constraints $::env(LOADS)] {
    if {$load ne "constraints"} { set_load -pin_load $load $lane_ports }
    set assumed [format %.3f [expr {[sta::port_ext_pin_cap [lindex $lane_ports 0] max] * 1e15}]]
    set setup {}
    set hold {}
    set slew {}
    foreach port $lane_ports {
        lappend setup [get_property $port slack_max]
        lappend hold [get_property $port slack_min]
        lappend slew [get_property $port slew_max]
    }
    with_output_to_variable power_report { report_power -digits 4 }
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_report -> internal switching leakage total]} {
        error "no total in the power report"
    }
    set count [llength $lane_ports]
    set row [list $corner $assumed \
        [format %.2f [tcl::mathfunc::min {*}$setup]] [format %.2f [expr {[tcl::mathop::+ {*}$setup] / $count}]] \
        [format %.2f [tcl::mathfunc::min {*}$hold]] [format %.2f [expr {[tcl::mathop::+ {*}$hold] / $count}]] \
        [format %.2f [tcl::mathfunc::max {*}$slew]] [format %.4f [expr {$switching * 1e3}]] [format %.4f [expr {$total * 1e3}]]]
    puts "corner load_fF setup_worst_ps setup_mean_ps hold_worst_ps hold_mean_ps slew_ps switching_mW total_mW: $row"
    puts $out [join $row \t]
}
close $out
