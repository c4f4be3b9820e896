set both_corners 1
set repair_stage 1
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 7_cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $reports/global_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
hold_scan_flops
if {$global_route_repair_design} { repair_design }
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
if {[info exists hold_cells] && [sta::worst_slack -min] < $hold_margin} {
    without_hold_cells { repair_timing -hold -hold_margin $hold_margin }
}
return_scan_flops
detailed_placement
release_scan_flops
check_placement -verbose
global_route -start_incremental

# SCAN CHAINS AFTER REPAIR
# On the top, timing repair behind the clock tree moved single flops and groups
# along late paths, some by over 20 um, which stretched their scan hops past the
# limit. The settings either hold every scan flop in place through repair
# (scan_flops_stay) or send back to its placed spot each flop that repair moved
# into a long hop (scan_flops_return), both in flow/session.tcl. The chains are
# still measured here, and any run with a long hop is ordered again, with the chain
# record following. New scan hops get their hold repair on extracted wires after
# detailed routing.
if {$level eq "ldr_top"} {
    set chain_source $build_dir/scan_chains_place.tsv
    set chain_record $build_dir/scan_chains.tsv
    set nudge_rounds 0
    source [file join [file dirname [info script]] scan_rechain.tcl]
}
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/global_route_hold.rpt
flow_report_failing $reports/global_route_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.rpt
set summary [open $reports/global_route_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $summary

save_checkpoint 8_global_route
