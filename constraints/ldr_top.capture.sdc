# At-speed capture: the test set-up stays applied
set_case_analysis 1 [get_ports test_mode]
# At-speed capture: scan_en is low for the launch and capture pulses
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ldr_top.sdc]
