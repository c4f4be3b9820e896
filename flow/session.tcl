set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
# The slow corner unless a view of another is asked for.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file join [file dirname [info script]] $level.tcl]
# The steps that use the router's own commands (see the README of tools/).
if {![info exists ::env(PNR_HOOKS)] || ![file readable $::env(PNR_HOOKS)]} { error "PNR_HOOKS names no readable file" }
source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }

# CELL LIBRARIES
# A stage that repairs hold sets both_corners before it opens the session and
# then times the slow and the fast corner at once; views read one corner.
if {[info exists both_corners] && $both_corners} {
    set session_corners $repair_corners
    define_corners {*}$session_corners
} else {
    set session_corners [list $corner]
}
foreach lib_corner $session_corners {
    set corner_option [expr {[llength $session_corners] > 1 ? [list -corner $lib_corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} { read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_211120.lib.gz }
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    }
    foreach lib $macro_libs { read_liberty {*}$corner_option [string map [list CORNER $lib_corner] $lib] }
}

proc open_checkpoint {name} {
    read_db $::build_dir/$name.odb
    read_flow_constraints
}

proc read_flow_constraints {} {
    read_sdc $::flow_sdc
    if {[info exists ::repair_stage] && [info exists ::lane_input_hold_pad]} {
        set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::lane_input_hold_pad}] [get_ports {lane_credit[*] lane_down[*]}]
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    if {[info exists ::hold_cells]} {
        unset_dont_use $::hold_cells
        flow_hold_cells $::hold_cells
    }
}

# Runs a repair with the hold cells barred, so that hold repair takes plain buffers.
proc without_hold_cells {body} {
    flow_release_hold_cells $::hold_cells
    set_dont_use $::hold_cells
    uplevel 1 $body
    unset_dont_use $::hold_cells
    flow_hold_cells $::hold_cells
}

# Timing repair moves cells along late paths and off the supply rails that sag
# most, and legalization makes room for its buffers; on the top that took single
# scan flops 15 to 26 um away from their chain neighbours. Where the level's
# settings ask for it (scan_flops_stay), the flops of the chain record stay
# where the placement stage left them, LOCKED, from the clock tree to the
# legalization after repair, and are set PLACED again after it.
proc hold_scan_flops {} {
    set ::held_flops {}
    if {![info exists ::scan_flops_stay] || !$::scan_flops_stay} return
    set block [ord::get_db_block]
    set file [open $::build_dir/scan_chains_place.tsv]
    gets $file
    while {[gets $file line] >= 0} {
        set name [lindex [split $line \t] 2]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { close $file; error "no instance $name of the chain record" }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::held_flops $inst
        }
    }
    close $file
    puts "scan flops held in place: [llength $::held_flops]"
}
# Where the level's settings ask for it (scan_flops_return), a flop that a step has
# moved into a scan hop over the limit goes back to its spot in a chain record: of
# the two flops of each long hop, the one that moved farther, if by over a micron.
# The chains are taken in the order of the record in the build folder named by
# order, and the spots from the one named by places, the same by default. The
# caller legalizes after it. Returns the number of flops sent back.
proc return_scan_flops {{order scan_chains_place.tsv} {places {}}} {
    if {![info exists ::scan_flops_return] || !$::scan_flops_return} { return 0 }
    if {$places eq {}} { set places $order }
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set limit [expr {$::scan_max_hop - $::scan_repair_margin}]
    set spots {}
    set file [open $::build_dir/$places]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] chain position name clock x y
        dict set spots $name [list $x $y]
    }
    close $file
    set chains {}
    set file [open $::build_dir/$order]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] chain position name
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $spots $name]} { close $file; error "no instance $name of both chain records" }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2 / $unit}]
        dict lappend chains $chain [list $inst $cx $cy {*}[dict get $spots $name]]
    }
    close $file
    set returned {}
    dict for {chain flops} $chains {
        for {set i 1} {$i < [llength $flops]} {incr i} {
            lassign [lindex $flops [expr {$i - 1}]] a ax ay apx apy
            lassign [lindex $flops $i] b bx by bpx bpy
            if {abs($ax - $bx) + abs($ay - $by) <= $limit} continue
            set amove [expr {abs($ax - $apx) + abs($ay - $apy)}]
            set bmove [expr {abs($bx - $bpx) + abs($by - $bpy)}]
            set pick [expr {$amove >= $bmove ? [list $a $apx $apy $amove] : [list $b $bpx $bpy $bmove]}]
            lassign $pick inst px py moved
            if {$moved <= 1.0 || [dict exists $returned [$inst getName]]} continue
            set box [$inst getBBox]
            $inst setLocation [expr {round($px * $unit - ([$box xMax] - [$box xMin]) / 2.0)}] [expr {round($py * $unit - ([$box yMax] - [$box yMin]) / 2.0)}]
            dict set returned [$inst getName] [format %.2f $moved]
        }
    }
    puts "scan flops returned to their spots in $places: [dict size $returned]"
    dict for {name moved} $returned { puts "  $name $moved um" }
    return [dict size $returned]
}

proc release_scan_flops {} {
    foreach inst $::held_flops { $inst setPlacementStatus PLACED }
    set ::held_flops {}
}

proc save_checkpoint {name} {
    write_db $::build_dir/$name.odb
}
