set both_corners 1
set repair_stage 1
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 8_global_route
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# DETAILED ROUTE
set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/detail_route_drc.rpt -verbose 1
# Kept for a look at the violations, should extraction refuse the layout.
save_checkpoint 9_routed_unrepaired

# REPAIR ON EXTRACTED WIRES
# The routed tree is faster than its estimate, which moves the mean clock arrival
# that the port budgets count from. The constraints are read again on extracted
# wires, as sign-off reads them, and hold is mended at both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_flow_constraints
set_propagated_clock [all_clocks]
flow_repair_routed $routed_setup_margin $routed_hold_margin $bottom $top
if {[info exists hold_cells]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    if {[sta::worst_slack -min] < $routed_hold_margin} {
        without_hold_cells { flow_repair_routed $routed_setup_margin $routed_hold_margin $bottom $top }
    }
}

# FILL
# Fillers carry only the supply rails, so they go in after the last route.
filler_placement $filler_cells
global_connect
check_placement

save_checkpoint 9_detail_route
