set macro_lefs {}
set macro_libs {}
set flow_sdc constraints/ldr_tile.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL* ICGx*DC*}
set repair_corners {SS FF}    ;# setup at the slow corner, hold at both

# FLOORPLAN
set utilization 0.66          ;# cells and taps over the core, once placed
set placement_growth 1.06     ;# buffers and sizing that placement adds to the scan netlist
set aspect_ratio [expr {88.0 / 112.0}]
set core_margin 0.54          ;# two rows between die and core
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo_y 2.0
set macro_halo 2.0

# PINS
set pin_layer_north_south M5
set pin_layer_east_west M4
set pin_track_step 2          ;# pins at least two tracks apart

# ROUTING LAYERS
set signal_layers M1-M6

# POWER GRID
set grid_pin_layer M7
set strap_m5 {0.12 0.072 5.4 0.300}     ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.256 5.4 1.0}      ;# every 5.4 um: the tile's drop share is 0.8%

# SCAN
set scan_chains 4
set scan_max_hop 15.0
set scan_hop_margin 2.0       ;# legalization moves flops after the stitch
set scan_repair_margin 1.0    ;# after legalization; the tree and timing repair still move flops
set scan_order serpentine         ;# down the west half of a strip and up the east half
set scan_band_height 2.16     ;# rows of a serpentine band
set scan_clocks {clk}
set scan_excluded {u_reset_sync*}
set scan_port_base 0
set lockup_cell DLLx1_ASAP7_75t_R
set lockup_at_end 1
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set place_density 0.74

# CLOCK TREE
# The platform estimates clock wires at 51 ohm/um; the tree's trunks go on M5 at 19.
set clock_wire_layer M5
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30         ;# ps, tree and routing reserve
set clock_insertion_max 340   ;# ps at SS from the clock pin, nominal

# TIMING REPAIR
set setup_margin 10           ;# ps kept in hand for routing
# One delay cell ahead of each lane output's port buffer (flow/tile_lane_delays.tcl)
set lane_delay_cell HB4xp67_ASAP7_75t_R
set hold_margin 12            ;# ps; flat timing reads hold inside a tile 4 to 6 ps worse

# ROUTING
set clock_layers M3-M6
set global_route_repair_design 1
set routed_setup_margin 5     ;# ps, on extracted wires
set routed_hold_margin 8      ;# ps, on extracted wires
set layer_adjustments {M1 0.5 M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2}
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# every threshold voltage
