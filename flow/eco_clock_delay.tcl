# Later clocks at the ends of late paths, on the routed level

# Most of the slice's late ends are registers and memories whose own paths
# out have slack to spare: the lookup's session select, its table read data
# and the uplink ways have 100 to 240 ps. Each such end gets a buffer in
# front of its clock pin, in rounds, as long as its paths out keep a margin
# and its paths in keep the hold margin at the fast corner. A memory whose
# own read paths end late can follow once their ends have moved. Registers
# on a port path move only within a bound of the registers' mean arrival,
# from which the port budgets count.
source flow/load.tcl
read_db $build/eco_setup3/$design.odb
set ::clock_tree_built 1
read_corner_timing
source $design_dir/place.tcl
source $design_dir/clock_tree.tcl
source $design_dir/route.tcl
foreach corner $timing_corners { read_spef -corner $corner $build/eco_setup3/after.spef }

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set slow [lindex $timing_corners 0]

# A stage is about 25 ps at the slow corner and 15 ps at the fast one. Paths
# out of a delayed end keep 15 ps, its paths in keep the hold margin.
set delay_cells {register BUFx2_ASAP7_75t_R memory BUFx4_ASAP7_75t_R}
set stage_slow 25.0
set stage_fast 15.0
set out_margin 15.0
set rounds 6

# port registers, as the layout targets count them
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {![get_property $pin is_port]} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {![get_property $pin is_port]} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}

# A port register may come later only while it stays within 20 ps of the
# registers' mean arrival, under the flow's 30 ps bound on the port
# registers' spread. Its paths in are then padded for hold by the passes
# after this one, on the short data inputs rather than the late enable.
set port_offset_limit 20.0
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend arrivals $arrival }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Worst slack of a cell's pins of one direction, late or early. The scan
# input is left out: hold repair pads the chain's short hops at no cost to
# the mission paths.
proc pin_slack {cell direction delay} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    if {[get_property $pin is_clock] || [get_name [get_property $pin liberty_port]] eq "SI"} continue
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set input_setup [corner_slack $slow max]
puts "eco clock delay: before, setup $input_setup, hold [corner_slack [lindex $timing_corners end] min]"
remove_fillers
global_route -start_incremental

# An end whose own paths out leave no room pushes the end of its worst path
# out, up to three registers on, which a later round can then follow.
proc consider {cell {push 3}} {
  upvar groups groups skipped skipped
  set name [get_full_name $cell]
  if {[dict exists $::seen $name]} return
  dict set ::seen $name 1
  set out [pin_slack $cell output max]
  set hold [pin_slack $cell input min]
  set clock_pin ""
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_clock]} { set clock_pin $candidate }
  }
  if {$clock_pin eq ""} return
  if {[dict exists $::port_cells $name]} {
    set offset [expr {[get_property $clock_pin arrival_max_rise] - $::mean_arrival}]
    if {$offset + $::stage_slow > $::port_offset_limit} { dict incr skipped "port register"; return }
    if {$hold ne "" && $hold < $::stage_fast} { dict incr skipped "hold in"; return }
  }
  if {$out ne "" && $out < $::out_margin + $::stage_slow} {
    dict incr skipped "paths out"
    if {$push > 0} {
      set next ""
      foreach path [find_timing_paths -from $cell -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} { set next [get_full_name [get_cells -of_objects $pin]] }
      }
      if {$next ne ""} { consider [get_cells $next] [expr {$push - 1}] }
    }
    return
  }
  if {![dict exists $::port_cells $name] && $hold ne "" && $hold < $::hold_margin + $::stage_fast} {
    dict incr skipped "hold in"
    return
  }
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set kind [expr {[$master isBlock] ? "memory" : "register"}]
  dict lappend groups [list [get_full_name [get_nets -of_objects $clock_pin]] $kind] [get_full_name $clock_pin]
  dict incr ::delayed $name
}

set delayed [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  set groups [dict create]
  set skipped [dict create]
  set seen [dict create]
  # The ends are taken by name first, since each search of paths frees the
  # last one's.
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { lappend ends [get_full_name [get_cells -of_objects $pin]] }
  }
  foreach name $ends { consider [get_cells $name] }
  puts "eco clock delay: round $round, ends left as they are: $skipped"
  if {![dict size $groups]} break
  set count 0
  dict for {key pins} $groups {
    lassign $key net kind
    set pins [lsort -unique $pins]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell [dict get $delay_cells $kind] \
      -buffer_name clock_delay -net_name clock_delay_net
    incr count [llength $pins]
  }
  puts "eco clock delay: round $round, [dict size $groups] buffers for $count clock pins, setup [corner_slack $slow max]"
}

# Registers that start the paths still late, and whose own paths in have
# the room, take their clock from the net before their leaf buffer, about
# one stage earlier. Their paths out lose that much of their hold slack at
# the fast corner, which the passes after this one pad where it is short.
set starts {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} { lappend starts [get_full_name [get_cells -of_objects $pin]] }
}
set advanced 0
foreach name [lsort -unique $starts] {
  if {[dict exists $delayed $name] || [dict exists $port_cells $name]} continue
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} continue
  set cell [get_cells $name]
  set in [pin_slack $cell input max]
  set hold [pin_slack $cell output min]
  if {$in eq "" || $in < $out_margin + $stage_slow} continue
  if {$hold ne "" && $hold < $stage_fast} continue
  set clock_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} { set clock_iterm $iterm }
  }
  if {$clock_iterm eq ""} continue
  set leaf [[$clock_iterm getNet] getFirstOutput]
  if {$leaf eq "NULL"} continue
  set feed ""
  foreach iterm [[$leaf getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set feed [$iterm getNet] }
  }
  if {$feed eq ""} continue
  $clock_iterm disconnect
  $clock_iterm connect $feed
  incr advanced
}
puts "eco clock delay: $advanced registers that start late paths clocked a stage earlier, setup [corner_slack $slow max]"

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_drc.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose

# reports
file mkdir $build/eco_clock_delay $build/reports
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco_clock_delay/after.spef
foreach corner $timing_corners { read_spef -corner $corner $build/eco_clock_delay/after.spef }
report_corner_timing $build/reports/eco_clock_delay_timing.txt
report_worst_paths $build/reports/eco_clock_delay
set stages 0
dict for {name count} $delayed { incr stages $count }
set routed_setup [corner_slack $slow max]
puts "eco clock delay: [dict size $delayed] ends delayed by $stages stages in all, setup $routed_setup,\
  hold [corner_slack [lindex $timing_corners end] min]"

# Making room for the new buffers can send the router round a crowded street
# with wires that were short, so a routed result that misses setup by more
# than the input did is dropped and the input goes on unchanged.
if {[lindex $routed_setup 0] < [lindex $input_setup 0]} {
  puts "eco clock delay: routed setup [lindex $routed_setup 0] ps is worse than the input's\
    [lindex $input_setup 0] ps, so the input goes on"
  file copy -force $build/eco_setup3/$design.odb $build/eco_clock_delay/$design.odb
} else {
  write_db $build/eco_clock_delay/$design.odb
}
