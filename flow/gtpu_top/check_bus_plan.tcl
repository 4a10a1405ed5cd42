# Bus plan check of a placed or routed gtpu_top
#
# Run by openroad from the project's root with LAYOUT_DEF, ABSTRACT_DIR,
# BUS_PLAN and REPORT in the environment. Exits 1 on a missing input, and
# after all checks if any failed.

proc fail_now {text} {
  puts "FAIL $text"
  exit 1
}

foreach name {LAYOUT_DEF ABSTRACT_DIR BUS_PLAN REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail_now "missing input: $name" }
}
foreach name {LAYOUT_DEF BUS_PLAN} {
  if {![file isfile $::env($name)]} { fail_now "missing input: $::env($name)" }
}
foreach name {gtpu_slice gtpu_encap} {
  if {![file isfile $::env(ABSTRACT_DIR)/$name.lef]} { fail_now "missing input: $::env(ABSTRACT_DIR)/$name.lef" }
}

# layout
source flow/platform.tcl
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach name {gtpu_slice gtpu_encap} { read_lef $::env(ABSTRACT_DIR)/$name.lef }
if {[catch {read_def $::env(LAYOUT_DEF)} message]} { fail_now "layout: $message" }

# the outline as the floorplan derives it, and the plan
source flow/gtpu_top/floorplan.tcl
source flow/gtpu_top/outline.tcl
source $::env(BUS_PLAN)

set report [open $::env(REPORT) w]
set failures 0

proc note {text} {
  puts $text
  puts $::report $text
}

proc check {ok text} {
  if {$ok} {
    note "  ok    $text"
  } else {
    note "  FAIL  $text"
    incr ::failures
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# The registers of a station, by the patterns of their names.
proc station_cells {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# A hop's end is a station of the bus or PARTITION/PIN_PATTERN. Each end
# comes as a list of {key place} for its registers or partition pins.
proc end_points {bus_stations end direction} {
  set points {}
  if {[dict exists $bus_stations $end]} {
    foreach inst [station_cells [dict get $bus_stations $end cells]] {
      lappend points [list [$inst getName] [centre [$inst getBBox]]]
    }
    return $points
  }
  lassign [split $end /] partition pattern
  set inst [$::block findInst $partition]
  if {$inst eq "NULL"} { return {} }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match $pattern $pin] || [$iterm getNet] eq "NULL"} continue
    if {$direction eq "source" && ![$iterm isOutputSignal]} continue
    if {$direction eq "sink" && ![$iterm isInputSignal]} continue
    lappend points [list $partition/$pin [centre [$iterm getBBox]]]
  }
  return $points
}

# Follows a source's output through repeaters to every register or partition
# pin it reaches, with the length over the repeaters and the longest stage.
# Scan inputs and enables are not the bus.
proc reach {source_iterms} {
  set reached {}
  set front [lmap iterm $source_iterms { list $iterm 0.0 0.0 }]
  while {[llength $front]} {
    lassign [lindex $front 0] driver length longest
    set front [lrange $front 1 end]
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    set from [centre [$driver getBBox]]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE}} continue
      set stage [distance $from [centre [$load getBBox]]]
      set total [expr {$length + $stage}]
      set worst [expr {max($longest, $stage)}]
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        dict set reached [$inst getName]/[[$load getMTerm] getName] [list $total $worst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend front [list $output $total $worst] }
        }
      } else {
        dict set reached [$inst getName] [list $total $worst]
      }
    }
  }
  return $reached
}

proc source_iterms {bus_stations end} {
  set iterms {}
  if {[dict exists $bus_stations $end]} {
    foreach inst [station_cells [dict get $bus_stations $end cells]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend iterms $iterm }
      }
    }
    return $iterms
  }
  lassign [split $end /] partition pattern
  set inst [$::block findInst $partition]
  if {$inst eq "NULL"} { return {} }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match $pattern [[$iterm getMTerm] getName]]} { lappend iterms $iterm }
  }
  return $iterms
}

# Partitions where the outline puts them, on their pins' tracks, to the
# database unit, and channels no wider than planned.
note "partitions"
dict for {name origin} $partition_origin {
  lassign $origin x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "$name is missing"
    continue
  }
  lassign [$inst getLocation] placed_x placed_y
  check [expr {$placed_x == round($x * $dbu) && $placed_y == round($y * $dbu) && [$inst getOrient] eq $orientation}] \
    [format "%s at %.3f %.3f %s, planned %.3f %.3f %s" $name [expr {$placed_x / double($dbu)}] \
      [expr {$placed_y / double($dbu)}] [$inst getOrient] $x $y $orientation]
}

