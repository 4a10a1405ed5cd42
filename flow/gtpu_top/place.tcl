# gtpu_top placement settings and the partitions' timing views

set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set setup_margin 15

source $design_dir/partitions.tcl
read_partition_timing SS

# The scan swap makes every flop anew, outside its station's region, so the
# regions take their cells again.
source $design_dir/floorplan.tcl
source $design_dir/outline.tcl
source $design_dir/regions.tcl

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
