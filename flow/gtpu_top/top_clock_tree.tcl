# Clock tree of gtpu_top with a branch to each partition,
# then repair at both corners

source flow/load.tcl
read_db $build/place/$design.odb
read_corner_timing
source $design_dir/partitions.tcl
read_partition_corner_timing
source $design_dir/place.tcl
source $design_dir/clock_tree.tcl
source $design_dir/stations.tcl
source $design_dir/branches.tcl
source $design_dir/floorplan.tcl
source $design_dir/outline.tcl
set repeater_limit [subst $repeater_um]

set block [ord::get_db_block]

# The tree builder would give a memory a macro tree of its own, clocked well
# apart from the registers that it talks to. The top has none, and one added
# later must be hung on the register tree as the partitions' script does.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $partition_names} {
    error "clock tree: [$inst getName] ([$master getName]) is a macro but no partition"
  }
}

# The divider's register also feeds the scan input of the next flop in its
# chain. That load gets a buffer of its own, or it would hang on the clock
# net behind the divider, where hold repair cannot pad it.
set scan_loads {}
foreach inst [$block getInsts] {
  if {![string match u_clkdiv.divide_q* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend scan_loads [$iterm getInst] }
  }
}
foreach inst $scan_loads {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$inst getName]/SI] \
    -buffer_name divider_scan -net_name divider_scan
}

# stations held in their regions
hold_stations

# The tree builder balances a partition's clock pin with the insertion delay
# of its view, which is neither the mean of the partition's registers nor
# right where the view was written without wires. The pins leave the clock
# net until the register tree stands, and each then gets a branch of its own.
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm [get_full_name [get_ports clk]]] getNet]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $partition_names} { lappend partition_pins $iterm }
}
if {[llength $partition_pins] != 5} {
  error "clock tree: [llength $partition_pins] partition clock pins on [$clock_net getName], 5 expected"
}
foreach iterm $partition_pins { $iterm disconnect }

# One tree from the clk port for the top's registers and one behind the divider
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  {*}[tool_options clock_tree_synthesis]

# With the tree built the port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Partition branches. Each clock pin must be reached at the mean arrival of
# the top's registers less the partition's own mean insertion, so that the
# partition's registers are clocked on average with the top's. A branch
# starts at the latest tree buffer within reach that is still early enough,
# and delay buffers at the pin make up the rest.

# Buffers of the register tree from the clock port down, with their
# arrivals, and the mean arrival of the top's registers
proc survey_tree {} {
  global clock_net clock_root_buffer clock_buffers slow_corner tree_buffers node_arrival top_mean
  set tree_buffers {}
  set node_arrival {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni [concat $clock_root_buffer $clock_buffers]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_buffers [list $inst $output]
          lappend nets [$output getNet]
        }
      }
    }
  }
  set top_mean [register_clock_mean clk $slow_corner]
  foreach entry $tree_buffers {
    lassign $entry inst output
    dict set node_arrival [$inst getName] [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] $slow_corner]
  }
}
set slow_corner [lindex $timing_corners 0]
survey_tree

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# The latest tree buffer that can still reach the pin in time, sought within
# each reach in turn
proc find_branch_start {iterm target reach_limits} {
  global tree_buffers node_arrival partition_branch_delay partition_branch_guard dbu
  lassign [pin_location $iterm] pin_x pin_y
  set start ""
  foreach reach_limit $reach_limits {
    foreach entry $tree_buffers {
      lassign $entry node output
      lassign [$node getLocation] node_x node_y
      set reach [expr {abs($node_x / $dbu - $pin_x) + abs($node_y / $dbu - $pin_y)}]
      if {$reach > $reach_limit} continue
      set estimate [expr {[dict get $node_arrival [$node getName]] + $partition_branch_delay * $reach + $partition_branch_guard}]
      if {$estimate > $target} continue
      if {$start eq "" || $estimate > $best} {
        set start $entry
        set best $estimate
      }
    }
    if {$start ne ""} break
  }
  return $start
}

# The first repeater stands beside the start, so that the tree above sees
# one more input and no wire.
proc start_branch {iterm target name reach_limits} {
  global node_arrival partition_branch_spacing partition_branch_buffer dbu
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [pin_location $iterm] pin_x pin_y
  set start [find_branch_start $iterm $target $reach_limits]
  if {$start eq ""} {
    error "clock tree: no tree buffer within [lindex $reach_limits end] um of $pin_name early enough for [format %.1f $target] ps"
  }
  lassign $start node output
  $iterm connect [$output getNet]

  lassign [$node getLocation] node_x node_y
  set node_x [expr {double($node_x) / $dbu}]
  set node_y [expr {double($node_y) / $dbu}]
  set reach [expr {abs($node_x - $pin_x) + abs($node_y - $pin_y)}]
  set stages [expr {max(1, int(ceil($reach / $partition_branch_spacing)))}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    insert_buffer -buffer_cell $partition_branch_buffer -load_pins [get_pins $pin_name] \
      -location [list [expr {$node_x + $share * ($pin_x - $node_x)}] [expr {$node_y + $share * ($pin_y - $node_y)}]] \
      -buffer_name $name -net_name $name
  }
  puts [format "clock tree: %s from %s (%.1f ps) over %.0f um with %d repeaters" \
    $pin_name [$node getName] [dict get $node_arrival [$node getName]] $reach $stages]
}

