# Usage: tclsh scripts/insertion.tcl OUT_DIR
# PNR_COMMAND is the router's command line up to its script. CHECK_DB_ldr_tile and
# CHECK_DB_ldr_top name the databases after clock tree synthesis (the last checkpoint
# of the level if unset); CHECK_SPEF_level_CORNER their parasitics, if extracted.

set tile_cap_ps 380.0
set top_cap_ps 645.0

proc fail {message} {
    puts "insertion: $message"
    puts FAIL
    exit 1
}

foreach name {PNR_COMMAND BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $argv] != 1} { fail "usage: insertion.tcl OUT_DIR" }
set out_dir [lindex $argv 0]
file mkdir $out_dir

proc last_checkpoint {level} {
    set found {}
    foreach path [glob -nocomplain $::env(BUILD)/$level/\[0-9\]*_*.odb] {
        if {[regexp {/([0-9]+)_[^/]*\.odb$} $path -> stage]} { lappend found [list $stage $path] }
    }
    if {![llength $found]} { fail "no checkpoint of $level under $::env(BUILD)/$level" }
    lindex [lsort -integer -index 0 $found] end 1
}

proc environment {name} {
    expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# The clock-path slew limit of a mode, from its SDC and the SDC that it sources.
proc clock_slew_limit {level mode} {
    set limit ""
    foreach path [list constraints/$level.$mode.sdc constraints/$level.sdc] {
        set file [open $path]
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s.*-clock_path} $line -> value]} { set limit $value }
        }
        close $file
    }
    return $limit
}

# One session a level, corner and mode.
proc run_session {level corner mode} {
    set log $::out_dir/$level.$corner.$mode.log
    set ::env(LEVEL) $level
    set ::env(BUILD_DIR) $::env(BUILD)/$level
    set ::env(CORNER) $corner
    set ::env(THREADS) 2
    set ::env(CHECK_DB) $::databases($level)
    set ::env(CHECK_SDC) constraints/$level.$mode.sdc
    set ::env(CHECK_SPEF) [environment CHECK_SPEF_${level}_$corner]
    set ::env(CHECK_EDIT) [expr {$level eq "ldr_tile" ? [environment CHECK_EDIT] : ""}]
    if {[catch {exec {*}$::env(PNR_COMMAND) scripts/clock_tree.tcl >& $log}]} {
        fail "the clock session of $level at $corner in $mode failed (see $log)"
    }
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    if {[lsearch -exact $lines "CLOCK TREE DONE"] < 0} { fail "the clock session of $level at $corner in $mode did not finish (see $log)" }
    set result {}
    foreach line $lines {
        if {[regexp {^NOTREE (.*)$} $line -> message]} { fail "$level ($::databases($level)): $message" }
        if {[regexp {^UNTIMED (.*)$} $line -> pin]} { fail "$level at $corner in $mode: no clock arrival at $pin" }
        if {[regexp {^(INSERTION|SLEW) (\S+) ([0-9.]+) (.*)$} $line -> kind port value pin]} {
            dict set result $kind $port [list $value $pin]
        }
        if {[regexp {^BLOCKPIN (\S+) ([0-9.]+)$} $line -> pin value]} { dict set result BLOCKPIN $pin $value }
    }
    if {![dict exists $result INSERTION clk]} { fail "no insertion delay of $level at $corner in $mode (see $log)" }
    return $result
}

foreach level {ldr_tile ldr_top} {
    set databases($level) [environment CHECK_DB_$level]
    if {$databases($level) eq ""} { set databases($level) [last_checkpoint $level] }
    if {![file readable $databases($level)]} { fail "missing database $databases($level)" }
    puts "$level: $databases($level)"
}

set misses 0
set insertion {}
set tile_pins {}
foreach level {ldr_tile ldr_top} {
    set modes [lmap path [lsort [glob -nocomplain constraints/$level.*.sdc]] { lindex [split [file tail $path] .] 1 }]
    if {![llength $modes]} { fail "no mode SDC for $level under constraints/" }
    set worst_slew {}
    foreach mode $modes {
        set limit [clock_slew_limit $level $mode]
        set corners [expr {$limit eq "" ? {SS} : {SS FF}}]
        foreach corner $corners {
            set result [run_session $level $corner $mode]
            if {$corner eq "SS"} {
                lassign [dict get $result INSERTION clk] value pin
                if {![dict exists $insertion $level] || $value > [lindex [dict get $insertion $level] 0]} {
                    dict set insertion $level [list $value $pin $mode]
                }
                if {$level eq "ldr_top"} {
                    if {![dict exists $result BLOCKPIN]} { fail "no tile clock pin found in the top's clock tree" }
                    dict for {pin value} [dict get $result BLOCKPIN] {
                        if {![dict exists $tile_pins $pin] || $value > [dict get $tile_pins $pin]} { dict set tile_pins $pin $value }
                    }
                }
            }
            if {$limit eq ""} continue
            dict for {port entry} [dict get $result SLEW] {
                lassign $entry value pin
                puts "clock slew $level $corner $mode $port: [format %.1f $value] ps at $pin (limit $limit)"
                if {$value > $limit} { incr misses }
                if {![dict exists $worst_slew $level] || $value > [dict get $worst_slew $level]} { dict set worst_slew $level $value }
            }
        }
        if {$limit eq ""} { puts "clock slew $level $mode: the SDC sets no limit on clock paths, so slew is not judged" }
    }
    if {[dict exists $worst_slew $level]} { puts "FIGURE clock_slew_ps_$level [format %.1f [dict get $worst_slew $level]]" }
}

# INSERTION DELAY
lassign [dict get $insertion ldr_tile] tile_ps tile_pin tile_mode
puts "worst tile flop: $tile_pin ($tile_mode)"
puts "FIGURE insertion_ps_ldr_tile [format %.1f $tile_ps]"
if {$tile_ps > $tile_cap_ps} { incr misses }

lassign [dict get $insertion ldr_top] top_ps top_pin top_mode
set worst_pin ""
set worst_pin_ps 0.0
dict for {pin value} $tile_pins {
    if {$value > $worst_pin_ps} { set worst_pin_ps $value; set worst_pin $pin }
}
if {[dict size $tile_pins] != 8} { fail "[dict size $tile_pins] tile clock pins in the top's tree, not 8" }
set through_tile [expr {$worst_pin_ps + $tile_ps}]
puts "worst top flop: $top_pin ($top_mode), [format %.1f $top_ps] ps"
puts "latest tile clock pin: $worst_pin, [format %.1f $worst_pin_ps] ps, plus the tile's [format %.1f $tile_ps] ps"
set top_worst [expr {max($top_ps, $through_tile)}]
puts "FIGURE insertion_ps_ldr_top [format %.1f $top_worst]"
if {$top_worst > $top_cap_ps} { incr misses }

puts [expr {$misses ? "FAIL" : "PASS"}]
exit [expr {$misses != 0}]
