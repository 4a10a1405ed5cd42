# gtpu_slice clock margins, derates and port budgets, shared by both modes

set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Boundary drive and load. The partition's timing views are written without
# the drive, which the model would count into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays get twice the margin.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# Budgets count from the mean clock arrival at the slice's registers. The slice
# keeps 200 ps from an input pin to its register and 230 ps from a register to
# an output pin, and the top has the rest of the 660 ps for its wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max 460 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# dispatch bus
set_input_delay {*}$outside -max 460 [get_ports {key_valid key_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$outside -max 430 [get_ports key_credit]
set_output_delay {*}$outside -min 0 [get_ports key_credit]

# result bus
set_output_delay {*}$outside -max 430 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -max 460 [get_ports res_credit]
set_input_delay {*}$outside -min 0 [get_ports res_credit]

# configuration window
set_input_delay {*}$outside -max 460 [get_ports cfg_req_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_req_*]
set_output_delay {*}$outside -max 430 [get_ports {cfg_rsp_* ready}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rsp_* ready}]

# scan
set_input_delay {*}$outside -max 460 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 430 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
