# Usage: tclsh scripts/flat_timing.tcl OUT_DIR
# PNR_COMMAND is the router's command line up to its script. The routed netlists and
# parasitics are named by TOP_NETLIST, TILE_NETLIST, TOP_SPEF_SS, TOP_SPEF_FF,
# TILE_SPEF_SS and TILE_SPEF_FF.

proc fail {message} {
    puts "flat_timing: $message"
    puts FAIL
    exit 1
}

foreach name {PNR_COMMAND FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $argv] != 1} { fail "usage: flat_timing.tcl OUT_DIR" }
set out_dir [lindex $argv 0]
file mkdir $out_dir

# INPUTS
# Flat timing needs both levels routed and extracted; until then it stops here.
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF_SS TOP_SPEF_FF TILE_SPEF_SS TILE_SPEF_FF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    if {![file readable $::env($name)]} { fail "missing $::env($name) ($name): flat timing needs the routed netlist and extracted parasitics of both levels" }
}
set modes [lmap path [lsort [glob -nocomplain constraints/ldr_top.*.sdc]] { lindex [split [file tail $path] .] 1 }]
if {![llength $modes]} { fail "no mode SDC for ldr_top under constraints/" }

# One session a corner and mode, as sign-off times them.
set misses 0
set worst {}
foreach corner {SS FF} {
    foreach mode $modes {
        set log $out_dir/flat.$corner.$mode.log
        set ::env(CORNER) $corner
        set ::env(THREADS) 2
        set ::env(CHECK_SDC) constraints/ldr_top.$mode.sdc
        set ::env(TOP_SPEF) $::env(TOP_SPEF_$corner)
        set ::env(TILE_SPEF) $::env(TILE_SPEF_$corner)
        if {[catch {exec {*}$::env(PNR_COMMAND) scripts/flat_sta.tcl >& $log}]} { fail "the flat session at $corner in $mode failed (see $log)" }
        set file [open $log]
        set text [read $file]
        close $file
        if {![regexp -line {^SLACK setup (-?[0-9.]+) hold (-?[0-9.]+)$} $text -> setup hold]} { fail "no slack in $log" }
        if {![regexp -line {^PORTS setup (-?[0-9.]+) hold (-?[0-9.]+)$} $text -> port_setup port_hold]} { fail "no port slack in $log" }
        puts "$corner $mode: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps between registers (with ports: [format %.1f $port_setup] / [format %.1f $port_hold] ps, ports judged at each level)"
        foreach {check value} [list setup $setup hold $hold] {
            set key ${check}_$corner
            if {![dict exists $worst $key] || $value < [dict get $worst $key]} { dict set worst $key $value }
        }
    }
}
foreach key {setup_SS hold_SS setup_FF hold_FF} {
    set value [dict get $worst $key]
    puts "FIGURE flat_${key}_ps [format %.1f $value]"
    if {$value < 0} { incr misses }
}
puts [expr {$misses ? "FAIL" : "PASS"}]
exit [expr {$misses != 0}]
