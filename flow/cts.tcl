set both_corners 1
set repair_stage 1
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 6_detail_place
set_routing_layers -signal $signal_layers
set reports $build_dir/reports
file mkdir $reports

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
hold_scan_flops
if {$level eq "ldr_top"} { source [file join [file dirname [info script]] top_clock.tcl] }
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
if {$level eq "ldr_top"} { hang_sram_clocks }

# REPAIR BEHIND THE TREE
# The constraints are read again with the tree built, so that the port budgets
# count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
if {[info exists hold_cells] && [sta::worst_slack -min] < $hold_margin} {
    without_hold_cells { repair_timing -hold -hold_margin $hold_margin }
}
return_scan_flops
detailed_placement
release_scan_flops
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency -clock [all_clocks] > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/cts_hold.rpt
set summary [open $reports/cts_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $summary

save_checkpoint 7_cts