# Every signal pin of a partition on a track of the top's grid for its layer,
# since the origins are derived from the pins' layer pitches and M2's tracks
# repeat unevenly
set track_sets {}
proc on_track {layer coordinate} {
  global block track_sets
  set name [$layer getName]
  if {![dict exists $track_sets $name]} {
    set grid [$block findTrackGrid $layer]
    set tracks {}
    if {$grid ne "NULL"} {
      foreach value [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
        dict set tracks $value 1
      }
    }
    dict set track_sets $name $tracks
  }
  dict exists [dict get $track_sets $name] $coordinate
}

dict for {name origin} $partition_origin {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set pins 0
  set off {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set coordinate [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set coordinate [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    incr pins
    if {![on_track $layer $coordinate]} { lappend off [$mterm getName] }
  }
  check [expr {[llength $off] == 0}] \
    "$name: [expr {$pins - [llength $off]}] of $pins signal pins on the top's tracks[expr {[llength $off] ? ", not [lrange $off 0 4]" : ""}]"
}

proc edge {name side} {
  set box [[$::block findInst $name] getBBox]
  expr {[$box $side] / double($::dbu)}
}

foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3 u_slice1 u_encap u_slice3 u_encap} {
  set width [expr {[edge $east xMin] - [edge $west xMax]}]
  check [expr {$width <= $channel + 1e-3}] [format "channel %s to %s: %.3f um" $west $east $width]
}
foreach {south north} {u_slice2 u_slice0 u_slice3 u_slice1} {
  set width [expr {[edge $north yMin] - [edge $south yMax]}]
  check [expr {$width <= $channel + 1e-3}] [format "spine %s to %s: %.3f um" $south $north $width]
}

dict for {bus plan} $bus_plan {
  note "bus $bus, [dict get $plan wires] wires"
  set stations [dict get $plan stations]

  # stations in their regions
  dict for {station spec} $stations {
    lassign [subst [dict get $places [dict get $spec place]]] x0 y0 x1 y1
    set registers [station_cells [dict get $spec cells]]
    set outside 0
    foreach inst $registers {
      lassign [centre [$inst getBBox]] x y
      if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} { incr outside }
    }
    check [expr {[llength $registers] > 0 && $outside == 0}] \
      [format "station %s: %d registers, %d outside %.1f %.1f %.1f %.1f" $station [llength $registers] $outside $x0 $y0 $x1 $y1]
  }

  # hops
  set spacing [dict get $repeater_spacing [dict get $plan stage_layer]]
  foreach hop [dict get $plan hops] {
    set from [dict get $hop from]
    set to [dict get $hop to]
    set ends {}
    foreach end [list $from $to] key {from_place to_place} {
      set place [expr {[dict exists $stations $end] ? [dict get $stations $end place] : [dict get $hop $key]}]
      lappend ends [subst [dict get $places $place]]
    }
    set limit [expr {round((1 + $detour_share) * [plan_hop_um {*}$ends])}]
    set sinks [lmap point [end_points $stations $to sink] { lindex $point 0 }]
    set reached [reach [source_iterms $stations $from]]
    set lengths {}
    set longest 0.0
    set served 0
    set missed {}
    foreach sink $sinks {
      if {![dict exists $reached $sink]} {
        lappend missed $sink
        continue
      }
      incr served
      lassign [dict get $reached $sink] length stage
      if {![llength $lengths] || $length > [tcl::mathfunc::max {*}$lengths]} { set worst_sink $sink }
      lappend lengths $length
      set longest [expr {max($longest, $stage)}]
    }
    if {![llength $lengths]} {
      check 0 "hop $from to $to: no bit reaches its sink"
      continue
    }
    set worst [tcl::mathfunc::max {*}$lengths]
    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    check [expr {$worst <= $limit && $longest <= $spacing}] \
      [format "hop %s to %s: %d bits, longest %.0f um (to %s), mean %.0f um (plan %d), longest stage %.0f um (plan %d on %s)" \
        $from $to $served $worst $worst_sink $mean $limit $longest $spacing [dict get $plan stage_layer]]
    if {[string match */* $to]} {
      check [expr {$served == [llength $sinks]}] \
        "hop $from to $to: $served of [llength $sinks] sink pins driven[expr {[llength $missed] ? ", not [lrange $missed 0 4]" : ""}]"
    }
    if {$bus eq "header" && $to eq "u_encap/hin_*"} {
      check [expr {$served == [dict get $plan wires]}] "header bus: $served wires into the park, plan [dict get $plan wires]"
    }
  }
}

close $report
if {$failures} {
  puts "FAIL bus plan: $failures mismatches, see $::env(REPORT)"
  exit 1
}
puts "PASS bus plan"
