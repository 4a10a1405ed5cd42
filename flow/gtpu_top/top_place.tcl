# Detailed placement of gtpu_top with timing repair

source flow/load.tcl
read_db $build/scan_stitch/$design.odb
read_timing
source $design_dir/partitions.tcl
read_partition_timing SS
source $design_dir/place.tcl
source $design_dir/floorplan.tcl
source $design_dir/outline.tcl
source $design_dir/regions.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

source constraints/gtpu_top/bus_plan.tcl
set repeater_limit [subst $repeater_um]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The inputs that a hop's end takes the bus on: a station's data inputs or
# a partition's pins.
proc hop_loads {stations end} {
  set loads {}
  if {[dict exists $stations $end]} {
    foreach inst [$::block getInsts] {
      if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
      foreach pattern [dict get $stations $end cells] {
        if {[string match $pattern [$inst getName]]} {
          lappend loads [$inst findITerm D]
          break
        }
      }
    }
    return $loads
  }
  lassign [split $end /] partition pattern
  foreach iterm [[$::block findInst $partition] getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[$iterm getMTerm] getName]]} { lappend loads $iterm }
  }
  return $loads
}

# Where a hop turns into a channel, each bit gets a repeater there, level
# with the register that sends it, so that it crosses the slice straight, and
# more along the channel to its sink. Placement leaves them where they are,
# but for legalizing, and timing repair leaves them and their wires.
set bus_repeater BUFx6f_ASAP7_75t_R
set channel_step 150.0
set turns {}
set turn_nets {}

# The register behind a load and the buffers and inverters between them,
# walked back from the load
proc trace_back {load} {
  set cells {}
  set net [$load getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} { return [list $driver $cells] }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return [list "" $cells]
}

# A register and the buffers or inverters behind it stand together, so that
# the bus doesn't run out to an inverter that placement left at the far end.
proc move_with_chain {cells x y} {
  set moved {}
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} continue
    lappend moved $inst
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus LOCKED
  }
  return $moved
}

proc add_repeater {load x y name} {
  global block dbu bus_repeater turns turn_nets
  set net [$load getNet]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $bus_repeater] $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $load disconnect
  $load connect $branch
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $branch
  $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $repeater setPlacementStatus LOCKED
  lappend turns $name
  lappend turn_nets ${name}_net
  return [$repeater findITerm A]
}

# Registers that send a bus into a partition stand in the order of its pins,
# so that the bits cross the slice between them side by side. They stay
# there until legalizing.
set aligned {}
dict for {bus plan} $bus_plan {
  foreach hop [dict get $plan hops] {
    if {![dict exists $hop align]} continue
    set stations [dict get $plan stations]
    lassign [subst [dict get $places [dict get $stations [dict get $hop from] place]]] x0 y0 x1 y1
    set loads [hop_loads $stations [dict get $hop to]]
    set pin_ys [lmap load $loads { expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2.0 / $dbu} }]
    set low [tcl::mathfunc::min {*}$pin_ys]
    set high [tcl::mathfunc::max {*}$pin_ys]

    # The registers spread over the whole height of their place, in the
    # pins' order.
    foreach load $loads pin_y $pin_ys {
      lassign [trace_back $load] driver chain
      if {$driver eq ""} continue
      set y [expr {$y0 + ($pin_y - $low) / max($high - $low, 1.0) * ($y1 - $y0 - 1.0)}]
      lappend aligned {*}[move_with_chain [concat [list $driver] $chain] [expr {($x0 + $x1) / 2}] $y]
    }
  }
}
puts "bus plan: [llength $aligned] registers and their inverters in the order of their partition pins"

