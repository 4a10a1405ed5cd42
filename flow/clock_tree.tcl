# Clock tree with the memories on the register tree, then repair at both corners

source flow/load.tcl
read_db $build/place/$design.odb
read_corner_timing
source $design_dir/place.tcl
source $design_dir/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [get_full_name [get_property [lindex [all_clocks] 0] sources]]
set clock_net [[$block findBTerm $clock_port] getNet]

# The tree builder would give the memories a macro tree of their own, clocked
# well apart from the registers that they talk to. They leave the clock net
# until the register tree stands.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend memory_pins $iterm }
}
foreach iterm $memory_pins { $iterm disconnect }
puts "clock tree: [llength $memory_pins] memory clock pins held back"

# register tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]

# Each memory gets a buffer of its own on the net that feeds the leaf buffer
# nearest its clock pin, so that it is clocked about as late as the
# registers around it.
set leaves {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isClocked] && ![[[$sink getInst] getMaster] isBlock]} {
        lappend leaves $inst
        break
      }
    }
  }
}
set memories {}
foreach iterm $memory_pins { dict lappend memories [$iterm getInst] $iterm }
dict for {memory pins} $memories {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $shortest} {
      set nearest $leaf
      set shortest $distance
    }
  }
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
  }
  foreach iterm $pins { $iterm connect $feed }
  set names [lmap iterm $pins { string cat [$memory getName] / [[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins $names] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name memory_clock
}

# With the tree built the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
file mkdir $build/reports
report_clock_skew > $build/reports/clock_tree_skew.txt
report_clock_latency >> $build/reports/clock_tree_skew.txt
report_corner_timing $build/reports/clock_tree_before_repair.txt

# repair at both corners
apply_tool_settings clock_tree
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_cts -out_file $build/reports/clock_tree_cells.txt
report_clock_skew >> $build/reports/clock_tree_skew.txt
report_clock_latency >> $build/reports/clock_tree_skew.txt
report_corner_timing $build/reports/clock_tree_timing.txt
report_worst_paths $build/reports/clock_tree
report_design_area
report_cell_mix $build/reports/clock_tree_cells_mix.txt

write_db $build/clock_tree/$design.odb