# The header's input registers stand behind the ingress clock gate, which
# the tree builder hangs on a leaf like a register. Its own subtree then comes
# on top, and on run F6 those registers were clocked 18 ps after the mean at
# FF, so hold repair padded every header input and the fall into the header
# station started late. The gate gets a branch of its own like a partition
# pin, aimed at the mean less the subtree's own insertion.
set branch_insertion {}
set branch_aim {}
set input_gate [$block findInst u_ingress.u_input_gate.u_gate]
set gate_pins [gated_clock_pins $input_gate]
foreach corner $timing_corners {
  dict set branch_insertion [$input_gate getName] $corner [gate_insertion $input_gate $gate_pins $corner]
  dict set branch_aim [$input_gate getName] $corner [dict get $partition_branch_aim $corner]
}
set gate_clock [$input_gate findITerm CLK]
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  dict set branch_insertion [$inst getName] [dict get $partition_insertion [[$inst getMaster] getName]]
  dict set branch_aim [$inst getName] $partition_branch_aim
}

proc branch_target {iterm} {
  global top_mean slow_corner branch_insertion branch_lead
  set name [[$iterm getInst] getName]
  expr {$top_mean - [dict get $branch_insertion $name $slow_corner] - $branch_lead}
}

# The tree builder can make the register tree too short for the far
# partition pins: on the top of run F9's slice no tree buffer could reach
# u_slice0's clock pin by the top's mean less the slice's insertion. Delay
# buffers then go in front of the tree's root, one at a time, so that the
# top's registers are clocked later, and a branch may start from them.
set lead_buffers 0
while {1} {
  set short {}
  foreach iterm $partition_pins {
    if {[find_branch_start $iterm [branch_target $iterm] $partition_branch_reach] eq ""} { lappend short $iterm }
  }
  if {[find_branch_start $gate_clock [branch_target $gate_clock] $gate_branch_reach] eq ""} { lappend short $gate_clock }
  if {![llength $short]} break
  if {$lead_buffers == $tree_lead_limit} {
    error "clock tree: [llength $short] branches out of reach after $lead_buffers delay buffers at the root"
  }
  set roots [lmap iterm [$clock_net getITerms] {
    expr {[$iterm isInputSignal] ? [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]] : [continue]}
  }]
  lassign [[lindex $tree_buffers 0 0] getLocation] root_x root_y
  insert_buffer -buffer_cell $partition_branch_buffer -load_pins [get_pins $roots] \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name tree_lead -net_name tree_lead
  incr lead_buffers
  estimate_parasitics -placement
  survey_tree
}
puts [format "clock tree: %d delay buffers in front of the root, registers' mean %.1f ps at %s" \
  $lead_buffers $top_mean $slow_corner]

foreach iterm $partition_pins {
  start_branch $iterm [branch_target $iterm] partition_clock $partition_branch_reach
}

set old_leaf ""
foreach other [[$gate_clock getNet] getITerms] {
  if {[$other isOutputSignal]} { set old_leaf [$other getInst] }
}
$gate_clock disconnect
start_branch $gate_clock [branch_target $gate_clock] gate_clock $gate_branch_reach
puts [format "clock tree: %d registers behind [$input_gate getName], %.1f ps inside at %s" [llength $gate_pins] \
  [dict get $branch_insertion [$input_gate getName] $slow_corner] $slow_corner]

# The leaf that fed only the gate goes.
if {$old_leaf ne "" && [llength [[[$old_leaf findITerm Y] getNet] getITerms]] == 1} {
  set old_net [[$old_leaf findITerm Y] getNet]
  odb::dbInst_destroy $old_leaf
  odb::dbNet_destroy $old_net
}
lappend partition_pins $gate_clock
set tree_buffers [lsearch -all -inline -not -index 0 $tree_buffers $old_leaf]

# Delay buffers at the pins, against the mean of the top's registers as it
# stands. A buffer is added or taken away while that brings the partition's
# registers nearer the mean at the worse of the two corners.
proc partition_offset {iterm} {
  set inst [$iterm getInst]
  set insertion [dict get $::branch_insertion [$inst getName]]
  set worst 0.0
  foreach corner $::timing_corners {
    set offset [expr {[clock_arrival [branch_pin $iterm] $corner] + [dict get $insertion $corner] - $::mean($corner) \
      - [dict get $::branch_aim [$inst getName] $corner]}]
    dict set ::offsets $corner $offset
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

proc add_delay_buffer {iterm} {
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $::partition_pad_buffer -load_pins [branch_pin $iterm] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name partition_clock_delay -net_name partition_clock_delay
  estimate_parasitics -placement
}

proc remove_delay_buffer {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set buffer [$other getInst] }
  }
  if {![string match partition_clock_delay* [$buffer getName]]} { return 0 }
  foreach other [$buffer getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} { set feed [$other getNet] }
  }
  $iterm disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $iterm connect $feed
  estimate_parasitics -placement
  return 1
}

