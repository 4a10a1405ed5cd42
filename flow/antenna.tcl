# Antenna check, and repair where a net breaks the rules

source flow/load.tcl
read_db $build/detailed_route/$design.odb
source $design_dir/place.tcl

file mkdir $build/reports
set violations [check_antennas -report_file $build/reports/antenna.txt]
if {$violations > 0} {
  if {$antenna_diode eq ""} { error "antenna: $violations nets break the rules and the kit has no diode" }
  lassign [split $signal_layers -] bottom_layer top_layer
  repair_antennas $antenna_diode
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set violations [check_antennas -report_file $build/reports/antenna.txt]
}
puts "antenna: $violations nets break the rules"
if {$violations > 0} { error "antenna: $violations nets still break the rules after repair" }

write_db $build/antenna/$design.odb
