# Arguments: level, RTL file list, SDC, netlist out, report folder, threads, then
# hardened blocks as MODULE:LIBERTY
lassign $argv level file_list sdc_file netlist report_dir threads
set blocks [lrange $argv 6 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Slow corner only. The sequential RVT library goes first because it sets the
# time unit (ps) and capacitance unit (fF) that the constraints are written in.
set libs {}
foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} { lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
if {$level eq "ldr_top"} { lappend libs $lib_dir/fakeram7_256x256.lib }
foreach block $blocks { lappend libs [lindex [split $block :] 1] }
read_liberty {*}$libs

# Flops with Q output (DFFHQx4, DFFLQx4) have no scan twin, and falling-edge
# flops have none of the same drive, so every register maps to DFFHQN*, which the
# scan swap turns into SDFH* of equal drive. Scan flops, latches, fill and the
# platform's weak or slow cells are barred as in the stock flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* SDF*_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6p67DC* ICGx8DC*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# DESIGN
set files {}
set list [open $file_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    lappend files $line
}
close $list
# Hardened blocks stay instances, timed by their own views.
foreach block $blocks { read_rtl -blackbox [lindex [split $block :] 0] }
read_rtl -top $level {*}$files

# Registers pair by name with the RTL, so that the netlist checks can follow them,
# and keep the polarity that the RTL gives them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads
link_design $level

# Instantiated clock gates stay, also where an enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc_file

synthesize

# REPORTS
file mkdir $report_dir
report_results > $report_dir/results.rpt
report_cell_usage -flat > $report_dir/cells.rpt
report_checks -path_count 20 > $report_dir/timing.rpt
write_verilog $netlist
