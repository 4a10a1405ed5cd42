# ECO on the routed top: setup, hold, slew and capacitance on extracted wires

source flow/load.tcl
read_db $build/fill/$design.odb
set ::clock_tree_built 1
read_corner_timing
source $design_dir/partitions.tcl
read_partition_corner_timing
source $design_dir/place.tcl
source $design_dir/clock_tree.tcl
source $design_dir/route.tcl
source $design_dir/branches.tcl
source flow/hold_buffers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the extracted wires of every corner
file mkdir $build/eco $build/reports
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/before.spef
foreach corner $timing_corners { read_spef -corner $corner $build/eco/before.spef }
report_corner_timing $build/reports/eco_before.txt

remove_fillers

# Setup and limits are aimed past zero by these margins in ps, since
# sign-off extracts a little more wire than the flow.
set eco_setup_margin 10
set eco_electrical_margin 20

# Clock branches on the extracted tree. The tree stage trims the delay
# buffers at each partition's clock pin and at the ingress gate on estimated
# wires, and the routed branches came out up to 43 ps off the top's mean
# (run record of the ingress gate's branch). Here each pin gets the number of
# delay buffers, and the flavour of the one nearest the pin, that bring its
# registers nearest their aim, each buffer counted at the delay of one
# already in the tree. A gate's aim holds at the worse corner, and a
# partition's at SS within a tolerance at FF.
set branch_pins {}
set partition_instances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_names} {
    lappend branch_pins [$inst findITerm clk]
    lappend partition_instances [$inst getName]
    foreach corner $timing_corners {
      dict set branch_insertion [$inst getName] $corner [dict get $partition_insertion [[$inst getMaster] getName] $corner]
      dict set branch_aim [$inst getName] $corner [expr {-[dict get $partition_view_gap $corner]}]
    }
  }
}
dict for {name aim} $gate_register_aim {
  set gate [$block findInst $name]
  set gate_pins [gated_clock_pins $gate]
  lappend branch_pins [$gate findITerm CLK]
  foreach corner $timing_corners {
    dict set branch_insertion $name $corner [gate_insertion $gate $gate_pins $corner]
    dict set branch_aim $name $corner [dict get $aim $corner]
  }
}
foreach corner $timing_corners { set mean($corner) [register_clock_mean clk $corner] }

# Delay of the sample buffer in each flavour, against its own
set pad_cells [get_cells -quiet partition_clock_delay*]
if {![llength $pad_cells]} { error "eco: no delay buffer in the clock tree to measure" }
set pad_sample [get_full_name [lindex $pad_cells 0]]
set sample_inst [$block findInst $pad_sample]
set sample_master [[$sample_inst getMaster] getName]
proc sample_delay {corner} {
  expr {[clock_arrival [get_pins $::pad_sample/Y] $corner] - [clock_arrival [get_pins $::pad_sample/A] $corner]}
}
foreach corner $timing_corners { set pad_delay($corner) [sample_delay $corner] }
set flavour_delay {}
foreach flavour $partition_pad_flavours {
  $sample_inst swapMaster [[ord::get_db] findMaster $flavour]
  foreach corner $timing_corners {
    dict set flavour_delay $flavour $corner [expr {[sample_delay $corner] - $pad_delay($corner)}]
  }
}
$sample_inst swapMaster [[ord::get_db] findMaster $sample_master]
dict for {flavour delays} $flavour_delay {
  puts [format "eco: delay buffer %s %s" $flavour [join [lmap corner $timing_corners {
    format "%.1f ps at %s" [expr {$pad_delay($corner) + [dict get $delays $corner]}] $corner
  }] ", "]]
}

# delay buffers in a row in front of a pin, the nearest first
proc pad_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match partition_clock_delay* [$driver getName]]} { return $chain }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Registers behind a branch pin against the mean, by corner
proc branch_offsets {iterm} {
  set name [[$iterm getInst] getName]
  set offsets {}
  foreach corner $::timing_corners {
    dict set offsets $corner [expr {[clock_arrival [branch_pin $iterm] $corner] \
      + [dict get $::branch_insertion $name $corner] - $::mean($corner)}]
  }
  return $offsets
}

