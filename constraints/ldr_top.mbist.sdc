# Memory test runs in functional mode: test logic idle
set_case_analysis 0 [get_ports test_mode]
# Memory test runs in functional mode: flops take their functional data
set_case_analysis 0 [get_ports scan_en]

set test_ports_held 1
source [file join [file dirname [info script]] ldr_top.sdc]

# SCAN DATA PORTS
# scan_en is held at 0 here, so every scan flop takes D and nothing launched from
# scan_in is captured; the functional runs drive random scan_in and the
# equivalence check holds scan_en at 0. The ports are bounded by the 10 ns shift
# period, which also bounds the chain heads that sit on hclk; hold stays.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[*]}]
# scan_out is strobed only while scan_en is 1 in shift, so with scan_en held at 0
# it carries nothing that is read. Bounded by the 10 ns shift period; hold stays.
set_max_delay -ignore_clock_latency 10000 -to [get_ports {scan_out[*]}]
