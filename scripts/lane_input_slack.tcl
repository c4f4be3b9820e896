# Slow setup and fast hold slack of each lane input of the routed top, on the finish's
# extraction, with the constraints as sign-off reads them (no repair pads).
set both_corners 1
source flow/session.tcl
open_checkpoint 10_finish
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
foreach spef_corner $session_corners { read_spef -corner $spef_corner $build_dir/final.spef }

set out [open $::env(OUT) w]
puts $out "port\tsetup_ss_ps\thold_ff_ps\tcells"
foreach port [get_ports {lane_credit[*] lane_down[*]}] {
    set setup [get_property [lindex [find_timing_paths -from $port -path_delay max -corner SS] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from $port -path_delay min -corner FF] 0] slack]
    set cells [lsort -unique [lmap pin [get_pins -of_objects [get_nets -of_objects $port]] { get_property [get_cells -of_objects $pin] ref_name }]]
    puts $out [join [list [get_full_name $port] [format %.1f $setup] [format %.1f $hold] [join $cells ,]] \t]
}
close $out
