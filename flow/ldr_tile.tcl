set macro_lefs {}
set macro_libs {}
set flow_sdc constraints/ldr_tile.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL* ICGx*DC*}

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
set strap_m7 {0.544 0.256 10.8 1.0}

# SCAN
set scan_chains 4
set scan_max_hop 15.0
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
