set macro_lefs [list [file dirname $build_dir]/ldr_tile/ldr_tile.lef $platform/lef/fakeram7_256x256.lef]
# CORNER in a view's name stands for the corner that a session reads.
set macro_libs [list [file dirname $build_dir]/ldr_tile/ldr_tile_CORNER.lib $lib_dir/fakeram7_256x256.lib]
set flow_sdc constraints/ldr_top.sdc
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDFL* ICGx*DC*}
# Hold repair alone may take the kit's delay cells, which the list above bars from
# every other step. Without them it strings BUFx2 along the rx inputs and chain hops.
# Repair places none on some lane inputs under the tiles, so each repair stage mends
# what they leave with plain buffers in a second pass. HB4xp67 stays barred because
# the 27 nm notch in its input pin left M1 corner-spacing faults that the router could
# not clear, and only RVT is given because repair otherwise took mostly SLVT.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set repair_corners {SS FF}    ;# setup at the slow corner, hold at both

# FLOORPLAN
set die_height 230.0         ;# the SRAM columns leave 61 um of the strip to horizontal wires
set west_end 72.0             ;# AHB slave, TAP and scan pin buffering
set east_end 72.0
set west_gap 4.0              ;# between the west-end region and tile 0's keep-out
set core_margin 0.54
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set placement_growth 1.0      ;# the top's core is fixed by the tiles, not by its cells

# MACROS
set tile_count 8
set tile_lift 2.0             ;# tiles above the south core edge
set tile_channel 12.0         ;# at most; tiles snap down to the track grid
set macro_grid_x 0.432        ;# common multiple of the site and the M5 track pitch
set macro_grid_y 2.16         ;# SRAMs: common multiple of the row and the M4 track pitch
set sram_lift 26.0            ;# room above the tiles for the tiles' north pins, gather and scatter
set sram_channel 40.0         ;# logic channel in front of SRAM1's pin edge
set sram_pin_access 10.0      ;# soft keep-out in front of each SRAM pin edge
set macro_halo 2.0           ;# keep-out around macros, for cells and taps
# No rails, straps or cells this close above and below a tile: the router reaches
# the tiles' edge pins, two M5 tracks apart, on M5 over clear ground. Below the
# tiles this leaves the three rows of the lane pin buffers.
set tile_pin_clearance 1.08
set row_halo_y 0.0            ;# rows run on under the tiles for the lane pin buffers

# PINS
set pin_layer_north_south M5
set pin_layer_east_west M4

# ROUTING LAYERS
# Signals start on M2, as the kit's stock blocks do. Router wires on M1 widen the cells'
# M1 strips where they carry a V0, which the kit's deck rejects (V0.M1.AUX.3).
set signal_layers M2-M7

# POWER GRID
set grid_pin_layer M9
set strap_m5 {0.12 0.072 5.4 0.300}     ;# width spacing pitch offset
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.256 10.8 1.0}
# Straps of one rail stand 3 um apart: the grid generator drops a strap that
# comes within 2 um of another on its layer.
set straps_m8 {{1.6 8.4 20.0 2.0} {1.6 8.4 20.0 6.6}}
set straps_m9 {{1.6 23.4 50.0 9.7} {1.6 23.4 50.0 14.3} {1.6 23.4 50.0 18.9}}   ;# rail groups 25 um apart, each rail every 50 um
set bump_pitch 50.0

# SCAN
set scan_chains 4
set scan_clocks {clk hclk}
set scan_max_hop 15.0
set scan_hop_margin 2.0       ;# legalization moves flops after the stitch
set scan_repair_margin 1.0    ;# after legalization; the tree and timing repair still move flops
set scan_order forest
set scan_forest_radii {3.0 6.0 13.0}   ;# um; pairs joined in the walk's trees
set scan_forest_grid 20.0     ;# um; cells of the search for the nearest flop of the walk
set scan_cut_slack 22         ;# flops; two cuts moved apart by this much still keep 2%
# Register groups apart by more than the last radius are drawn together before
# the walk (flow/scan_stitch.tcl).
set scan_gap_reach 30.0       ;# um; groups farther apart are left where they are
set scan_gap_target 4.0       ;# um
set scan_gap_small 30         ;# flops; a tree this small moves as a whole
set scan_gap_spread 60.0      ;# um; flops this far from the facing pair stay
set scan_gap_rounds 3
# Runs that legalization leaves apart move to another chain or to their chain
# neighbours (flow/scan_repair.tcl).
set scan_cross_run 4          ;# flops
set scan_nudge_rounds 3
set scan_nudge_run 4          ;# flops
set scan_nudge_slack 50.0     ;# ps
set scan_flops_stay 0          ;# all scan flops keep their placed spots through repair: more hold cells (flow/session.tcl)
set scan_flops_return 1        ;# flops moved into a long hop by placement improvement or repair go back (flow/session.tcl)
set scan_excluded {u_reset_sync*}
set scan_port_base 32
set lockup_cell DLLx1_ASAP7_75t_R
set lockup_at_end 1
set scan_out_buffer BUFx2_ASAP7_75t_R

# PLACEMENT
set place_density 0.40            ;# the strip is about 13% full: spread the logic off the tiles' north edges

# CLOCK TREE
# The tiles' clock pins are sinks whose own insertion the tree builder reads from
# their timing views, so the top's registers are balanced to the tiles' flops.
set clock_wire_layer M5
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set sram_leaf_buffer BUFx12f_ASAP7_75t_L   ;# own leaf of each SRAM clock pin (25 fF)
set clock_max_skew 40         ;# ps, tree and routing reserve
set clock_insertion_max 600   ;# ps at SS from the clock pin, nominal

# TIMING REPAIR
set setup_margin 10
set hold_margin 10

# ROUTING
set clock_layers M3-M7
# Slew and load repair on global routes buffered 50,000 nets that detour around
# the SRAM columns and overflowed the centre; the limits are mended on extracted
# wires after detailed routing instead.
set global_route_repair_design 0
set routed_setup_margin 5     ;# ps, on extracted wires
set routed_hold_margin 8      ;# ps, on extracted wires
# The lane inputs join a tile pin, whose hold comes from the tile's fast view.
# Sign-off read these paths 7.6 ps below the flow on the layout of b1890a0 (5.0 ps at
# release 1.1): its extraction and timer put the tile's clock pin 5.4 ps later, and its
# own choice of reference register at the fast corner moved the launch 2.1 ps earlier.
# The stages that repair therefore time their hold against an input that arrives this
# much earlier than the constraints say, in ps; their slow-corner setup slack is 78 ps
# or more. Reports and views keep the constraints as they are.
set lane_input_hold_pad 8
# ECO on the routed design (flow/eco.tcl): hold buffers come out of port paths until
# the slow setup slack of the register reaches the target, keeping the fast hold slack
# of every register they feed above the floor. Both in ps on this flow's extraction,
# which sign-off's second full run read 8 to 15 ps short in setup at the slow corner
# and about 12 ps short in hold at the fast corner on these paths.
set eco_port_setup_target 25.0
set eco_port_hold_floor 8.0
set routed_checkpoint 9_eco
set layer_adjustments {M1 0.5 M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}
# Fill, widest first, in every threshold voltage. The decoupling cells carry the rails
# like the fillers and add supply capacitance; with the one- and two-site fillers alone
# the top's open rows took 4.9 million fill cells, which made the final DEF and GDS
# about 590 MB each and every reader of the layout slow. Their M1 obstructions are
# checked against the routing by the finish's check_drc.
set filler_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
    FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
