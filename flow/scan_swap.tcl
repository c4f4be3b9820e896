source [file join [file dirname [info script]] session.tcl]
open_checkpoint 2_pdn
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Every DFFHQN on a scan clock becomes the SDFH of the same drive and threshold,
# with SE on scan_en; SI stays open until the chains are stitched by location.
# The reset synchronizer and the TAP (on tck) stay off the chains.
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach sta_inst [all_registers -clock [get_clocks $scan_clocks] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $sta_inst]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} continue
    set excluded 0
    foreach pattern $scan_excluded { if {[string match $pattern $name]} { set excluded 1 } }
    if {$excluded} { incr kept; continue }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_$suffix] $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net } }
    # A flop keeps its placement region.
    if {$group ne "NULL"} { $group addInst $scan_flop }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept excluded"

set left {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
puts "plain flops left: [llength $left] [lrange $left 0 9]"

global_connect
save_checkpoint 3_scan_swap
