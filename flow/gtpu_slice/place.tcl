# gtpu_slice placement settings

set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.65

# Setup slack in ps that repair aims for, kept for the clock tree and routing.
set setup_margin 15