proc sent_by {inst senders} {
  foreach pattern $senders {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# The inputs of a hop's end that take bits from the sending station: a
# register's data input, or the input of the gate in front of it (a
# synchronous reset or a select). Bits from elsewhere (the responses at a
# configuration station) get no repeater.
proc sent_loads {load senders} {
  lassign [trace_back $load] driver chain
  if {$driver eq ""} { return {} }
  if {[sent_by $driver $senders]} { return [list $load] }
  if {[$driver isBlock] || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return {} }
  set loads {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [lindex [trace_back $iterm] 0]
    if {$source ne "" && [sent_by $source $senders]} { lappend loads $iterm }
  }
  return $loads
}

dict for {bus plan} $bus_plan {
  foreach hop [dict get $plan hops] {
    if {![dict exists $hop turn]} continue
    lassign [subst [dict get $places [dict get $hop turn]]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set senders [dict get $plan stations [dict get $hop from] cells]
    set loads {}
    foreach end_load [hop_loads [dict get $plan stations] [dict get $hop to]] {
      lappend loads {*}[sent_loads $end_load $senders]
    }
    foreach load $loads {
      lassign [trace_back $load] driver chain
      lassign [centre $driver] driver_x driver_y
      lappend aligned {*}[move_with_chain $chain $driver_x $driver_y]
      set turn_y [expr {min(max($driver_y, $y0), $y1)}]
      set sink_y [lindex [centre [$load getInst]] 1]
      if {[[$load getInst] isBlock]} { set sink_y [expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2.0 / $dbu}] }

      # repeaters from the sink back to the turn, each feeding the one after it
      set step [expr {[dict exists $hop step] ? $repeater_limit : $channel_step}]
      set stops [expr {int(ceil(abs($sink_y - $turn_y) / $step))}]
      set last [expr {[dict exists $hop level] ? $stops : $stops - 1}]
      set input $load
      for {set stop $last} {$stop >= 0} {incr stop -1} {
        set y [expr {$turn_y + ($sink_y - $turn_y) * $stop / max($stops, 1)}]
        set input [add_repeater $input $x $y ${bus}_turn_[llength $turns]]
      }
      if {$last < 0} { add_repeater $input $x $turn_y ${bus}_turn_[llength $turns] }
    }
  }
}
puts "bus plan: [llength $turns] repeaters where hops turn and along their channels"
if {[llength $turns]} {
  set_dont_touch [get_cells $turns]
  set_dont_touch [get_nets $turn_nets]
}

# The scan enable and test mode are constant in mission mode, which would
# leave their ports unbuffered and the enable's loads on one net. They are
# freed while ports and design rules are repaired. Every port that switches
# gets a buffer of its own at the pin.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design -max_wire_length $repeater_limit
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Each input port keeps the buffer beside its pin: timing repair took two
# of them out in run T2 and left axi_aresetn and s_axi_wdata[6] on logic.
# The buffer stays as it is, and repair may add more after it. The clock
# port feeds the tree's root instead, and the unread protection bits of the
# AXI4-Lite ports have no load.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] != 1} { error "input [$bterm getName] has [llength $loads] loads after buffer_ports" }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "input [$bterm getName] meets [$inst getName] with no buffer"
  }
  lappend port_buffers [$inst getName]
}
set_dont_touch [get_cells $port_buffers]
puts "ports: [llength $port_buffers] input buffers held"

# New buffers find room by a short global placement, since the nearest row to
# one that stands over a slice can be far along its net. Regions guide it and
# the first legalizing. The stations' registers and the bus repeaters then
# stay where they are, and the regions end, since the legalizer keeps every
# cell that is no member out of a region and repairs add buffers that belong
# to none.
global_placement -incremental -timing_driven -density $place_density

# A bus repeater, buffer or inverter that stands in a station's region
# joins it, or the legalizer would carry it out of the channel.
foreach inst [concat [lmap name $turns { $block findInst $name }] $aligned] {
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] ne "NULL"} continue
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      [lindex [$region getGroups] 0] addInst $inst
      break
    }
  }
}
detailed_placement
set held [lmap name $turns { $block findInst $name }]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} { lappend held $inst }
  }
  odb::dbGroup_destroy $group
}
foreach inst $held { $inst setPlacementStatus LOCKED }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

apply_tool_settings place
repair_timing -setup -setup_margin $setup_margin
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# The bus repeaters become LVT, the repeater that the repeater spacing is
# derived for, once placement is done. Placed as LVT from the start, the
# ingress came out differently enough that the tree builder made a tree
# three levels shallower with partition branches of up to 475 um, whose
# registers then split by corner (+29 ps at SS against +6 ps at FF, trial
# g3 in the run record of the ingress gate's branch).
set fast_repeater [[ord::get_db] findMaster [string map {_R _L} $bus_repeater]]
if {[llength $turns]} {
  unset_dont_touch [get_cells $turns]
  foreach name $turns { [$block findInst $name] swapMaster $fast_repeater }
  set_dont_touch [get_cells $turns]
}
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.txt
report_worst_slack -max -digits 1 > $build/reports/place_summary.txt
report_tns -digits 1 >> $build/reports/place_summary.txt
report_design_area >> $build/reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
report_cell_mix $build/reports/place_cells.txt

file mkdir $build/place
write_db $build/place/$design.odb
write_def $build/place/$design.def
