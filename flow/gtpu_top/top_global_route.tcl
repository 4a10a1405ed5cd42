# Global routing of gtpu_top, then repair on the routes' parasitics

source flow/load.tcl
read_db $build/clock_tree/$design.odb
set ::clock_tree_built 1
read_corner_timing
source $design_dir/partitions.tcl
read_partition_corner_timing
source $design_dir/place.tcl
source $design_dir/clock_tree.tcl
source $design_dir/route.tcl
source $design_dir/stations.tcl
source $design_dir/floorplan.tcl
source $design_dir/outline.tcl
set repeater_limit [subst $repeater_um]

# Global routing stops here with an error where it ends with overflow.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_adjustment
file mkdir $build/reports
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_timing $build/reports/global_route_before_repair.txt

# repair, with the routes of changed nets made again
apply_tool_settings global_route
global_route -start_incremental
hold_stations
repair_design -max_wire_length $repeater_limit
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
free_stations
global_route -end_incremental -congestion_report_file $build/reports/global_route_congestion.rpt
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_corner_timing $build/reports/global_route_timing.txt
report_worst_paths $build/reports/global_route
report_clock_skew > $build/reports/global_route_skew.txt
report_partition_clocks $build/reports/global_route_partitions.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route_electrical.txt
report_wire_length -summary -global_route > $build/reports/global_route_wires.txt
report_design_area

file mkdir $build/global_route
write_db $build/global_route/$design.odb
