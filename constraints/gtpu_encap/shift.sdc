# gtpu_encap, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# Shift mode as the tester drives it: test mode on and every scan flop shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
