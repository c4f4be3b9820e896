source [file join [file dirname [info script]] session.tcl]

# A mode's constraints as the timer holds them on the routed design: each port budget
# names the register whose clock arrival is nearest the mean, so the written file
# reads in any timer without the procedures that found it.
set mode $::env(MODE)
read_db $build_dir/10_finish.odb
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
write_sdc -no_timestamp $build_dir/sdc/$level.$mode.sdc
