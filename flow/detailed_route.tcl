# Detailed routing on the level's signal layers

source flow/load.tcl
read_db $build/global_route/$design.odb
set ::clock_tree_built 1
read_corner_timing

# The top's buses route by their slack into the partitions, so it reads
# their views.
if {[file exists $design_dir/partitions.tcl]} {
  source $design_dir/partitions.tcl
  read_partition_corner_timing
}
source $design_dir/place.tcl

lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build/reports
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/detailed_route_drc.rpt -verbose 1

# The router leaves the markers that it could not clear in its report.
set channel [open $build/reports/detailed_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "detailed route: $markers markers left"
report_wire_length -summary -detailed_route > $build/reports/detailed_route_wires.txt

write_db $build/detailed_route/$design.odb
