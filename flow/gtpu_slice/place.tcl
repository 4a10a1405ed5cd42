# gtpu_slice placement settings

set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.70

# Setup slack in ps that repair aims for, kept for the clock tree and routing.
set setup_margin 15

# Registers that stand beside their pins, and how far into the core: the
# configuration requests and responses, whose logic lies deep in the slice.
set port_registers {cfg_req_* cfg_rsp_*}
set port_register_depth 4.0
