source [file join [file dirname [info script]] session.tcl]

# One corner a session, because a view written with several corners loaded gets
# the slow corner's clock-to-output. The constraints leave out the input drivers,
# which the top adds itself.
read_db $build_dir/6_detail_place.odb
set timing_view 1
read_flow_constraints
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $build_dir/${level}_$corner.lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef }
