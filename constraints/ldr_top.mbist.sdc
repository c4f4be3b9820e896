# Memory test runs in functional mode: test logic idle
set_case_analysis 0 [get_ports test_mode]
# Memory test runs in functional mode: flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ldr_top.sdc]
