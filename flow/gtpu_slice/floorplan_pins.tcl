# gtpu_slice pins

lassign [core_edges] core_left core_bottom core_right core_top
set width [expr {$core_right - $core_left}]

# south edge, group by group at its share of the width
foreach {patterns span} $pin_spans {
  lassign $span from to
  place_edge_pins south [dict get $pin_layers south] [ports_matching $patterns] \
    [expr {$core_left + $from * $width}] [expr {$core_left + $to * $width}]
}

place_scan_pins $scan_edge $scan_layer $scan_chains
