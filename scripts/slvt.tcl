# Usage: tclsh scripts/slvt.tcl OUT_DIR
# PNR_COMMAND is the router's command line up to its script. CHECK_EDIT may name a
# script that edits the tile's database before its cells are counted.

set limit_pct 32.0
set tile_copies 8

proc fail {message} {
    puts "slvt: $message"
    puts FAIL
    exit 1
}

foreach name {PNR_COMMAND BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $argv] != 1} { fail "usage: slvt.tcl OUT_DIR" }
set out_dir [lindex $argv 0]
file mkdir $out_dir
set edit [expr {[info exists ::env(CHECK_EDIT)] ? $::env(CHECK_EDIT) : ""}]

proc last_checkpoint {level} {
    set found {}
    foreach path [glob -nocomplain $::env(BUILD)/$level/\[0-9\]*_*.odb] {
        if {[regexp {/([0-9]+)_[^/]*\.odb$} $path -> stage]} { lappend found [list $stage $path] }
    }
    if {![llength $found]} { fail "no checkpoint of $level under $::env(BUILD)/$level" }
    lindex [lsort -integer -index 0 $found] end 1
}

# COUNTS A LEVEL
set counts {}
foreach level {ldr_tile ldr_top} {
    set ::env(CHECK_DB) [last_checkpoint $level]
    set ::env(CHECK_EDIT) [expr {$level eq "ldr_tile" ? $edit : ""}]
    set log $out_dir/$level.log
    if {[catch {exec {*}$::env(PNR_COMMAND) scripts/cell_count.tcl >& $log}]} { fail "the count of $level failed (see $log)" }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line {^CELLS ([0-9]+) SLVT ([0-9]+)$} $text -> total slvt] || $total == 0} {
        fail "no cell count in $log"
    }
    puts "$level: $total cells, $slvt SLVT, from $::env(CHECK_DB)"
    dict set counts $level [list $total $slvt]
}

# SHARES
set misses 0
proc share {name total slvt} {
    set pct [expr {100.0 * $slvt / $total}]
    puts "FIGURE $name [format %.2f $pct]"
    if {$pct > $::limit_pct} { incr ::misses }
}
lassign [dict get $counts ldr_tile] tile_total tile_slvt
lassign [dict get $counts ldr_top] top_total top_slvt
share slvt_pct_ldr_tile $tile_total $tile_slvt
share slvt_pct_ldr_top $top_total $top_slvt
share slvt_pct_all [expr {$tile_copies * $tile_total + $top_total}] [expr {$tile_copies * $tile_slvt + $top_slvt}]
puts [expr {$misses ? "FAIL" : "PASS"}]
exit [expr {$misses != 0}]
