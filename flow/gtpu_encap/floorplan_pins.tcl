# gtpu_encap pins

lassign [core_edges] core_left core_bottom core_right core_top

# west edge, beside the park: header bus from the bottom, then the four
# result buses and the freed tags at the top, where the spine meets the
# partition
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set park_bottom $core_top
foreach inst [macros_named fakeregfile_64x64 *park*] {
  set park_bottom [expr {min($park_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
}
place_edge_pins west [dict get $pin_layers west] [ports_matching [dict get $pin_edges west]] \
  $park_bottom [expr {$core_top - 2}]

# north edge: rewritten header to the output stage, over the whole width
place_edge_pins north [dict get $pin_layers north] [ports_matching [dict get $pin_edges north]] \
  [expr {$core_left + 2}] [expr {$core_right - 2}]

# south edge: clock, reset, configuration and test, under the endpoint banks
set south [ports_matching [dict get $pin_edges south]]
set middle [expr {($core_left + $core_right) / 2}]
set half [expr {[llength $south] * 0.25}]
place_edge_pins south [dict get $pin_layers south] $south [expr {$middle - $half}] [expr {$middle + $half}]

place_scan_pins $scan_edge $scan_layer $scan_chains
