# Hold padding out of input port paths that keep less setup than the ECO's margin

source flow/load.tcl
source flow/hold_buffers.tcl
read_db $build/eco_scan/$design.odb
set ::clock_tree_built 1
read_corner_timing
source $design_dir/place.tcl
source $design_dir/clock_tree.tcl
source $design_dir/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc read_extraction {file} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $file
  foreach corner $::timing_corners { read_spef -corner $corner $file }
}

file mkdir $build/eco_ports $build/reports
read_extraction $build/eco_ports/before.spef

# An input port's budget lets data change from the mean clock arrival on, so
# hold repair pads its paths at FF, and on run F10 three hold buffers on
# key_data[149] kept 16.8 ps of hold in the flow while sign-off missed
# setup there by 0.8 ps. Sign-off reads these ports' hold 3 to 4 ps better
# than the flow (key_data[0] at +9.6 ps against +5.9 ps), and flat timing
# reads them against the top's own arrival, so at the ports that keep less
# setup than the ECO's margin the padding comes out down to no hold slack
# in the flow.
#
# On the slice of run F17 sign-off read them up to 8.2 ps worse than the flow
# instead (key_data[88] at -7.6 ps against +0.6 ps), because its reference
# register's clock arrived 21 ps before the port registers', so the slice
# keeps 10 ps of hold in the flow.
set port_hold_margin [expr {$design eq "gtpu_slice" ? 10 : 0}]
set ends [setup_ends $eco_setup_margin -from [all_inputs]]
set removed [hold_buffers_out $ends $port_hold_margin]
if {![llength $removed]} {
  puts "eco ports: no hold buffer to take out at [llength $ends] input port ends under $eco_setup_margin ps"
  file copy -force $build/eco_scan/$design.odb $build/eco_ports/$design.odb
  file mtime $build/eco_ports/$design.odb [clock seconds]
  exit
}
puts "eco ports: [llength $removed] hold buffers out at [llength $ends] input port ends under $eco_setup_margin ps"

remove_fillers
remove_hold_buffers $removed $build/reports/eco_drc.rpt
set_max_transition $eco_max_slew [current_design]
repair_routed_level $eco_setup_margin 0 $eco_electrical_margin $build/reports/eco_drc.rpt
filler_placement $filler_cells
global_connect

# reports
read_extraction $build/eco_ports/after.spef
report_corner_timing $build/reports/eco_ports_timing.txt

write_db $build/eco_ports/$design.odb
