# Usage: the router's command line with this script. HANDOFF names the hand-off folder,
# CORNER and MODE the parasitics and constraints to read with its netlists.

set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set mode $::env(MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(THREADS)

# CELL LIBRARIES
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib

# NETLISTS
read_verilog $handoff/ldr_top.v
read_verilog $handoff/ldr_tile.v
link_design ldr_top
set instances [llength [get_cells -hierarchical *]]
puts "NETLIST $corner $mode: $instances instances linked"

# CONSTRAINTS
# The written constraints stand alone: every object that they name must be found.
with_output_to_variable sdc_messages { read_sdc $handoff/sdc/ldr_top.$mode.sdc }
set unread [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\]} $sdc_messages]
puts "SDC $mode: [llength [all_clocks]] clocks, $unread warnings or errors"
if {$unread} {
    puts $sdc_messages
    miss "$mode: the constraints read with $unread warnings or errors"
}
if {[lsort [lmap clock [all_clocks] { get_name $clock }]] ne {clk hclk tck}} { miss "$mode: clocks are not clk, hclk and tck" }

# PARASITICS
read_spef $handoff/spef/ldr_top_$corner.spef
set tiles [lsort [lmap cell [get_cells -filter "ref_name == ldr_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} { miss "the top netlist holds [llength $tiles] tiles, not 8" }
foreach tile $tiles { read_spef -path $tile $handoff/spef/ldr_tile_$corner.spef }
# A driver without parasitics counts only where its net has a load: outputs left
# open by synthesis and unread inputs have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
    miss "$corner: unreadable parasitic annotation report"
    set listed {}
    set partial 0
}
set open_drivers 0
set loaded {}
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set object [get_pins -quiet $name]
    if {![llength $object]} { set object [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $object]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {$loads} { lappend loaded $name } else { incr open_drivers }
}
puts "PARASITICS $corner: [llength $loaded] loaded drivers without parasitics, $partial in part, $open_drivers open drivers left out"
if {[llength $loaded] || $partial} { miss "$corner: drivers without parasitics: [lrange $loaded 0 4]" }

# TIMING
# Reported for reference, between registers and with the ports; sign-off judges it.
set_propagated_clock [all_clocks]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "SLACK $corner $mode: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, worst over every endpoint"

puts "FIGURE flat_read_misses [llength $misses]"
puts [expr {[llength $misses] ? "FAIL" : "PASS"}]
exit [expr {[llength $misses] != 0}]
