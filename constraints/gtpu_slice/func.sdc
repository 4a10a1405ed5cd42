# gtpu_slice, functional mode

create_clock -name clk -period 680 [get_ports clk]

# The top holds scan enable and test mode low in mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