# The number of delay buffers to add or take away, within the steps given,
# and the flavour of the one nearest the pin, that bring a pin's registers
# nearest their aim
proc choose_trim {iterm offsets steps} {
  set name [[$iterm getInst] getName]
  set chain [pad_chain $iterm]
  set current [expr {[llength $chain] ? [[[lindex $chain 0] getMaster] getName] : $::sample_master}]
  set best [list 0 $current]
  set best_worst 1e9
  foreach step $steps {
    if {$step < -[llength $chain]} continue
    set flavours [expr {[llength $chain] + $step > 0 ? $::partition_pad_flavours : [list $::sample_master]}]
    set base [expr {$step == 0 ? $current : $::sample_master}]
    foreach flavour $flavours {
      foreach corner $::timing_corners {
        set miss($corner) [expr {abs([dict get $offsets $corner] + $step * $::pad_delay($corner) \
          + [dict get $::flavour_delay $flavour $corner] - [dict get $::flavour_delay $base $corner] \
          - [dict get $::branch_aim $name $corner])}]
      }
      set worst [tcl::mathfunc::max {*}[lmap corner $::timing_corners { set miss($corner) }]]
      if {$name in $::partition_instances} {
        set worst [expr {$miss(FF) <= $::partition_fast_tolerance ? $miss(SS) : 1000 + $worst}]
      }
      if {$worst < $best_worst - 0.5} {
        set best [list $step $flavour]
        set best_worst $worst
      }
    }
  }
  return $best
}

proc report_trim {iterm offsets choice} {
  set name [[$iterm getInst] getName]
  puts [format "eco: %s, registers %s from the mean, aim %s, %+d delay buffers, nearest %s" [get_full_name [branch_pin $iterm]] \
    [join [lmap corner $::timing_corners { format "%+.1f ps at %s" [dict get $offsets $corner] $corner }] ", "] \
    [join [lmap corner $::timing_corners { format %+.1f [dict get $::branch_aim $name $corner] }] /] {*}$choice]
}

set branch_steps {}
foreach iterm $branch_pins {
  set offsets [branch_offsets $iterm]
  set choice [choose_trim $iterm $offsets {-6 -5 -4 -3 -2 -1 0 1 2 3}]
  report_trim $iterm $offsets $choice
  lappend branch_steps $iterm $choice
}

set touched {}
global_route -start_incremental
foreach {iterm choice} $branch_steps {
  lassign $choice step flavour
  for {} {$step > 0} {incr step -1} {
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $partition_pad_buffer -load_pins [branch_pin $iterm] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name partition_clock_delay -net_name partition_clock_delay
  }
  for {} {$step < 0} {incr step} {
    set buffer [lindex [pad_chain $iterm] 0]
    set feed [[$buffer findITerm A] getNet]
    set net [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $feed
  }
  set nearest [lindex [pad_chain $iterm] 0]
  if {$nearest ne "" && [[$nearest getMaster] getName] ne $flavour} {
    $nearest swapMaster [[ord::get_db] findMaster $flavour]
  }
  set net [$iterm getNet]
  lappend touched [$net getName]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[$other getInst] findITerm A] ne "NULL"} {
      lappend touched [[[[$other getInst] findITerm A] getNet] getName]
    }
  }
}

# Late port and station registers
# Port registers by clock pin, inputs and outputs apart
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_side {}
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[get_property $pin is_port]} continue
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_property $clock_pin is_clock]} { dict set port_side [get_full_name $clock_pin] input 1 }
  }
}
set outputs [lmap port [all_outputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {![get_property $pin is_port] && [get_property $pin is_clock]} { dict set port_side [get_full_name $pin] output 1 }
}

# Clock pins below a buffer of the tree
proc tree_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set output ""
      foreach other [$load getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [[$other getMTerm] getName] in {Y GCLK}} { set output $other }
      }
      if {$output ne "" && [regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        lappend nets [$output getNet]
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Buffers of fanout one in the main tree, each feeding another of its buffers
proc chain_buffers {} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_*_clk [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {[llength $loads] != 1 || ![string match clkbuf_*_clk [[[lindex $loads 0] getInst] getName]]} continue
    lappend chain $inst
  }
  return $chain
}

# The chain buffer with the fewest clock pins below it, and the least delay
# among equals, whose removal brings the judged pins below it within the
# limit at the corner and leaves every output port register below it within
# its own limit at FF
proc late_chain_choice {judged corner limit} {
  set mean [register_clock_mean clk $corner]
  set fast_mean [register_clock_mean clk FF]
  set choice ""
  foreach inst [chain_buffers] {
    set sinks [tree_sinks $inst]
    set latest ""
    set earliest ""
    foreach name $sinks {
      if {[dict exists $judged $name]} {
        set offset [expr {[clock_arrival [get_pins $name] $corner] - $mean}]
        if {$latest eq "" || $offset > $latest} { set latest $offset }
      }
      if {[dict exists $::port_side $name output]} {
        set offset [expr {[clock_arrival [get_pins $name] FF] - $fast_mean}]
        if {$earliest eq "" || $offset < $earliest} { set earliest $offset }
      }
    }
    if {$latest eq "" || $latest <= $limit} continue
    foreach side [list $corner FF] {
      set delay($side) [expr {[clock_arrival [get_pins [$inst getName]/Y] $side] - [clock_arrival [get_pins [$inst getName]/A] $side]}]
    }
    if {$earliest ne "" && $earliest - $delay(FF) < $::port_register_early} continue
    if {$latest - $delay($corner) > $limit} continue
    set count [llength $sinks]
    if {$choice eq "" || $count < [lindex $choice 3] || ($count == [lindex $choice 3] && $delay($corner) < [lindex $choice 1])} {
      set choice [list $inst $delay($corner) $latest $count]
    }
  }
  return $choice
}

set port_inputs {}
dict for {name sides} $port_side {
  if {[dict exists $sides input]} { dict set port_inputs $name 1 }
}
source constraints/gtpu_top/bus_plan.tcl
set station_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  foreach pattern [dict get $bus_plan header stations header_station cells] {
    if {[string match $pattern [$inst getName]]} { dict set station_pins [$inst getName]/CLK 1 }
  }
}

