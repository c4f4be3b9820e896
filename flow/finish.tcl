set both_corners 1
source [file join [file dirname [info script]] session.tcl]
# A level that has an ECO stage names its output as routed_checkpoint.
open_checkpoint [expr {[info exists routed_checkpoint] ? $routed_checkpoint : "9_detail_route"}]
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# CHECKS ON THE ROUTED DESIGN
check_placement
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/final_drc.rpt

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
save_checkpoint 10_finish
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# PARASITICS AND TIMING
# The constraints are read again on extracted wires, as sign-off reads them, and
# the parasitics once more after them at each corner, so that the port loads count.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_flow_constraints
set_propagated_clock [all_clocks]
foreach spef_corner $session_corners { read_spef -corner $spef_corner $build_dir/final.spef }
report_clock_latency -clock [all_clocks] > $reports/final_latency.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/final_hold.rpt
flow_report_failing $reports/final_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
set summary [open $reports/final_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $summary
