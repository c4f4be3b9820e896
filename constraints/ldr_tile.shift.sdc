set clk_period 10000

# Scan shift: the test set-up stays applied
set_case_analysis 1 [get_ports test_mode]
# Scan shift: scan_en is high for the whole load and unload
set_case_analysis 1 [get_ports scan_en]

set test_ports_held 1
source [file join [file dirname [info script]] ldr_tile.sdc]
