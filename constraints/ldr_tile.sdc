# The tile's ports are driven by registers of ldr_top or by its pins. The budgets
# below are the tile's share of each path; the top's share is the rest of the period.
#
#   path                                     top share   tile delay   tile share
#   ingress register -> in_valid, in_data      200 ps      200 ps        460 ps
#   manager register -> stall, build, build_mask, commit, rst_n
#                                              400 ps      400 ps        260 ps
#   top pin (270 ps) -> lane_credit, lane_down 300 ps      300 ps        360 ps
#   lane_valid, lane_data, lane_active -> top pin (270 ps)
#                                               90 ps      360 ps        300 ps
#   in_ready -> rx_ready pin (300 ps), ingress 210 ps      510 ps        150 ps
#   drained, built, lane_down_q -> manager     450 ps      450 ps        210 ps
#   scan_in, scan_out <-> top scan pins        100 ps      100 ps
#   scan_en, test_mode from the top pins       300 ps      300 ps
#
# Shares are of 680 ps less 20 ps of setup uncertainty, counted from the mean
# clock arrival at the registers on both sides. The lanes and in_ready leave the
# top through its pins after a short wire. The lane pins stand right under the
# tile's pins, so the top's share of a lane output is its port buffer and the
# clock's spread (90 ps); the tile's 300 ps hold a flop, a delay cell for the
# top's hold check (see LANES) and the wire to the pin. in_ready leaves the top
# room for the rx_ready gating and the 116 um climb from the tile's north edge
# to the rx pins.

if {![info exists clk_period]} { set clk_period 680 }

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The timing view is written without input drivers, because the top adds its own.
if {![info exists timing_view] || !$timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# WORD INPUT
set_input_delay {*}$clk_mean -max 200 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {in_valid in_data[*]}]

# REMAP CONTROL AND RESET
set_input_delay {*}$clk_mean -max 400 [get_ports {stall build build_mask[*] commit rst_n}]
set_input_delay {*}$clk_mean -min 0 [get_ports {stall build build_mask[*] commit rst_n}]
set_output_delay {*}$clk_mean -max 450 [get_ports {drained built lane_down_q[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {drained built lane_down_q[*]}]

# INGRESS HANDSHAKE
set_output_delay {*}$clk_mean -max 510 [get_ports in_ready]
set_output_delay {*}$clk_mean -min 0 [get_ports in_ready]

# LANES
set_input_delay {*}$clk_mean -max 300 [get_ports {lane_credit[*] lane_down[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {lane_credit[*] lane_down[*]}]
set_output_delay {*}$clk_mean -max 360 [get_ports {lane_valid[*] lane_data[*] lane_active[*]}]
# The lanes leave the top through its pins after a short wire, under the tile,
# where the top has no room for hold buffers, and the top's registers arrive
# later than the tile's flops at the fast corner (wire-heavy tree against a
# cell-heavy one). The tile therefore holds its lane outputs 40 ps past its own
# clock: the top's hold check at the lane pins is then met without padding there.
set_output_delay {*}$clk_mean -min -40 [get_ports {lane_valid[*] lane_data[*] lane_active[*]}]

# SCAN AND TEST
set_input_delay {*}$clk_mean -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_mean -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_mean -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {scan_out[*]}]

# STATIC TEST SIGNALS IN THE FLOW
# The sign-off modes hold scan_en and test_mode by case analysis. The flow leaves
# them free, so that shift paths get hold repair, but test_mode never changes in a
# session and scan_en changes only between shift and capture, with idle cycles
# around the change. Their setup is therefore not chased; their hold stays.
if {![info exists test_ports_held]} {
    # Static test inputs: setup not timed in the flow, hold kept (see above).
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}
