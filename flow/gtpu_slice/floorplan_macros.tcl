# gtpu_slice outline and memory columns

# The memories stand in columns under the north edge, the outer two against
# the side edges with their pins facing inward and the others in back-to-back
# pairs, so that every pin edge faces a channel: the downlink ways share the
# first, the uplink ways and QoS filters the second, and each session pipe's
# context banks one of the last two. The interface logic fills the band along
# the south edge.
set columns {}
foreach group $memory_columns {
  lassign $group pattern master per_column
  set members [macros_named $master $pattern]
  for {set first 0} {$first < [llength $members]} {incr first $per_column} {
    lappend columns [lrange $members $first [expr {$first + $per_column - 1}]]
  }
}

# Column widths and heights. A stack loses up to one M4 track a memory to the
# pin grid.
set widths {}
set column_height 0.0
foreach column $columns {
  set height 0.0
  set width 0.0
  foreach inst $column {
    lassign [macro_size $inst] w h
    set height [expr {$height + $h + 0.048}]
    set width [expr {max($width, $w)}]
  }
  lappend widths $width
  set column_height [expr {max($column_height, $height)}]
}
set channels [expr {[llength $columns] / 2}]
set memory_width [tcl::mathop::+ {*}$widths]

# The core is as wide as the columns and their channels, and as tall as 62%
# asks. Where that leaves the band under the columns too thin, the channels
# widen instead.
set row_height 0.27
set site_width 0.054
set needed [expr {([placed_cell_area] + [macro_area]) / $utilization}]
set core_width [expr {$memory_width + $channels * $pin_channel}]
set core_height [expr {$needed / $core_width}]
set tap_area [expr {$core_height / $row_height * ($core_width / $tap_distance + 4) * 0.108 * $row_height}]
set core_height [expr {($needed + $tap_area / $utilization) / $core_width}]
if {$core_height < $column_height + $least_band} {
  set core_height [expr {$column_height + $least_band}]
  set core_width [expr {($needed + $tap_area / $utilization) / $core_height}]
  set pin_channel [expr {($core_width - $memory_width) / $channels}]
}
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
puts [format "outline: core %.2f x %.2f um for %.0f um2 at %.0f%%, channels %.1f um, band %.1f um" \
  [expr {$sites * $site_width}] [expr {$rows * $row_height}] $needed [expr {$utilization * 100}] \
  $pin_channel [expr {$rows * $row_height - $column_height}]]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $tracks_file
lassign [core_edges] core_left core_bottom core_right core_top

# Even columns face east (MY) and odd ones west (R0). A channel comes before
# every west-facing column, so the columns between stand back to back.
set x $core_left
set index 0
foreach column $columns width $widths {
  if {$index % 2 == 1} { set x [expr {$x + $pin_channel}] }
  if {$index == [llength $columns] - 1} { set x [expr {$core_right - $width}] }
  set y $core_top
  foreach inst $column {
    lassign [macro_size $inst] w h
    set y [on_pin_tracks [expr {$y - $h}] down]
    place_macro -macro_name [$inst getName] -orientation [expr {$index % 2 ? "R0" : "MY"}] \
      -location [list $x $y] -exact
  }
  set x [expr {$x + $width}]
  incr index
}
