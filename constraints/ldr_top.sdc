if {![info exists clk_period]} { set clk_period 680 }
if {![info exists hclk_period]} { set hclk_period 2000 }
if {![info exists tck_period]} { set tck_period 20000 }
if {![info exists scan_shift]} { set scan_shift 0 }

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# REGISTER PORT CLOCK
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TAP CLOCK
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 20 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set hclk_mean [at_mean_arrival hclk]
set tck_mean [at_mean_arrival tck]

# PORT INGRESS
set_input_delay {*}$clk_mean -max 300 [get_ports {rx_valid[*] rx_data[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {rx_valid[*] rx_data[*]}]
set_output_delay {*}$clk_mean -max 300 [get_ports {rx_ready[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {rx_ready[*]}]

# LANES
set_input_delay {*}$clk_mean -max 270 [get_ports {lane_credit[*] lane_down[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {lane_credit[*] lane_down[*]}]
set_output_delay {*}$clk_mean -max 270 [get_ports {lane_valid[*] lane_active[*] lane_data[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {lane_valid[*] lane_active[*] lane_data[*]}]

# CORE RESET
# rst_n is asynchronous at the pin and reaches only the reset synchronizers, the
# clk-side mux of test mode and the asynchronous clear of the TAP's start handshake.
# Its edges must land within two clk periods; it has no hold relation to any clock.
set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from [get_ports rst_n]
# rst_n has no hold relation to any clock, see above.
set_false_path -hold -from [get_ports rst_n]

# AHB-LITE REGISTER PORT
set_input_delay {*}$hclk_mean -max 1000 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$hclk_mean -min 0 [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$hclk_mean -max 1000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$hclk_mean -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]

# TAP
set_input_delay {*}$tck_mean -max 10000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_mean -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_mean -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$tck_mean -clock_fall -min 0 [get_ports tap_tdo]
# trst_n clears the TAP asynchronously and has no clock of its own. The TAP's
# update registers take the falling edge, so its release must reach every TAP
# flop within half a tck period.
set_max_delay -ignore_clock_latency [expr {$tck_period / 2}] -from [get_ports trst_n]
# trst_n has no hold relation to tck, see above.
set_false_path -hold -from [get_ports trst_n]

# SCAN AND TEST
# test_mode is static for a whole test session, so it gets no share of the cycle.
set_input_delay {*}$clk_mean -max 0 [get_ports test_mode]
set_input_delay {*}$clk_mean -min 0 [get_ports test_mode]
set_input_delay {*}$clk_mean -max 100 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$clk_mean -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_mean -min 0 [get_ports {scan_out[*]}]

# STATIC TEST SIGNALS IN THE FLOW
# The sign-off modes hold scan_en and test_mode by case analysis. The flow leaves
# them free, so that shift paths get hold repair, but test_mode never changes in a
# session and scan_en changes only between shift and capture, with idle cycles
# around the change. Their setup is therefore not chased; their hold stays.
# The scan data ports are timed for setup only in shift, at its own period; the
# sign-off modes time them so.
if {![info exists test_ports_held]} {
    # Static test inputs: setup not timed in the flow, hold kept (see above).
    set_false_path -setup -from [get_ports {scan_en test_mode}]
    # Shift data: setup not timed at the functional period in the flow, hold kept (see above).
    set_false_path -setup -from [get_ports {scan_in[*]}]
    # Shift data: setup not timed at the functional period in the flow, hold kept (see above).
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# CLOCK CROSSINGS
# clk, hclk and tck are asynchronous. Every crossing passes a two-flop synchronizer
# or a value held stable under a synchronized qualifier, so its wire is bounded by
# the faster clock's period and has no hold relation.
set clk_hclk_bound [expr {min($clk_period, $hclk_period)}]
set clk_tck_bound [expr {min($clk_period, $tck_period)}]
if {!$scan_shift} {
    # Asynchronous crossing from clk to hclk, bounded as above.
    set_max_delay -ignore_clock_latency $clk_hclk_bound -from [get_clocks clk] -to [get_clocks hclk]
    # Asynchronous crossing from hclk to clk, bounded as above.
    set_max_delay -ignore_clock_latency $clk_hclk_bound -from [get_clocks hclk] -to [get_clocks clk]
    # Asynchronous crossing from clk to hclk: no hold relation.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
    # Asynchronous crossing from hclk to clk: no hold relation.
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
    # hresetn is also synchronized on clk. Its arrival already holds the 1.0 ns
    # budget on hclk, so the crossing is bounded by that plus one clk period.
    set_max_delay -ignore_clock_latency [expr {1000 + $clk_period}] -from [get_ports hresetn] -to [get_clocks clk]
    # hresetn into the clk synchronizer: no hold relation, see above.
    set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk]
}
if {$scan_shift} {
    # In shift every scan flop takes SI, so the functional crossings between clk and
    # hclk end on D pins that capture nothing; the chain crossings, through a lockup
    # latch onto SI, keep their checks.
    set scan_data_pins(clk) {}
    set scan_data_pins(hclk) {}
    foreach domain {clk hclk} {
        foreach cell [all_registers -clock [get_clocks $domain] -cells] {
            if {[string match SDFH* [get_property $cell ref_name]]} {
                lappend scan_data_pins($domain) {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
            }
        }
    }
    # Functional crossing from hclk to clk in shift: not captured, no hold relation.
    set_false_path -hold -from [get_clocks hclk] -to $scan_data_pins(clk)
    # Functional crossing from clk to hclk in shift: not captured, no hold relation.
    set_false_path -hold -from [get_clocks clk] -to $scan_data_pins(hclk)
}
# Asynchronous crossing from clk to tck, bounded as above.
set_max_delay -ignore_clock_latency $clk_tck_bound -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous crossing from tck to clk, bounded as above.
set_max_delay -ignore_clock_latency $clk_tck_bound -from [get_clocks tck] -to [get_clocks clk]
# Asynchronous crossing from clk to tck: no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous crossing from tck to clk: no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The SCANCFG bypass bit is written through the TAP during test set-up and holds
# through shift and capture, so its wire to the 768 SRAM read registers is bounded
# by half a tck period, not by the clk period.
set_max_delay -ignore_clock_latency [expr {$tck_period / 2}] -from [get_cells {u_tap.scancfg_sram_bypass*}] -to [get_clocks clk]
