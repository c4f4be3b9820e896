source [file join [file dirname [info script]] session.tcl]
open_checkpoint 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts cuts 34 nm apart, under the 45 nm
# that the rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

if {$level eq "ldr_top"} {
    # Each rail runs as a group of parallel straps on M8 and M9, since the rules
    # allow 2 um at most and one strap of each left the tiles' supply pins 1.9%
    # down.
    foreach {layer straps} [list M8 $straps_m8 M9 $straps_m9] {
        foreach strap $straps {
            lassign $strap width spacing pitch offset
            add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
        }
    }
    add_pdn_connect -grid core -layers {M7 M8}
    # Cuts between M8 and M9 need a wider pitch than the default to pass the rules.
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    # TILE GRID
    # The tiles' supply pins are their M7 straps; the top's M8 straps land on them.
    define_pdn_grid -name tiles -macro -cells ldr_tile -voltage_domains CORE \
        -halo [list 0 $tile_pin_clearance 0 $tile_pin_clearance]
    add_pdn_connect -grid tiles -layers {M7 M8}

    # SRAM GRID
    define_pdn_grid -name srams -macro -cells fakeram7_256x256 -voltage_domains CORE \
        -halo $macro_halo
    add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
    add_pdn_connect -grid srams -layers {M4 M5}
    add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

if {$level eq "ldr_top"} {
    # BUMPS
    # Each rail has a bump on its M9 strap group every 50 um; VSS sits half a pitch
    # off VDD in both directions. The list gives the bump on each strap under its
    # pad, for the drop analysis's sources.
    set block [ord::get_db_block]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set bumps [open $build_dir/bumps.tsv w]
    puts $bumps "net\tlayer\tx_um\ty_um\tstrap_y_min_um\tstrap_y_max_um"
    foreach net_name {VDD VSS} first_y [list [expr {$bump_pitch / 2}] $bump_pitch] {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2 / $unit}]
                for {set y $first_y} {$y < [$box yMax] / $unit} {set y [expr {$y + $bump_pitch}]} {
                    if {$y > [$box yMin] / $unit} {
                        puts $bumps [join [list $net_name M9 [format %.3f $x] [format %.3f $y] \
                            [format %.3f [expr {[$box yMin] / $unit}]] [format %.3f [expr {[$box yMax] / $unit}]]] \t]
                    }
                }
            }
        }
    }
    close $bumps
}

save_checkpoint 2_pdn
