# gtpu_encap placement settings

set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.68

# Setup slack in ps that repair aims for, kept for the clock tree and routing.
set setup_margin 15
