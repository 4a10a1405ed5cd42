# gtpu_slice outline and memory columns

# The memories stand in columns a band below the north edge, the outer two
# against the side edges with their pins facing inward and the others in
# back-to-back pairs, so that every pin edge faces a channel: the downlink
# ways share the first, the uplink ways and QoS filters the second, and each
# session pipe's context banks one of the last two. The interface logic fills
# the band along the south edge.
set columns {}
set streets {}
foreach group $memory_columns {
  lassign $group pattern master per_column gaps
  set members [macros_named $master $pattern]
  for {set first 0} {$first < [llength $members]} {incr first $per_column} {
    lappend columns [lrange $members $first [expr {$first + $per_column - 1}]]
    lappend streets $gaps
  }
}

# Column widths and heights. Each memory of a stack loses up to one M4 track
# to the pin grid.
set widths {}
set column_height 0.0
foreach column $columns gaps $streets {
  set height [tcl::mathop::+ 0.0 {*}$gaps]
  set width 0.0
  foreach inst $column {
    lassign [macro_size $inst] w h
    set height [expr {$height + $h + 0.048}]
    set width [expr {max($width, $w)}]
  }
  lappend widths $width
  set column_height [expr {max($column_height, $height)}]
}
set memory_width [tcl::mathop::+ {*}$widths]

# Each channel, before every odd column, takes the signal pins of the two
# columns that face it, half of them out at each end.
proc signal_pins {column} {
  set count 0
  foreach inst $column {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { incr count }
    }
  }
  return $count
}
set channel_widths {}
for {set index 1} {$index < [llength $columns]} {incr index 2} {
  set pins [expr {[signal_pins [lindex $columns $index-1]] + [signal_pins [lindex $columns $index]]}]
  lappend channel_widths [expr {max($pin_channel, $pins / (2 * $escape_tracks))}]
}
set channel_width [tcl::mathop::+ {*}$channel_widths]

# The core is as wide as the columns and their channels, and as tall as 62%
# asks. Where that leaves the bands around the columns too thin, the channels
# widen in proportion instead.
set row_height 0.27
set site_width 0.054
set needed [expr {([placed_cell_area] + [macro_area]) / $utilization}]
set core_width [expr {$memory_width + $channel_width}]
set core_height [expr {$needed / $core_width}]
set tap_area [expr {$core_height / $row_height * ($core_width / $tap_distance + 4) * 0.108 * $row_height}]
set core_height [expr {($needed + $tap_area / $utilization) / $core_width}]
set least_height [expr {$column_height + $north_band + $least_band}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {($needed + $tap_area / $utilization) / $core_height}]
  set scale [expr {($core_width - $memory_width) / $channel_width}]
  set channel_widths [lmap width $channel_widths { expr {$width * $scale} }]
}
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "outline: core %.2f x %.2f um for %.0f um2 at %.0f%%, channels %s um, bands %.1f and %.1f um" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $needed [expr {$utilization * 100}] \
  [lmap width $channel_widths { format %.1f $width }] $north_band \
  [expr {$rows * $row_height - $column_height - $north_band}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $tracks_file
lassign [core_edges] core_left core_bottom core_right core_top

# Even columns face east (MY) and odd ones west (R0). A channel comes before
# every west-facing column, so the columns between stand back to back.
set x $core_left
set index 0
foreach column $columns width $widths gaps $streets {
  if {$index % 2 == 1} { set x [expr {$x + [lindex $channel_widths [expr {$index / 2}]]}] }
  if {$index == [llength $columns] - 1} { set x [expr {$core_right - $width}] }
  set y [expr {$core_top - $north_band}]
  foreach inst $column gap [concat $gaps 0] {
    lassign [macro_size $inst] w h
    set y [on_pin_tracks $inst [expr {$y - $h}] down]
    place_macro -macro_name [$inst getName] -orientation [expr {$index % 2 ? "R0" : "MY"}] \
      -location [list $x $y] -exact
    set y [expr {$y - $gap}]
  }
  set x [expr {$x + $width}]
  incr index
}

# A street that ends against the back of the next column leaves its wires
# only a turn along that column's edge. Cells at the end of the street take
# the tracks of that turn, and at 62% the router left markers at every such
# end, so global placement puts no cells into the last 4 um of those streets.
# The blockages are soft, since the rows' end caps stand in them.
set street_end 4.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach column $columns {
  foreach inst $column {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach column $columns {
  set upper ""
  foreach inst $column {
    set box [$inst getBBox]
    if {$upper ne ""} {
      set bottom [$box yMax]
      set top [[$upper getBBox] yMin]
      foreach side {west east} {
        set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
        set facing [expr {$side eq "west" ? 2 : 0}]
        foreach other $boxes {
          if {[lindex $other $facing] == $edge && [lindex $other 1] < $top && [lindex $other 3] > $bottom} {
            set depth [expr {round($street_end * $dbu)}]
            set near [expr {$side eq "west" ? $edge : $edge - $depth}]
            set far [expr {$side eq "west" ? $edge + $depth : $edge}]
            set blockage [odb::dbBlockage_create $block $near $bottom $far $top]
            $blockage setSoft
            puts [format "street end blocked: %.2f %.2f %.2f %.2f um" \
              [expr {double($near) / $dbu}] [expr {double($bottom) / $dbu}] \
              [expr {double($far) / $dbu}] [expr {double($top) / $dbu}]]
          }
        }
      }
    }
    set upper $inst
  }
}