set taken 0
for {set round 0} {$round < 6} {incr round} {
  set choice [late_chain_choice $station_pins SS $station_register_late]
  set what "header station registers"
  set corner SS
  if {$choice eq ""} {
    set choice [late_chain_choice $port_inputs FF $port_register_late]
    set what "port registers"
    set corner FF
  }
  if {$choice eq ""} break
  lassign $choice inst delay latest count
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set load [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }] 0]
  puts [format "eco: %s out of the tree (%.1f ps at %s), %d clock pins below it, %s up to %+.1f ps from the mean" \
    [$inst getName] $delay $corner $count $what $latest]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $load connect $feed
  lappend touched [$feed getName]
  incr taken
}
puts "eco: $taken buffers out of the tree above late registers"

# The tree and route stages padded the header inputs for hold on estimated
# clock arrivals. On the extracted tree those registers keep up to 76 ps of
# hold at FF and miss setup at SS, so at each endpoint that misses setup the
# hold buffers come out, largest first, while their delay at FF stays
# within the hold slack less the margin. They are chosen after the clock
# changes above, since chosen before them, as on run F20, they were judged
# with the gate's registers 26 ps later at FF than the trim left them. The
# SDC is read again first, because those changes move the mean that the
# port budgets count from. The repair below pads again any end that the new
# wires leave short.
read_sdc $::env(SDC_FILE)
set ends [setup_ends 0]
set removed [hold_buffers_out $ends $hold_margin]
puts "eco: [llength $removed] hold buffers out at [llength $ends] ends that miss setup"
foreach name $removed {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
  }
}
if {[llength $removed]} { remove_buffers {*}$removed }

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_drc.rpt

# The port budgets count from the mean clock arrival at the registers, and
# the branch changes above move it. Read before them, the SDC left the
# repair aiming at the old mean: on run F12 the ECO reported +0.5 ps while
# the final stage read -10.3 ps on hdr_out_ready into the output stage.
read_sdc $::env(SDC_FILE)
repair_routed_level $eco_setup_margin $hold_margin $eco_electrical_margin $build/reports/eco_drc.rpt

# In mission mode the scan enable is held at 0, and the timer then gives its
# whole tree no slew, so no repair after placement sees it. Sign-off reads
# its slew in both modes, and on run F7 found 59 pins of the east arm's
# enable tree over the limit. The enable is freed for one more repair of
# design rules alone, and its paths stay untimed.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_routed_level 0 0 $eco_electrical_margin $build/reports/eco_drc.rpt
set_case_analysis 0 [get_ports scan_en]

# Flavours on the routed branches
# Routing and repair move the branches again, by up to 6 ps at SS on a build
# of this flow on F19's slices. The flavour of the delay buffer nearest each
# pin is chosen once more on the extracted result, which needs no new wire.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/repaired.spef
foreach corner $timing_corners { read_spef -corner $corner $build/eco/repaired.spef }
foreach corner $timing_corners { set mean($corner) [register_clock_mean clk $corner] }
foreach iterm $branch_pins {
  set offsets [branch_offsets $iterm]
  set choice [choose_trim $iterm $offsets {0}]
  report_trim $iterm $offsets $choice
  set nearest [lindex [pad_chain $iterm] 0]
  if {$nearest ne "" && [[$nearest getMaster] getName] ne [lindex $choice 1]} {
    $nearest swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
  }
}

filler_placement $filler_cells
global_connect
check_placement -verbose

# reports
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/eco/after.spef
foreach corner $timing_corners { read_spef -corner $corner $build/eco/after.spef }
report_corner_timing $build/reports/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt

write_db $build/eco/$design.odb
