# Hold buffers that can come out of paths that miss setup

# Hold buffers on the worst hold path into a pin at the fast corner, with
# their delays, and that path's slack
proc path_hold_buffers {pin} {
  with_output_to_variable text {
    report_checks -path_delay min -to $pin -scenes [lindex $::timing_corners end] -digits 2
  }
  set buffers {}
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(hold[0-9]+)/Y \(} $line -> delay name]} {
      lappend buffers [list $name $delay]
    }
    regexp {^\s*([-0-9.]+)\s+slack} $line -> slack
  }
  list $slack $buffers
}

# Register pins that end a setup path at the slow corner with less slack
# than the margin, among the paths that the options select
proc setup_ends {margin args} {
  with_output_to_variable text {
    report_checks -path_delay max -scenes [lindex $::timing_corners 0] {*}$args -format end \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin
  }
  set ends {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+.*\((VIOLATED|MET)\)\s*$} $line -> endpoint]} continue
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 1} { lappend ends $pins }
  }
  return $ends
}

# At each end the hold buffers come out, largest first, while their delay
# at the fast corner stays within the end's hold slack less the margin.
proc hold_buffers_out {ends margin} {
  set removed {}
  foreach pin $ends {
    lassign [path_hold_buffers $pin] slack buffers
    if {$slack eq "" || ![llength $buffers]} continue
    set budget [expr {$slack - $margin}]
    foreach entry [lsort -real -decreasing -index 1 $buffers] {
      lassign $entry name delay
      if {$delay > $budget || [dict exists $removed $name]} continue
      dict set removed $name 1
      set budget [expr {$budget - $delay}]
    }
  }
  dict keys $removed
}

# The buffers out and their nets routed again, within the routes that stand
proc remove_hold_buffers {removed drc_report} {
  set block [ord::get_db_block]
  set touched {}
  foreach name $removed {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
    }
  }
  global_route -start_incremental
  remove_buffers {*}$removed
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  detailed_placement
  global_route -end_incremental
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
}
