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
