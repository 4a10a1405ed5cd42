# Floorplan: outline, macros, taps and pins

source flow/load.tcl
read_views
read_verilog $build/synth/$design.v
link_design $design
read_timing

source $design_dir/floorplan.tcl

# Cell area as placement will see it, with every flop that has a scan twin in
# its scan form already, since the swap comes after the outline is fixed.
proc placed_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} twin]} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# macros of one table, by master and name, in the order of their index
proc macros_named {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      regexp {^[^.]*?(\d+)(?:\.|$)} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The memories' pins are on M4, and the router reaches a pin only where its
# centre lies on an M4 track. This rounds a memory's y down or up so that its
# pins' centres do, in R0 and MY alike.
proc on_pin_tracks {inst y direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M4]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set offset 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        set offset [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
    break
  }
  set steps [expr {($y * $dbu + $offset - $origin) / double($step)}]
  set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
  return [expr {($origin + $steps * $step - $offset) / double($dbu)}]
}

# core edges in microns: left bottom right top
proc core_edges {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }
}

# ports that match the patterns, in pattern order and bit order within each
proc ports_matching {patterns} {
  set names [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
  set found {}
  foreach pattern $patterns {
    foreach name $names {
      if {[string match $pattern $name] && $name ni $found} { lappend found $name }
    }
  }
  return $found
}

# Spreads ports evenly over a stretch of one edge, taking the layers in turn.
proc place_edge_pins {edge layers ports from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {double($to - $from) / [llength $ports]}]
  set index 0
  foreach name $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % [llength $layers]}]] \
      -location $location -force_to_die_boundary
    incr index
  }
}

# Puts scan_in and scan_out of chain i over the i-th of equal stretches of the
# edge, where stitching starts and ends that chain.
proc place_scan_pins {edge layer chains} {
  lassign [core_edges] left bottom right top
  set length [expr {$edge in {south north} ? $right - $left : $top - $bottom}]
  set start [expr {$edge in {south north} ? $left : $bottom}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set middle [expr {$start + ($chain + 0.5) * $length / $chains}]
    place_edge_pins $edge $layer [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
      [expr {$middle - 1.0}] [expr {$middle + 1.0}]
  }
}

# outline and macros
source $design_dir/floorplan_macros.tcl

# Taps every 25 um leave every cell within the kit's 30 um, and the halo keeps
# rows, and so cells, off the macros' edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $design_dir/floorplan_pins.tcl

file mkdir $build/reports
report_cell_mix $build/reports/synth_cell_mix.txt
report_design_area
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
