# Usage: tclsh scripts/fourstate_gates.tcl LEVEL OUT_DIR
# SIM_COMMAND is the simulator's command line up to its file-list argument. TILE_NETLIST
# names the routed tile netlist, and TOP_NETLIST the routed top netlist for the level ldr_top,
# whose tiles then run as that routed tile netlist.

proc fail {message} {
    puts "fourstate_gates: $message"
    puts FAIL
    exit 1
}

foreach name {SIM_COMMAND FLOW_HOME TILE_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
if {[llength $argv] != 2} { fail "usage: fourstate_gates.tcl LEVEL OUT_DIR" }
lassign $argv level out_dir
if {$level ni {ldr_tile ldr_top}} { fail "unknown level $level" }
if {$level eq "ldr_top" && (![info exists ::env(TOP_NETLIST)] || $::env(TOP_NETLIST) eq "")} { fail "TOP_NETLIST is not set" }
file mkdir $out_dir

# OUTPUTS
# Every output port of a level is either a control output, which must never be unknown after
# its reset, or a data bus, which is not judged. scan_out is taken with the data buses because
# it carries the last flop of each chain and has no reset value.
set control_outputs(ldr_tile) {in_ready lane_valid lane_active lane_down_q drained built}
set data_outputs(ldr_tile) {lane_data scan_out}
set control_outputs(ldr_top) {rx_ready lane_valid lane_active ahb_hreadyout ahb_hresp ahb_irq tap_tdo}
set data_outputs(ldr_top) {lane_data ahb_hrdata scan_out}

# NETLISTS
# Fill, tap and decap cells have no connection and no function, and are left out. grep runs
# in the C locale, which is thirty times faster on the top's netlist.
set ::env(LC_ALL) C
proc copy_netlist {source copy} {
    if {![file readable $source]} { fail "missing netlist $source" }
    set pattern {^\s*(FILLER|TAPCELL|DECAP)\S*\s+\S+\s*\(\);\s*$}
    if {[catch {exec grep -vE $pattern $source > $copy} message]} { fail "no copy of $source was written: $message" }
    puts "netlist [file tail $copy] from $source ([clock format [file mtime $source] -format {%Y-%m-%d %H:%M} -gmt 1] UTC)"
}

set netlists {}
copy_netlist $::env(TILE_NETLIST) $out_dir/ldr_tile.v
if {$level eq "ldr_top"} {
    copy_netlist $::env(TOP_NETLIST) $out_dir/ldr_top.v
    set netlists [list $out_dir/ldr_top.v $out_dir/ldr_tile.v]
} else {
    set netlists [list $out_dir/ldr_tile.v]
}

# Output widths of the level, read from its netlist, which holds one module.
set widths {}
if {[catch {exec grep -E {^\s*(module|output)\s} [lindex $netlists 0]} declarations]} {
    fail "no declarations found in [lindex $netlists 0]"
}
set modules 0
foreach line [split $declarations \n] {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
        incr modules
        if {$name ne $level} { fail "[lindex $netlists 0] holds module $name, not $level" }
    } elseif {[regexp {^\s*output\s+\[(\d+):(\d+)\]\s+(\S+)\s*;$} $line -> msb lsb name]} {
        dict set widths $name [expr {abs($msb - $lsb) + 1}]
    } elseif {[regexp {^\s*output\s+(\S+)\s*;$} $line -> name]} {
        dict set widths $name 1
    } else {
        fail "unparsed declaration in [lindex $netlists 0]: $line"
    }
}
if {$modules != 1} { fail "[lindex $netlists 0] holds $modules modules, expected one" }
foreach name [dict keys $widths] {
    if {$name ni [concat $control_outputs($level) $data_outputs($level)]} { fail "output $name of $level is in neither list" }
}
foreach name [concat $control_outputs($level) $data_outputs($level)] {
    if {![dict exists $widths $name]} { fail "listed output $name is not a port of $level" }
}

# CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so
# run-time copies are made under their names.
set kit $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set models {}
file mkdir $out_dir/cells
foreach path [glob -nocomplain $kit/asap7sc7p5t_*_RVT_TT_*.v] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {flavour suffix} {RVT R LVT L SLVT SL} {
        set copy $out_dir/cells/[string map [list _RVT_ _${flavour}_] [file tail $path]]
        set file [open $copy w]
        puts -nonewline $file [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$suffix]
        close $file
        lappend models $copy
    }
}
if {[llength $models] != 15} { fail "expected five RVT model files under $kit, found [expr {[llength $models] / 3}]" }

# SIMULATION
set files [concat $models model/fakeram7_256x256.v $netlists scripts/fourstate_gates.sv]
foreach path $files {
    if {![file readable $path]} { fail "missing input $path" }
}
set list [open $out_dir/files.f w]
if {$level eq "ldr_top"} { puts $list "+define+LEVEL_TOP" }
puts $list [join $files \n]
close $list
set log_path $out_dir/fourstate_gates.log
set started [clock seconds]
set status [catch {exec {*}$::env(SIM_COMMAND) $out_dir/files.f >& $log_path}]
puts "simulated in [expr {[clock seconds] - $started}] s"
set file [open $log_path]
set lines [split [string trimright [read $file]] \n]
close $file

# JUDGEMENT
set unknown 0
set reported {}
set done 0
set start_unknown -1
set activity {}
foreach line $lines {
    if {[regexp {^FOURSTATE DONE } $line]} { set done 1 }
    if {[regexp {^START unknown_ports ([0-9]+)$} $line -> start_unknown]} { puts $line }
    if {[regexp {^ACTIVITY (\S+) ([0-9]+)$} $line -> name count]} {
        puts $line
        dict set activity $name $count
    }
    if {[regexp {^(UNKNOWN|TIMEOUT) } $line]} { puts $line }
    if {[regexp {^TIMEOUT } $line]} { fail "the run's sequence timed out (see $log_path)" }
    if {![regexp {^OUTPUT } $line]} continue
    if {![regexp {^OUTPUT (\S+) width ([0-9]+) unknown ([0-9]+)$} $line -> name width bits]} {
        fail "unparsed line: $line"
    }
    puts $line
    if {$name ni $control_outputs($level)} { fail "the run reported $name, which is not a control output of $level" }
    if {$width != [dict get $widths $name]} { fail "the run took $name as $width bits, the netlist has [dict get $widths $name]" }
    lappend reported $name
    incr unknown $bits
}
if {$status || !$done} {
    puts [join [lrange $lines end-15 end] \n]
    fail "the simulation did not finish cleanly (see $log_path)"
}
foreach name $control_outputs($level) {
    if {$name ni $reported} { fail "the run did not report control output $name" }
}

# A run whose outputs were known before any reset, or that never reached its commits, wait
# states or shifts, shows nothing.
if {$start_unknown <= 0} { fail "no control output was unknown before the reset, so the run did not start from unknown contents" }
if {![dict size $activity]} { fail "the run reported no activity" }
dict for {name count} $activity {
    if {$count == 0} { fail "no activity of $name after the reset (see $log_path)" }
}
puts "FIGURE fourstate_gates_unknown_$level $unknown"
if {$unknown} { fail "unknown control outputs after reset in $level" }
puts PASS
