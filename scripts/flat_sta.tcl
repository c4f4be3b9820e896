set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# CELL LIBRARIES
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
# The SRAM has a typical view only; the SDC derates it.
read_liberty $lib_dir/fakeram7_256x256.lib

# NETLISTS
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design ldr_top

# CONSTRAINTS
# The tree is built, so the port budgets count from the registers' mean clock
# arrival, as in sign-off. The parasitics follow the constraints, so that the
# port loads that these set are timed.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(TOP_SPEF)
for {set port 0} {$port < 8} {incr port} {
    read_spef -path gen_port\[$port\].u_tile $::env(TILE_SPEF)
}

# TIMING
# Flat, the mean clock arrival takes in the tiles' flops, so the top's port budgets
# would count from another reference than at its own level, where sign-off judges
# them. Flat timing judges the paths between registers, which are the ones that
# cross the hierarchy; the port paths are reported for reference.
set from_registers [all_registers -clock_pins]
set to_registers [all_registers -data_pins]
proc worst_between_registers {side} {
    set worst 1e9
    foreach path [find_timing_paths -from $::from_registers -to $::to_registers -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
report_checks -from $from_registers -to $to_registers -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -from $from_registers -to $to_registers -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
puts "PORTS setup [format %.1f [sta::worst_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
puts "SLACK setup [format %.1f [worst_between_registers max]] hold [format %.1f [worst_between_registers min]]"
