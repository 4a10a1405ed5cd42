# Functional mode of gtpu_top, in ps and fF

# core clock
create_clock -name clk -period 680 [get_ports clk]

# The AXI4-Lite clock is clk divided by two in u_clkdiv. It is defined on the
# buffer after the divider register, because a generated clock on the
# register's own output stops the tree builder.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 \
  [get_pins u_clkdiv.u_clock_buffer/Y]

# Functional mode has test_mode low, so the clock mux passes only clk_axi and
# the reset synchronizers follow their reset inputs. Scan is off and scan_en
# low, so the flops take their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock mux needs no clock of its own: case analysis lets one clock
# through it in each mode, and its other inputs are no registers. The
# management bridge runs on clk_axi_out, a copy of clk_axi behind the mux.
create_generated_clock -name clk_axi_out -source [get_pins u_clkmux.u_clock_mux/Y] \
  -master_clock clk_axi -divide_by 1 [get_ports clk_axi_out]

source [file join [file dirname [info script]] common.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# The management bridge runs on clk_axi_out, so the AXI4-Lite and interrupt
# budgets count from that clock at its pin, not from the mean arrival at our
# own clk_axi registers.
set axi_outside [list -clock clk_axi_out]

# header input and output
set header_inputs [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_meta[*] hdr_out_ready}]
set header_outputs [get_ports {hdr_in_ready hdr_out_valid hdr_out_data[*] hdr_out_meta[*]}]
set_input_delay {*}$core_outside -max 306 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max 272 $header_outputs
set_output_delay {*}$core_outside -min 0 $header_outputs

# scan ports, quiet in this mode
set_input_delay {*}$core_outside -max 136 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 136 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite and interrupt
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
  s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$axi_outside -max 748 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 748 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# asynchronous resets
# rst_n and axi_aresetn clear the flops of their synchronizers without a
# clock. The synchronizers' outputs also gate hdr_in_ready, hdr_out_valid and
# the AXI4-Lite outputs, so those ports fall with the reset pins. The timer
# does not follow a clear through to a flop's output, and the gates are timed
# from the synchronizers' clocks, on which they only release. The bound keeps
# each pin within one clk cycle of every flop that it clears, and hold has
# nothing to check on an asynchronous input.
set reset_inputs [get_ports {rst_n axi_aresetn}]
set_max_delay 680 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