proc trim_partition_pins {} {
  estimate_parasitics -placement
  foreach corner $::timing_corners { set ::mean($corner) [register_clock_mean clk $corner] }
  foreach iterm $::partition_pins {
    set worst [partition_offset $iterm]
    while {1} {
      set low [tcl::mathfunc::min {*}[dict values $::offsets]]
      set high [tcl::mathfunc::max {*}[dict values $::offsets]]
      if {$high < 0} {
        add_delay_buffer $iterm
        set next [partition_offset $iterm]
        if {abs($next) >= abs($worst)} {
          remove_delay_buffer $iterm
          break
        }
      } elseif {$low > 0 && [remove_delay_buffer $iterm]} {
        set next [partition_offset $iterm]
        if {abs($next) >= abs($worst)} {
          add_delay_buffer $iterm
          break
        }
      } else {
        break
      }
      set worst $next
    }
    partition_offset $iterm
    puts [format "clock tree: %s, registers %s from the mean" [get_full_name [branch_pin $iterm]] \
      [join [lmap {corner offset} $::offsets { format "%+.1f ps at %s" $offset $corner }] ", "]]
  }
}
trim_partition_pins

file mkdir $build/reports
report_clock_skew > $build/reports/clock_tree_skew.txt
report_clock_skew -include_internal_latency >> $build/reports/clock_tree_skew.txt
report_clock_latency -include_internal_latency >> $build/reports/clock_tree_skew.txt
report_partition_clocks $build/reports/clock_tree_partitions.txt
report_corner_timing $build/reports/clock_tree_before_repair.txt

# Repair at both corners. Long wires go first, at the bus plan's repeater
# spacing as in placement, so that setup repair sizes the repeaters that
# they get; the other way round they stay the smallest buffers.
# repair_design resizes the tree's buffers, so the partition pins are
# trimmed again before timing repair, which then sees them as they stay.
# Repair leaves the branches alone.
proc hold_partition_branches {} {
  set ::branch_cells [get_cells -quiet {partition_clock* gate_clock* tree_lead*}]
  set ::branch_nets [get_nets -of_objects [get_pins -of_objects $::branch_cells -filter "direction == output"]]
  set_dont_touch $::branch_cells
  set_dont_touch $::branch_nets
}

proc free_partition_branches {} {
  unset_dont_touch $::branch_cells
  unset_dont_touch $::branch_nets
}

hold_partition_branches
apply_tool_settings clock_tree
repair_design -max_wire_length $repeater_limit
free_partition_branches
trim_partition_pins
hold_partition_branches
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin
free_partition_branches
detailed_placement
free_stations
check_placement -verbose

# reports
estimate_parasitics -placement
report_cts -out_file $build/reports/clock_tree_cells.txt
report_clock_skew >> $build/reports/clock_tree_skew.txt
report_clock_latency -include_internal_latency >> $build/reports/clock_tree_skew.txt
report_partition_clocks $build/reports/clock_tree_partitions_repaired.txt

# Partition balance at both corners: the pin's arrival and the partition's
# own mean insertion against the mean of the top's registers
set channel [open $build/reports/clock_tree_partition_balance.txt w]
puts $channel [format "%-7s %-14s %9s %10s %9s %9s" corner "clock pin" arrival insertion registers "from mean"]
foreach corner $timing_corners {
  set register_mean [register_clock_mean clk $corner]
  puts $channel [format "%-7s %-14s %9s %10s %9.1f %9s" $corner "top registers" - - $register_mean -]
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set arrival [clock_arrival [branch_pin $iterm] $corner]
    set insertion [dict get $branch_insertion [$inst getName] $corner]
    puts $channel [format "%-7s %-14s %9.1f %10.1f %9.1f %9.1f" $corner [get_full_name [branch_pin $iterm]] $arrival $insertion \
      [expr {$arrival + $insertion}] [expr {$arrival + $insertion - $register_mean}]]
  }
}
close $channel

report_corner_timing $build/reports/clock_tree_timing.txt
report_worst_paths $build/reports/clock_tree
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/clock_tree_electrical.txt
report_design_area
report_cell_mix $build/reports/clock_tree_cells_mix.txt

# The DEF serves sign-off while the top does not route.
file mkdir $build/clock_tree
write_db $build/clock_tree/$design.odb
write_def $build/clock_tree/$design.def
