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

# The tree and route stages padded the header inputs for hold on estimated
# clock arrivals. On the extracted tree those registers keep up to 76 ps of
# hold at FF and miss setup at SS, so at each endpoint that misses setup the
# hold buffers come out, largest first, while their delay at FF stays
# within the hold slack less the margin. The repair below pads again any
# end that the new wires leave short.
set ends [setup_ends 0]
set removed [hold_buffers_out $ends $hold_margin]
puts "eco: [llength $removed] hold buffers out at [llength $ends] ends that miss setup"

# Clock branches on the extracted tree. The tree stage trims the delay
# buffers at each partition's clock pin and at the ingress gate on estimated
# wires, and the routed branches came out up to 43 ps off the top's mean
# (run record of the ingress gate's branch). Here each pin gets the number of
# delay buffers that brings its registers nearest the mean at the worse
# corner, each buffer counted at the delay of one already in the tree.
set input_gate [$block findInst u_ingress.u_input_gate.u_gate]
set gate_pins [gated_clock_pins $input_gate]
set branch_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_names} {
    lappend branch_pins [$inst findITerm clk]
    foreach corner $timing_corners {
      dict set branch_insertion [$inst getName] $corner [dict get $partition_insertion [[$inst getMaster] getName] $corner]
    }
  }
}
lappend branch_pins [$input_gate findITerm CLK]
foreach corner $timing_corners {
  dict set branch_insertion [$input_gate getName] $corner [gate_insertion $input_gate $gate_pins $corner]
  set mean($corner) [register_clock_mean clk $corner]
}

set pad_cells [get_cells -quiet partition_clock_delay*]
if {![llength $pad_cells]} { error "eco: no delay buffer in the clock tree to measure" }
set pad_sample [get_full_name [lindex $pad_cells 0]]
foreach corner $timing_corners {
  set pad_delay($corner) [expr {[clock_arrival [get_pins $pad_sample/Y] $corner] - [clock_arrival [get_pins $pad_sample/A] $corner]}]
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

set branch_steps {}
foreach iterm $branch_pins {
  set name [[$iterm getInst] getName]
  foreach corner $timing_corners {
    set offset($corner) [expr {[clock_arrival [branch_pin $iterm] $corner] + [dict get $branch_insertion $name $corner] - $mean($corner)}]
  }
  set best 0
  set best_worst 1e9
  for {set step [expr {-[llength [pad_chain $iterm]]}]} {$step <= 3} {incr step} {
    set worst [tcl::mathfunc::max {*}[lmap corner $timing_corners { expr {abs($offset($corner) + $step * $pad_delay($corner))} }]]
    if {$worst < $best_worst - 0.5} {
      set best $step
      set best_worst $worst
    }
  }
  lappend branch_steps $iterm $best
  puts [format "eco: %s, registers %s from the mean, %+d delay buffers" [get_full_name [branch_pin $iterm]] \
    [join [lmap corner $timing_corners { format "%+.1f ps at %s" $offset($corner) $corner }] ", "] $best]
}

# Straps beside a partition
# A partition's abstract closes its routing layers up to its outline, and a
# strap of the top's grid that ends beside it there stands within the
# layer's spacing of that closed area, which the router marks as a fault. On
# run F22 the east channel's M5 VDD strap ran 50 nm beside u_slice3's
# northeast corner for 0.36 um. Each such strap is cut back along its length
# until its end clears the partition by the spacing. A via on the cut part
# would be left without its strap, so that stops the stage.
foreach partition [$block getInsts] {
  set master [$partition getMaster]
  if {[$master getName] ni $partition_names} continue
  set outline [$partition getBBox]
  set closed_layers [lsort -unique [lmap shape [$master getObstructions] { [$shape getTechLayer] getName }]]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $closed_layers} continue
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing [expr {min([$outline getDX], [$outline getDY])}] 0]
        set vertical [expr {[$box getDY] > [$box getDX]}]
        if {$vertical} {
          set across [expr {max([$outline xMin] - [$box xMax], [$box xMin] - [$outline xMax])}]
          lassign [list [$box yMin] [$box yMax] [$outline yMin] [$outline yMax]] low high edge_low edge_high
        } else {
          set across [expr {max([$outline yMin] - [$box yMax], [$box yMin] - [$outline yMax])}]
          lassign [list [$box xMin] [$box xMax] [$outline xMin] [$outline xMax]] low high edge_low edge_high
        }
        if {$across < 0 || $across >= $spacing} continue
        set clear [expr {int(ceil(sqrt($spacing * $spacing - $across * $across)))}]
        set cut_low [expr {$edge_low - $clear}]
        set cut_high [expr {$edge_high + $clear}]
        if {$high <= $cut_low || $low >= $cut_high} continue
        set pieces {}
        if {$low < $cut_low} { lappend pieces [list $low $cut_low] }
        if {$high > $cut_high} { lappend pieces [list $cut_high $high] }
        foreach via [$swire getWires] {
          if {![$via isVia]} continue
          set centre [expr {$vertical ? [$via yCenter] : [$via xCenter]}]
          set beside [expr {$vertical ? abs([$via xCenter] - [$box xCenter]) : abs([$via yCenter] - [$box yCenter])}]
          if {$beside < [$box getWidth] && $centre > max($low, $cut_low) && $centre < min($high, $cut_high)} {
            error "eco: a via of [$net getName] at ([$via xCenter], [$via yCenter]) stands on a strap cut beside [$partition getName]"
          }
        }
        foreach piece $pieces {
          lassign $piece from to
          if {$vertical} {
            odb::dbSBox_create $swire $layer [$box xMin] $from [$box xMax] $to [$box getWireShapeType]
          } else {
            odb::dbSBox_create $swire $layer $from [$box yMin] $to [$box yMax] [$box getWireShapeType]
          }
        }
        puts [format "eco: %s strap on %s at %.3f to %.3f um cut to %s beside %s" [$net getName] [$layer getName] \
          [expr {double($vertical ? [$box xMin] : [$box yMin]) / $dbu}] [expr {double($vertical ? [$box xMax] : [$box yMax]) / $dbu}] \
          [join [lmap piece $pieces { format "%.3f-%.3f um" [expr {[lindex $piece 0] / double($dbu)}] [expr {[lindex $piece 1] / double($dbu)}] }] ", "] \
          [$partition getName]]
        odb::dbSBox_destroy $box
      }
    }
  }
}

set touched {}
foreach name $removed {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
  }
}
global_route -start_incremental
if {[llength $removed]} { remove_buffers {*}$removed }
foreach {iterm step} $branch_steps {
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
  set net [$iterm getNet]
  lappend touched [$net getName]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [[$other getInst] findITerm A] ne "NULL"} {
      lappend touched [[[[$other getInst] findITerm A] getNet] getName]
    }
  }
}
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
