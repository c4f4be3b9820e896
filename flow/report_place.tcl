source [file join [file dirname [info script]] session.tcl]
open_checkpoint 6_detail_place
set_routing_layers -signal $signal_layers
set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/place_hold.rpt
flow_report_failing $reports/place_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
set summary [open $reports/place_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"

# CELLS
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
}
puts $summary "placed_cells $cells"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $area]"

# CONGESTION
# A global route of a copy; the crowded places go to the report file.
set routable [check_routability -report_file $reports/place_congestion.rpt]
puts $summary "routable $routable"
close $summary
report_design_area
