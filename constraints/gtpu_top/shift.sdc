# Scan shift mode of gtpu_top, in ps and fF

# shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Shift mode holds test_mode and scan_en high. The clock mux then feeds clk
# into the clk_axi network, the reset synchronizers are held out of reset
# and every flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_axi_out carries clk through the clock mux in this mode.
create_generated_clock -name clk_axi_out -source [get_pins u_clkmux.u_clock_mux/Y] \
  -master_clock clk -divide_by 1 [get_ports clk_axi_out]

source [file join [file dirname [info script]] common.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set shift_outside [at_mean_arrival clk]

# Every data port is timed against the shift clock, so that no capture
# register is left without a constrained path.
set data_inputs [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_meta[*] hdr_out_ready
  s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*]
  s_axi_rready scan_in[*]}]
set data_outputs [get_ports {hdr_in_ready hdr_out_valid hdr_out_data[*] hdr_out_meta[*]
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
  s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq scan_out[*]}]
set_input_delay {*}$shift_outside -max 2000 $data_inputs
set_input_delay {*}$shift_outside -min 0 $data_inputs
set_output_delay {*}$shift_outside -max 2000 $data_outputs
set_output_delay {*}$shift_outside -min 0 $data_outputs

# asynchronous resets
# In shift mode test_mode holds the synchronizers' outputs inactive, so the
# reset pins reach only the synchronizers' clears. They keep the bound of the
# functional mode, counted in shift clock periods.
set reset_inputs [get_ports {rst_n axi_aresetn}]
set_max_delay 10000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
