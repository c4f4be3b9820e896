# Usage: tclsh scripts/fourstate.tcl OUT_DIR [REPLACEMENT.sv ...]
# SIM_COMMAND is the simulator's command line up to its file-list argument.
# A replacement file stands in for the RTL file of the same name.

proc fail {message} {
    puts "fourstate: $message"
    puts FAIL
    exit 1
}

if {![info exists ::env(SIM_COMMAND)] || $::env(SIM_COMMAND) eq ""} { fail "SIM_COMMAND is not set" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set, so the kit's cell models cannot be found" }
if {[llength $argv] < 1} { fail "no output folder given" }
set out_dir [lindex $argv 0]
set replacements [lrange $argv 1 end]
file mkdir $out_dir

# FILES
set rtl [lsort [glob -nocomplain rtl/*.sv]]
if {![llength $rtl]} { fail "no RTL under rtl/" }
set files {}
foreach path $rtl {
    foreach replacement $replacements {
        if {[file tail $replacement] eq [file tail $path]} { set path $replacement }
    }
    lappend files $path
}
# The clock gate's model is the kit's own, run without its specify blocks.
set cell_model $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
lappend files model/fakeram7_256x256.v $cell_model scripts/fourstate.sv
foreach path $files {
    if {![file readable $path]} { fail "missing input $path" }
}
set list [open $out_dir/files.f w]
puts $list [join $files \n]
close $list

# SIMULATION
set log_path $out_dir/fourstate.log
set status [catch {exec {*}$::env(SIM_COMMAND) $out_dir/files.f >& $log_path} result]
set log [open $log_path]
set lines [split [string trimright [read $log]] \n]
close $log

# JUDGEMENT
set figures {}
foreach line $lines {
    if {[regexp {^UNKNOWN } $line]} { puts $line }
    if {[regexp {^FIGURE (\S+) (\S+)$} $line -> name value]} {
        dict set figures $name $value
        puts $line
    }
}
foreach name {fourstate_core_samples fourstate_unknown_core fourstate_unknown_bus fourstate_unknown_tap} {
    if {![dict exists $figures $name] || ![string is integer -strict [dict get $figures $name]]} {
        puts [join [lrange $lines end-15 end] \n]
        fail "no figure $name in $log_path"
    }
}
if {$status} {
    puts [join [lrange $lines end-15 end] \n]
    fail "the simulator ended with an error (see $log_path)"
}
if {[lindex $lines end] ne "PASS"} { fail "unknown control outputs after reset" }
puts PASS
