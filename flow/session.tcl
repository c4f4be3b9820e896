set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
# The slow corner unless a view of another is asked for.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source [file join [file dirname [info script]] $level.tcl]
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }

# CELL LIBRARIES
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO OA SIMPLE} { read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
foreach lib $macro_libs { read_liberty $lib }

proc open_checkpoint {name} {
    read_db $::build_dir/$name.odb
    read_flow_constraints
}

proc read_flow_constraints {} {
    read_sdc $::flow_sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

proc save_checkpoint {name} {
    write_db $::build_dir/$name.odb
}
