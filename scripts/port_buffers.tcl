# PORT BUFFERS ACROSS THE TILE BOUNDARY
# Every signal port of the top must meet a buffer: one of the top's own on its net,
# or a tile pin that the tile drives or receives through its own buffer. A run on
# the tile's database writes its buffered pins; a run on the top's reads them.
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }
set block [ord::get_db_block]
set list_file $::env(TILE_PINS)

# Cells that the port's net reaches in the port's direction
proc port_cells {bterm} {
    set cells {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
        if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
        lappend cells [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    }
    return $cells
}
proc signal_ports {block} {
    lmap bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set bterm
    }
}

# A buffer is one of the kit's buffers or delay cells (BUF*, HB*), which hold
# repair may put on a port's net in place of a buffer.
proc is_buffer {master} { expr {[string match BUF* $master] || [string match HB* $master]} }

if {$::env(LEVEL) eq "ldr_tile"} {
    set buffered {}
    set unbuffered 0
    foreach bterm [signal_ports $block] {
        set cells [port_cells $bterm]
        set ok [expr {[llength $cells] > 0}]
        foreach cell $cells { if {![is_buffer [lindex $cell 0]]} { set ok 0 } }
        if {$ok} { lappend buffered [$bterm getName] } else { incr unbuffered }
    }
    set out [open $list_file w]
    puts $out [join $buffered \n]
    close $out
    puts "FIGURE tile_ports_buffered [llength $buffered]"
    puts "FIGURE tile_ports_unbuffered $unbuffered"
    exit 0
}

set tile_buffered {}
set in [open $list_file]
foreach name [split [read $in] \n] { if {$name ne ""} { dict set tile_buffered $name 1 } }
close $in
if {![dict size $tile_buffered]} { puts "no buffered tile pins in $list_file"; puts FAIL; exit 1 }

set in_top 0
set in_tile 0
set missing {}
foreach bterm [signal_ports $block] {
    set cells [port_cells $bterm]
    if {![llength $cells]} continue
    set top_buffer 0
    set tile_buffer 1
    foreach cell $cells {
        lassign $cell master pin
        if {[is_buffer $master]} { set top_buffer 1 }
        if {$master eq "ldr_tile"} {
            if {![dict exists $tile_buffered $pin]} { set tile_buffer 0 }
        } elseif {![is_buffer $master]} {
            set tile_buffer 0
        }
    }
    if {$top_buffer} {
        incr in_top
    } elseif {$tile_buffer} {
        incr in_tile
    } else {
        lappend missing [$bterm getName]
    }
}
puts "FIGURE top_ports_buffered_in_top $in_top"
puts "FIGURE top_ports_buffered_in_tile $in_tile"
puts "FIGURE top_ports_without_buffer [llength $missing]"
if {[llength $missing]} {
    puts "without a buffer: [lrange $missing 0 9]"
    puts FAIL
    exit 1
}
puts PASS
