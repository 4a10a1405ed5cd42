# Global placement

source flow/load.tcl
read_db $build/power/$design.odb
read_timing
source $design_dir/place.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

write_db $build/global_place/$design.odb
