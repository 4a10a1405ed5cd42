# gtpu_top placement settings

set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set setup_margin 15

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Ingress spacing
# Two free sites beside every ingress cell spread the strip's registers over
# about 240 um of height rather than 150, which halves their current density
# under the M6 straps that feed them.
set_placement_padding -instances [get_cells {u_ingress.*}] -left 2 -right 2
