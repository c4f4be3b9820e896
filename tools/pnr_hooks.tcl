# Steps of the layout flow that use commands of laypnr's own, outside OpenROAD's set.
# flow/session.tcl sources this file from PNR_HOOKS, which tools.mk exports; another
# router needs these procs with the same names and arguments.

# The failing paths, most 200, as a table.
proc flow_report_failing {file} {
    report_failing_paths -max_count 200 -format tsv -file $file
}

# Setup, hold and limit repair on extracted parasitics after detailed routing, with
# routing and extraction again after each round; margins in ps; bottom and top are
# the signal routing layers.
proc flow_repair_routed {setup_margin hold_margin bottom top} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Library cells that only hold repair may choose; other steps neither pick nor resize them.
proc flow_hold_cells {cells} {
    set_hold_only [get_lib_cells $cells]
}

# Ends that reservation, so that the cells can be barred like any other.
proc flow_release_hold_cells {cells} {
    unset_hold_only [get_lib_cells $cells]
}
